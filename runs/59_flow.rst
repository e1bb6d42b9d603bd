==========================================================================
Run 59: ``make signoff`` from an empty build folder with recorded closure
==========================================================================

1 What ran
==========

Run 59 is ``make signoff`` in a fresh clone with an empty build folder, on
a host that reports an AMD EPYC processor with 15 cores, pinned to cores 0
to 7 with 8 threads (``NUM_CORES`` 8, as committed). It ran in two steps in
the same clone and build folder:

- ``make route`` at e665b67 (synthesis 16:02 UTC, routing stage ended
  18:08);
- ``git checkout 1059cef`` and ``make finish`` (ECO from 18:08); the
  finish stage was stopped by the host while it wrote the
  GDS, and left ``final.odb`` and its other early results behind;
- ``git checkout 2d7839c``, the finish stage's early results removed by
  hand, and ``make finish`` again (02:24 to 03:17 UTC on the next day);
- ``git checkout 36ee669`` and ``make signoff`` (03:17 to 05:31 UTC).

1059cef changes no input of a stage before the ECO: after the checkout,
``make`` reported changed inputs for the ECO's stage (``5_2_eco``) and the
finish stage (``6_finish``) only, and reran nothing before them. 2d7839c
and 36ee669 change no stage input after 1059cef (the stamps did not
change), so that every stage result is that of a ``make signoff`` at
36ee669 from an empty folder, made in four invocations. A stage that is
stopped part way leaves results that ``make`` takes as finished (the
finish stage writes ``final.odb`` before the GDS); that weakness stands.

2 What 46a6807 and 1059cef change
=================================

At e665b67 the ECO's third functional round stopped its stage with an
error on a missed closure target (core clock spread 0.595 ns against
0.5 ns, as in run 58), and make removed its result, so that ``make
signoff`` from an empty folder ended in the ECO without a sign-off.

- The third round and the scan session write every closure target, its
  figure, its bound and whether the figure is a floor or a ceiling to
  ``5_2_eco_third_closure.txt`` and ``5_2_eco_scan_closure.txt`` in the
  reports folder, and save their result, met or missed. A check that
  cannot be read (no router report, no path to time, an unread report
  line) still stops the stage.
- ``flow/checks/eco_closure.py`` judges both reports itself and fails on
  a miss, a missing or truncated report, an unread line or a missing
  target. ``make signoff`` runs it with the other own checks
  (``backend_checks``), after the sign-off command, so that the sign-off
  runs and records its figures, and the target still fails while a miss
  stands. CI sees it fail on a missed spread and on a truncated report
  (``tests/cases/eco_closure_*.txt``) and pass on met reports.
- The closure reports also count drivers over their fanout limit
  (``fanout_pins``), which the ECO's report printed and no closure target
  read: in the third round at e665b67 the two macro clock buffers (10 and 9
  loads) and a frame-store read register (9) stood over the kit's limit
  of 8. The closure's slew and load count leaves out the pad cells' board
  pins as before; their 10 pF board load lies above the output pads'
  Liberty limit, which the integration notes state (section 2.5), and
  sign-off's ``electrical`` check judges them.

No target and no limit changed.

3 Results
=========

Stage results compared with run 47's record
(``flow/stage_hashes.py --compare runs/47_stage_hashes.txt --through
5_2_eco_shift.odb``, after the ECO's first scan session):

.. code-block:: text

   same: synth 1_2_yosys.v ... same: route 5_route.odb
   same: eco_shift 5_2_eco_shift.odb
   PASS: 17 results equal those of runs/47_stage_hashes.txt

So the flow repeats run 47 byte for byte from the netlist through the
ECO's first session. Times (log end times, UTC): synthesis 16:06, global
placement 16:10, clock tree 16:15, routing 18:08 (1 h 53 min), the ECO's
first scan session 18:10. The first functional round's detailed route was
in its third iteration at 60% from 19:14 to at least 20:00.

The first functional round's detailed route ended at 20:20 with no
violation, and the round saved its result at 20:51 (2 h 41 min for the
round, against 75 minutes in run 46). The second round ended at 22:34
(1 h 43 min), the third at 00:12 (1 h 38 min) and the scan session at
01:11 (59 min). The finish stage took 53 minutes and the sign-off command
2 h 14 min, with the hand-off and the own checks after it.

All stage results, with the host and the tools, are in
``59_stage_hashes.txt`` (written by ``make stage_hashes`` in this run).
Against run 47's record they are equal from the netlist through the
second functional round (``5_2_eco_second.odb``, sha256 9cc4525e...);
the third round differs from run 47's, whose scripts came before
a056801, and equals run 58's (``5_2_eco_third.odb``, sha256
dc31b4f1...), so that run 58's by-hand third round repeats here under
``make``.

