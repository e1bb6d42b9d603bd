=============================================================
Run 33: make signoff with the ECO's third round and levelling
=============================================================

1 Run
=====

Run 33 is ``make`` in the clone of run 32, 8 threads pinned to 8 cores.
Synthesis through the routing stage are run 32's (commit 13f59af); their
stamps matched, so they did not run again.

The ECO stage ran its four sessions as follows:

- shift, func and second (the former final round) at commit 1189633, which
  bars ``sg13g2_buf_1`` from the ECO's repair and adds the third round;
- third at commit be92111, which adds the third round's core clock
  levelling (4326d5a, 01b3219, 65b7d47, be92111). These commits change
  only code that runs in the third session, so the first three sessions
  would have run alike at be92111; the stage stamps were brought to
  be92111 before the third session wrote its result.

The third session ran four times:

- at 4326d5a it stopped in detailed routing with DRT-0222: two leaf
  buffers drove only spare flops that the levelling had moved, and a net
  of one pin gets no guide;
- at 01b3219 it was stopped by hand after its levelling, which had moved
  two late spare clusters to a net whose driver arrives at 2.50 ns, below
  the earliest register;
- at 65b7d47 it was stopped by hand after its levelling, which left five
  spare clusters late, for a spread of 0.605 ns in its own reading;
- at be92111 it ran through.

The finish stage ran at be92111. The sign-off command, hand-off and own
checks ran at f146dc2, which changes only ``signoff/pending`` and records.

2 Flow
======

.. code-block:: text

   ECO, shift:   after the repair, on unchanged nets: shift hold +0.07
   ECO, func:    after the repair, on unchanged nets: setup +0.12, hold +0.05
                 after its route, extracted: setup -0.91, hold +0.02
   ECO, second:  link clock: delay buffers added ahead of the transmit tap: 8
                 after the repair, on unchanged nets: setup +0.08, hold +0.05
                 after its route, extracted: setup +0.01, hold +0.04
   ECO, third:   core clock before levelling: 2.621 to 3.271 ns at slow, 4217 sinks
                 2 delay buffers bypassed (the read gates of frame-store macro 3)
                 10 leaves lifted
                 core clock after levelling: 2.621 to 3.166 ns without spares,
                   2.619 to 3.166 ns with them; 0 spare clusters moved
                 drivers sized up: 0; pins left over a limit: 0
                 after the repair, on unchanged nets: setup +0.17, hold +0.05
                 antenna nets after the detailed route: 2, none after the diode pass
                 [INFO DRT-0199]   Number of violations = 0.
                 after the ECO, extracted: setup +0.16, hold +0.01

The levelling's figures are read in the session, where a pin that it
connects reads its driver's arrival until it is routed; the clock-tree
check on the final database is the figure that counts (section 4).

3 Sign-off
==========

.. code-block:: text

   SIGNOFF OPEN cfp_chip (not signed off): 25 passed; open: routing, slack,
     clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

No check failed: every miss lies under a row of ``signoff/pending``, which
was written from the same database's slack, clocks, electrical and antenna
checks run with ``--only`` before this run, and from a scan of its GDS's
Metal1 along the macro edges (no M1.e pair). What stays open is scan
shift alone (hold and port skew, C3) and the top_layer 'tool:' row.
electrical passes now, and its pending row went.

===================================  ===========================  ===========================
Figure                               Run 32                       Run 33
===================================  ===========================  ===========================
Setup, func, slow                    -0.197 ns (2 endpoints)      +0.165 ns
Setup, func, typical / fast          +1.59 / +1.80 ns             +1.60 / +1.80 ns
Hold, func, slow / typical / fast    +0.17 / +0.09 / +0.04 ns     +0.14 / +0.06 / +0.01 ns
Hold, shift, slow / typical / fast   -2.62 / -1.77 / -1.27 ns     -2.59 / -1.75 / -1.26 ns
Port skew, func, slow (link)         0.12 ns (pass)               0.12 ns (pass)
Port skew, shift, slow               2.22 ns                      2.22 ns
Clock-pin slew, typical              104 ps                       98 ps
Slew / cap / fanout, slow (pins)     1 / 3 / 0                    0 / 0 / 0
Antenna nets                         0                            0
Routing check                        top_layer only               top_layer only
DRC markers                          0                            0 (863 rules)
LVS / parasitics                     pass / pass                  pass / pass
Static IR drop, VDD / VSS            0.22% / 0.94%                0.21% / 0.95%
Power, typical, workload             80.5 mW                      80.4 mW
===================================  ===========================  ===========================

The worst paths at slow and fast are in ``33_worst_paths.txt``. The worst
setup path in operation is now a receive input into its capture register
(+0.165 ns); the clock-gate enables that missed in run 32 pass. The worst
hold path in operation at fast is +0.010 ns, between two persistence
pipeline registers. Shift hold and shift port skew are unchanged (C3).

4 Own checks and hand-off
=========================

The clock-tree check passed: insertion 3.177, 2.119 and 1.508 ns and skew
0.558, 0.422 and 0.323 ns at slow, typical and fast, over 4,206 sinks
(3.5 and 0.6 ns allowed), against 3.29 and 0.668 ns at slow in run 32.

These passed too:

- the floorplan check;
- decap (81.0%);
- spares (2.58%, farthest flop 123.9 um);
- TM2.bR spacing;
- signal layers;
- minimum area (no polygon under the kit's minimum on Metal1 to Metal5);
- the scan shift flush (2,052 scan output bits over 4 chains);
- BIST on the final netlist (every macro passed);
- the four-state reset run.

``make handoff`` wrote and read back 18 views (manifest commit f146dc2).
``make signoff`` ended with status 0.

Run 33's database and views are release 1.2, the hand-off. It meets setup
and hold in operation at every corner, has no slew, load or fanout pin
over, no antenna net, no DRC marker and is LVS clean, and its core clock
meets the insertion and skew targets at every corner. Open: hold and port
skew in scan shift (C3) and the top_layer 'tool:' row.

5 Trials
========

Trials on run 32's ECO database (its second round's result), 7 threads:

- g4 (recorded with run 31): a repeated second round stopped with
  EST-0104 before its repair.
- g5: the third round of 1189633, without levelling. Setup went from
  -0.20 to +0.10 ns before its route and +0.02 ns after it, hold +0.05 ns,
  no slew or load pin over, router violations 0, antenna nets 0 after the
  diode pass.
- g6: the third round of 4326d5a, with levelling. Its levelling read the
  spread from 2.622-3.282 ns to 2.622-3.132 ns; it stopped in detailed
  routing with DRT-0222, as run 33's first third session did, and was not
  run again.
- Levelling alone (sessions that stopped after the levelling) on run 32's
  and run 33's second-round databases led to the guards in 01b3219,
  65b7d47 and be92111.

6 Not checked
=============

The levelling's effect on setup and hold was read only in run 33 itself;
no trial with levelling ran to its route. The worst paths come from the
partial sign-off on the same final database (``--only slack,clocks,
electrical,antenna``), whose slack and clocks figures this run repeats.
