=============================================
Run 28: the ECO stage with its open-net fix
=============================================

1 Run
=====

Run 28 ran ``make finish`` in run 26's clone at commit fa05cb1. That is
the ECO stage with commit f634f2d, which routes the clock nets with a
non-default rule again from scratch, followed by the finish stage. It ran
with 14 threads on 14 cores, where run 26 used 8. The routing stage's
database is run 26's, since no input of that stage changed. The sign-off
command then ran ``--only slack,clocks,electrical,antenna,parasitics,
routing,lvs`` on the final database. Its drc check and the rest were not
run, for want of time.

2 Flow
======

.. code-block:: text

   nets with a non-default rule, routed again: 33
   [INFO DRT-0199]   Number of violations = 0.      (first route)
   [INFO DRT-0199]   Number of violations = 0.      (route after the diode pass)
   [INFO ANT-0002] Found 2 net violations.
   after the ECO, extracted: setup -0.05, hold -0.14

3 Sign-off checks
=================

The rows of ``signoff/pending`` read here were run 26's, so the stale
rows for parasitics and routing opens fail the run. That is the point of
this run: nothing fails under them any more.

==================================  ==========================  ==========================
Figure                              Run 26                      Run 28
==================================  ==========================  ==========================
Parasitics                          17 nets partial             every net whole
Opens / shorts (routing check)      17 / 0                      0 / 0
Routing markers                     7 Metal2 spacing            7 Metal2 spacing
LVS                                 17 opens                    clean (first time)
Setup, func, slow                   -0.34 ns (7, receive)       -0.05 ns (2, persistence)
Hold, func, slow / typ / fast       -0.13 / -0.08 / -0.05 ns    -0.14 / -0.08 / -0.06 ns
Hold, shift, slow / typ / fast      -1.96 / -1.29 / -0.92 ns    -2.56 / -1.77 / -1.29 ns
Port skew, func, slow (link)        pass                        0.59 ns (0.5 allowed)
Port skew, shift, slow              1.74 ns                     2.06 ns
Clock-pin slew, typical             290 ps (24 pins)            292 ps (24 pins)
Slew / cap, slow                    51 / 24 pins                55 / 22 pins
Antenna nets                        4                           2
==================================  ==========================  ==========================

The fix closes the opens, and LVS is clean for the first time. It also routes the link clock's trunk and delay
nets again, while Metal5 over the macros is closed for the ECO's global
route. The link tree then changes its balance. A transmit register
(``tx_rgb[17]``) now ends 0.59 ns ahead of the mean of the link port
registers at slow, over the 0.5 ns limit, and the link domain comes
later still in shift. The receive inputs now meet setup. The two
persistence endpoints miss by 0.05 ns.

The project's clock-tree check on this database read insertion 3.45,
2.26 and 1.58 ns, all within 3.5 ns. It read skew 0.90, 0.62 and 0.45 ns,
so it still fails at slow and typical. The latest sink at slow is a
self-test read register and the earliest a spare flop. The minimum-area
check passed on the final GDS: the via stubs are gone.

4 Not checked
=============

The sign-off command's drc, power, ir and the other checks did not run
on this database, and neither did the hand-off. The next ``make signoff``
runs them.
