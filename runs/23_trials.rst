=============================================
Run 23: diode pass and ECO trials on run 22
=============================================

1 Local diode pass
==================

Run 22's diode pass after detailed routing took every decap and fill cell
out, and the second route, which then started its first passes again over
the whole die, took the router's violations from 159 to 298. The trial
started from run 22's database before that pass (``5_route_unrepaired.odb``)
and took the cells out only within 8 um of each gate of the 23 nets over
the ratio, outside ``make``, with 5 threads.

.. code-block:: text

   antenna nets before: 23
   nets 23, holes 57, fill cells removed 1359
   [INFO GRT-0015] Inserted 39 diodes.
   [INFO DRT-0199]   Number of violations = 592.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 139.     (iteration 8)
   antenna nets after: 2

==========================  ============  ============
Diode pass                  Run 22        Local
==========================  ============  ============
Violations before           159           159
Violations after            298           139
Antenna nets after          1             2
==========================  ============  ============

The route stage now does this (commit 8b04491). No run has yet used it in
``make signoff``.

2 ECO
=====

The ECO stage (``flow/eco.tcl``) ran on the local trial's database in a
variant whose shift session also repaired hold at the functional D pins,
the misses that keep the sign-off shift hold open. It did not finish:

.. code-block:: text

   shift: worst slack min -2.89 -> -1.31 (placement parasitics), 56 hold buffers
   nets that lose their wires: 2954
   func: clock nets split: 16
   func: worst slack max -4.32 -> -1.66 (placement parasitics)
   [INFO DRT-0199]   Number of violations = 5579.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 638.     (iteration 2)
   [ERROR DRT-0206] checkConnectivity error.

The shift session's legalization moved enough cells that 2,954 nets lost
their wires, functional setup fell to -4.32 ns before the functional
repair, and the detailed route of the functional session stopped on a
connectivity error. The ECO therefore stays out of ``make signoff``, and
its D-pin variant was not committed.

3 Not checked
=============

Neither trial was extracted or signed off.
