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
- ``git checkout 1059cef`` and ``make finish``, to be followed by ``make
  signoff`` (ECO from 18:08).

1059cef changes no input of a stage before the ECO: after the checkout,
``make`` reported changed inputs for the ECO's stage (``5_2_eco``) and the
finish stage (``6_finish``) only, and reran nothing before them.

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
round, against 75 minutes in run 46). The second round started then. At
this record's commit the run had not reached the third round: the third
round's and the scan session's closure reports, the finish stage, the
sign-off and the own checks of this run are not recorded here, and
``runs/signoff.csv`` still holds release 1.5's figures (flow run 36).
From run 58, whose scripts and second-round start are the same, the third
round is expected to record its spread miss (0.595 ns against 0.5 ns) and
the scan session its hold miss in shift at fast (-0.111 ns); that is an
expectation, not a result of this run.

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

- The run's ECO from the second round on, its finish stage, ``make
  signoff`` and its own checks: not reached at this record's commit.
- The third round's spread miss and the scan session's hold miss in
  shift, as run 58 recorded them; the next steps named in
  ``58_layout.rst`` (section 5) are not done.
- The first functional round took 2 h 41 min here; at that rate ``make
  signoff`` from an empty folder takes about 8 hours on 8 threads.