Closure reports (``flow/checks/eco_closure.py`` with the pending list):

.. code-block:: text

   third  setup_ns                   0.1369  min   0.0300  met
   third  hold_ns                    0.0877  min   0.0500  met
   third  fanout_pins                3.0000  max   0.0000  OPEN  macro_clock_0_buffer/X 10/8,
                                                              macro_clock_1_buffer/X 9/8,
                                                              g_macro[1].read_register[29] Q 9/8
   third  clock_pin_slew_ns          0.2049  max   0.2200  met
   third  core_clock_spread_ns       0.5947  max   0.5000  OPEN  slow, 2.656 to 3.251 ns
   scan   hold_repair_ns             0.1502  min   0.1450  met
   scan   setup_ns                   0.2032  min   0.0000  met
   scan   hold_ns                   -0.1105  min   0.0500  OPEN
   scan   fanout_pins                3.0000  max   0.0000  OPEN  (the same three drivers)
   (router violations 0, antenna nets 0, electrical pins 0 in both)
   OPEN eco_closure: 4 targets missed, each listed as pending

Sign-off (``signoff run signoff/cfp_chip.toml -j 8 --record``, from the
clone's folder, which has no lock beside it, so that the lock was not
compared; ``signoff lock`` from the project's own checkout compares it):

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): 25 passed; failed: rtl;
     open: routing, slack; not applicable: lock, frozen, rebuilt, levels,
     faults, record

   slack      38 of 39: hold shift fast -0.1105 ns, rx_velocity[1] to
              candidate_flush_length[9] SCD, 1 of 9908 endpoints (pending row);
              setup func +0.140 / +1.352 / +1.639 ns, hold func +0.254 /
              +0.156 / +0.088 ns, hold shift +0.254 / +0.056 ns (slow /
              typical / fast)
   clocks     13 of 13: clock-pin slew 146.13 ps at typical (150 allowed),
              port skew in shift 0.557 ns at slow (0.6 allowed)
   power      166.2 mW at typical in the peak window (436,245 to 556,245 ns):
              clock 28.9, sequential 19.5, combinational 16.7, macros 24.0,
              pads 77.1 mW
   ir         VDD 0.580% (6.96 mV), VSS 1.025% (12.3 mV), at most 1.6%
   routing    5 of 6: top_layer, the 'tool:' row
   rtl        5 of 6: registers, 668 of 4276 registers' next states differ
              (the output FIFO's read side and the transmit link), with 35
              RTL registers without a partner
   drc, lvs, antenna, equiv, structure, crossings, gatesim (22 of 22),
   bench (16 of 16), mutants, coverage, electrical, grid, macros: pass

The same ``rtl`` check, run alone on the same files afterwards
(``signoff run ... --only rtl``, its own output folder), passed: 4003 of
4318 registers' next states proved equal, 0 differences in 64 random
runs of 20,000 cycles. The RTL has not changed since 47d668f, before the
netlist's synthesis; in the full run the check read 42 registers fewer on
the RTL side. That failure is listed as a 'tool:' row (pending list).

Own checks: hand-off read-back 19 views PASS; floorplan and scan targets
PASS; clock tree PASS (slow 3.249 / 0.589 ns, typical 2.148 / 0.452 ns,
fast 1.517 / 0.347 ns insertion / skew, limits 3.5 / 0.6 ns); decap 80.5%
PASS; spares, tm2_spacing, signal_layers, min_area, scan_shift,
bist_netlist, scan enables PASS; eco_closure OPEN on its four listed
misses; four-state reset PASS. ``make signoff`` ended with status 2, from
the sign-off command's FAIL.

4 Trial of the closure section
==============================

The closure section of ``flow/eco.tcl`` at 1059cef ran once, on its own,
in an OpenROAD session on the first functional round's saved result
(``5_2_eco_func.odb``), with placement-estimated parasitics and the third
round's targets, to try the code on a real routed database before the
third round reaches it. It wrote a complete closure report, with every
target of the third round, and ``flow/checks/eco_closure.py`` failed on
it, as it should on that database: setup -3.641 ns, 38 pins over their
slew or load limit, 3 drivers over their fanout limit (19, 10 and 10
loads on placement buffers) and a core clock spread of 0.501 ns. These
figures are those of a first-round database read without its extracted
parasitics and say nothing about the third round.

5 Open
======

- The third round's spread miss and the scan session's hold miss in
  shift, and the three drivers over their fanout limit, listed in the
  pending list with these figures; ``60_closure.rst`` tries closure
  rounds on this run's databases.
- The ``rtl`` check's failure in the full run, listed as a 'tool:' row.
- ``make signoff`` from an empty folder took about 9 h 20 min of run time
  here on 8 threads, longer than the host grants one run.
