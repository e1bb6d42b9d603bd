=============================================
Run 32: make signoff with the Metal1 keep-out
=============================================

1 Run
=====

Run 32 is ``make`` in a clean clone with an empty build folder, 8 threads
pinned to 8 cores. Synthesis through the routing stage ran at commit
13f59af, whose only stage change after run 30 is the routing stage's
Metal1 keep-out round the macros (beae6da). The ECO stage first started at
13f59af and was stopped in its first round; it ran again at 8eab0de and was
stopped once more after run 31's trial g2, and ran through at c412252
(clock-gate output buffers, the link delay with the lockup latch moved,
buffers after drivers with no larger size, a second diode pass, and the
second round's setup repair to 0.15 ns). The finish stage ran at c412252.
The sign-off command, hand-off and own checks ran at 8f2034d, which changes
only ``signoff/pending`` and records.

2 Flow
======

.. code-block:: text

   ECO, first:   after its route, extracted: setup -0.74, hold +0.02
   ECO, second:  link clock: delay buffers added ahead of the transmit tap: 8
                 buffers after drivers with no larger size: 2
                 after the repair, on unchanged nets: setup +0.16, hold +0.05
                 antenna nets after the detailed route: 9, none after the diode pass
                 [INFO DRT-0199]   Number of violations = 0.
                 after the ECO, extracted: setup -0.20, hold +0.04

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 24 passed; open: routing, slack,
     clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
     faults, record

No check failed: every miss lies under a row of ``signoff/pending``, which
was written from the same database's checks run with ``--only`` before
this run, and from a scan of its GDS's Metal1 along the macro edges for
the M1.e pairs of run 30.

===================================  ===========================  ===========================
Figure                               Run 30 (release 1.1)         Run 32
===================================  ===========================  ===========================
Setup, func, slow                    +0.005 ns                    -0.197 ns (2 endpoints)
Setup, func, typical / fast          met                          +1.59 / +1.80 ns
Hold, func, slow / typical / fast    +0.17 / +0.10 / +0.05 ns     +0.17 / +0.09 / +0.04 ns
Hold, shift, slow / typical / fast   -2.59 / -1.74 / -1.25 ns     -2.62 / -1.77 / -1.27 ns
Port skew, func, slow (link)         0.66 ns                      0.12 ns (pass)
Port skew, shift, slow               2.12 ns                      2.22 ns
Clock-pin slew, typical              109 ps                       104 ps
Slew / cap, slow (pins over)         2 / 3                        1 / 3
Antenna nets                         1                            0
Routing check                        top_layer only               top_layer only
DRC markers                          8 (M1.e)                     0
LVS / parasitics                     pass / pass                  pass / pass
Static IR drop, VDD / VSS            0.21% / 0.90%                0.22% / 0.94%
Power, typical, workload             80.3 mW                      80.5 mW
===================================  ===========================  ===========================

The worst paths at slow and fast are in ``32_worst_paths.txt``. The two
setup misses end at the enables of the persistence unit's clock gates
``u_s12_gate`` (-0.197 ns) and ``u_frame_gate``. Their path runs from the
pipeline's ``step`` register through ``sg13g2_buf_1`` fanout buffers that
the ECO's second round added on placement parasitics and routed after its
repair, one of them at 1.74 ns of slew (run 31, section 4). Two of those
buffers are also the load pins over (722 fF on 600 allowed). The slew pin
is a frame-store data pin of macro 0 (0.629 ns, 0.595 allowed). The drc
check ran 863 rules of the kit's deck and found no marker: the M1.e pairs
at the lower edges of frame-store macros 2 and 3 are gone with the Metal1
keep-out. The IR pictures in ``runs/`` stay those of run 30.

4 Own checks and hand-off
=========================

The clock-tree check failed on skew at slow: insertion 3.29, 2.17 and 1.55
ns and skew 0.668, 0.472 and 0.361 ns at slow, typical and fast (3.5 and
0.6 ns allowed), against 3.63 and 1.01 ns at slow in run 30. The latest
sinks are two spare flops on a copy of a tree buffer that the ECO placed at
their group, the earliest spare flops on a shallow leaf of tap 0. These
passed:

- the floorplan check;
- decap (81.0%);
- spares (2.58%, farthest flop 123.9 um);
- TM2.bR spacing;
- signal layers;
- minimum area (no polygon under the kit's minimum on Metal1 to Metal5);
- the scan shift flush (2,052 bits over 4 chains);
- BIST on the final netlist;
- the four-state reset run.

``make handoff`` wrote and read back 18 views. ``make signoff`` ended
with a non-zero status because of the clock-tree check.

Release 1.1 (run 30) stays the hand-off: run 32 misses setup in operation
at slow, which run 30 meets, although it closes the link port skew, the
antenna net and the M1.e markers.

5 Not checked
=============

The ECO's changes ran in trials on run 30's routing database (run 31)
before this run; the second round's setup margin was tried there once
(g3, +0.12 ns) and missed here. Trial g4, a further round on this run's
ECO database with ``sg13g2_buf_1`` barred from the repair, had not ended
when this record was written.
