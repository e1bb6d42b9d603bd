====================================================================
Run 37: make signoff with the scan data checks disabled in operation
====================================================================

1 Run
=====

Run 37 is ``make signoff`` in the clone of runs 32 to 35, 4 threads pinned
to 4 cores, at commit cd84ac4. It tries the first of the three ways left
open by run 35 (its section 5): an exception in operation for the scan data
pins that the scan inputs reach.

- Synthesis through routing are run 32's (13f59af), and the ECO's shift,
  func, second and third sessions are run 35's; their code did not change
  for those modes. Run 36, a ``make signoff`` from an empty build folder at
  the same commits, gave byte-identical ``5_route.odb``,
  ``5_2_eco_shift.odb`` and ``5_2_eco_func.odb``.
- 359285a adds ``constraints/func_scan.sdc``, which sign-off reads in
  operation after ``func.sdc``: the setup and hold checks of the scan data
  pins (SCD) of the four chains' first registers are disabled, since every
  scan enable is held at 0 in operation (``doc/constraints.rst``, section
  4.1). ``flow/checks/scan_enable.py`` proves that hold of the enables. The
  ECO's scan session leaves these registers out of the bound that it
  carries into shift.
- The ECO stamp then changed, so the stamps were brought to cd84ac4 and the
  scan session ran by hand on run 35's third-round database, as its stamp
  would have run it, before ``make signoff``. The finish stage, the sign-off
  command, the hand-off and the own checks ran inside ``make signoff``.
- cd84ac4 removes the pending row for hold in shift at fast before the run,
  since a row whose item passes fails sign-off.

2 Flow
======

.. code-block:: text

   ECO, scan:  before the repair, extracted (shift): setup +2.27, hold -0.62
               shift: receive inputs to 4180 core registers bounded to 10.200 ns from
                 the tester's delay (9.700 - 4.500 + 5.000), 4 registers left out
                 (func_scan.sdc)
               [INFO RSZ-0032] Inserted 11 hold buffers.
               shift: delay cells ahead of scan data pins: 0
               [INFO DRT-0199]   Number of violations = 0.
               antenna nets after the detailed route: 0
               after the ECO, extracted (shift): setup +2.27, hold +0.03

The resizer alone met hold in shift on every scan data pin once the four
first registers were out of the bound (run 35: 10 hold buffers, RSZ-0064,
and five delay cells that still left two pins short). The session took 23
minutes on 4 threads; a trial of it on the same database with the same code
and thread count, before the run, wrote a byte-identical ``5_eco.odb``.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 27 passed; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
     note: paths through the arcs disabled at constraints/func_scan.sdc:24 are not timed
   OPEN  routing      5 of 6 items passed
     fail top_layer: 71 nets above Metal5: core_clk on TopMetal2 at 368.000 105.000 um, ...

No check failed. The only open item is the top_layer 'tool:' row, retried
in this run and unchanged (the 71 bond-pad ports on TopMetal2). Slack
passes in both modes at every corner, and so do clocks (port skew) and the
exception checks with the new file. drc ran with no marker (1,068 markers
where bond pads meet their I/O cells inside the black-boxed pad cells not
counted by the command); LVS passed.

===================================  ===========================  ===========================
Figure                               Run 35                       Run 37
===================================  ===========================  ===========================
Setup, func, slow                    +0.069 ns                    +0.073 ns
Setup, func, typical / fast          +1.37 / +1.65 ns             +1.37 / +1.65 ns
Hold, func, slow / typical / fast    +0.19 / +0.12 / +0.053 ns    +0.19 / +0.12 / +0.053 ns
Hold, shift, slow / typical / fast   +0.14 / +0.0002 / -0.054 ns  +0.19 / +0.12 / +0.035 ns
Shift hold endpoints, slow / fast    0 / 2                        0 / 0
Setup, shift, slow                   (not read)                   +2.27 ns
Port skew, shift, slow               0.554 ns (pass)              0.554 ns (pass)
Exceptions / excepted endpoints      20 / 5,096                   21 / 5,088
Clock-pin slew, typical              94 ps                        94 ps
Slew / cap / fanout, slow (pins)     0 / 0 / 0                    0 / 0 / 0
Antenna nets                         0                            0
Routing check                        top_layer only               top_layer only
DRC markers                          0                            0
LVS / parasitics                     pass / pass                  pass / pass
Static IR drop, worst rail           0.93%                        0.93%
Power, typical, workload             80.4 mW                      80.4 mW
===================================  ===========================  ===========================

The worst paths at slow and fast are in ``37_worst_paths.txt``. The worst
setup path in operation at slow is the persistence pipeline path of runs 34
and 35 (+0.073 ns). The worst hold path in shift at fast is now a receive
capture register's D pin (+0.035 ns); the first registers' scan data pins
have more.

4 Own checks and hand-off
=========================

The clock-tree check passed: insertion 3.178, 2.135 and 1.535 ns and skew
0.540, 0.426 and 0.341 ns at slow, typical and fast, over 4,206 sinks.
These passed too: the floorplan check, decap (80.9%), spares (2.58%),
TM2.bR spacing, signal layers, minimum area, the scan shift flush (2,052
scan output bits over 4 chains), BIST on the final netlist, the scan enable
check on the final database (every SCE pin at 0 under ``func.sdc`` and
``func_scan.sdc``) and the four-state reset run. ``make handoff`` wrote and
read back 19 views, ``func_scan.sdc`` among them (manifest commit cd84ac4;
its tree shows ``runs/signoff.csv`` as changed, which ``--record`` writes
before the hand-off). ``make signoff`` ended with status 0.

5 Not checked
=============

- The stages before the scan session were not run again in this clone;
  run 36 runs all of them from an empty build folder.
- The SPI registers' later clock in operation (from run 34) was judged only
  by the sign-off command's checks; no bench ran on the final netlist with
  cell delays.
