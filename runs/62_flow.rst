=======================================================================
Run 62: ``make signoff`` of the current flow from an empty build folder
=======================================================================

1 What ran
==========

Run 62 is ``make signoff`` in a fresh clone at 360693a, with an empty
build folder (a link to a folder under ``/var/cache``), on a host that
reports an Intel Xeon processor at 2.00 GHz with 15 cores, pinned to
cores 0 to 7 with 8 threads (``NUM_CORES`` 8, as committed), from
06:55 UTC. 360693a carries the closure rounds of the ECO's third round
and scan session (46aef15 to 9b385a0), the clock gate copies of the tree
stage (8b74726) and the ECO sessions as stages of their own. The commits
after it (c6b116b, fc30ccf and the records) change no stage input.

2 Stages
========

.. code-block:: text

   stage             ended (UTC)   result, sha256
   synthesis         06:58         1_2_yosys.v    bc3a6257... (run 59's)
   placement         07:02         3_place.odb    8efe0948... (run 59's)
   clock tree        07:06         4_cts.odb      d6e61a27... (run 61's trial)
   routing           08:37         5_route.odb    74e0f1f7...
   ECO, shift        08:39         5_2_eco_shift.odb  91c8ab2b...
   ECO, first round  10:11         5_2_eco_func.odb   c2f8e55f...
   ECO, second round started 10:11; in its detailed route at 11:00

The netlist and the placement equal run 59's; the tree stage's result
equals the one that run 61's trial of the stage made on one thread.

At global route the routing stage read 579 units of overflow and, after
its repair there, setup -0.444 ns with ``scan_en`` low; the detailed
route stopped at its eighth iteration with 289 violations, and after the
local antenna repair, whose route stops at the same count of iterations,
559 were left for the ECO to clear. Run 43 (``42_layout.rst``, the same
RTL with the tree before the copies, at an earlier routing stage) read
376 units, -0.296 ns, 238 and 455 violations; run 59's routing log is not
kept. The higher figures fit the copies' added clock nets and enable
wires, but no run isolates the copies at this stage.

Every result above is listed, with the host and the tools, in
``62_stage_hashes.txt`` (``flow/stage_hashes.py`` on the results so far).

3 The ECO's first functional round
==================================

The first round took 1 h 32 min (run 59: 2 h 41 min):

.. code-block:: text

   before the repair, extracted:          setup -2.87 ns  hold +0.04 ns
   after the repair, on unchanged nets:   setup +0.12 ns  hold +0.05 ns
   nets without wires after the repair:   593
   detailed route:                        0 violations after its third iteration
   antenna nets after the route:          47, then 5 after the first repair
   after the ECO, extracted:              setup -1.76 ns  hold -0.11 ns  (TNS -16.06 ns)

In run 46 the same round ended at setup -0.29 ns and hold -0.10 ns. The
second round's setup repair read 25 endpoints over, the worst at
-1.828 ns on the clock gate of frame-store macro 0's read side, and met
them on its estimate (+0.157 ns) with 6 cells sized up and 2 buffers
taken out; its hold repair met 32 endpoints with 31 buffers. The output
pads' slew lines in the round's report are the 10 pF board load, which
the integration notes state (section 2.5).

4 Not reached
=============

The second round's detailed route left 1,906 violations after its first
pass and was in its next iteration from about 10:50, at 90% with 554
violations after 9 minutes and still there, on about four busy threads,
at 11:45: the same slow end of an iteration that run 59's first round
showed (``59_flow.rst``, section 3).

At this record's commit the run was in the second functional round. The
third round with its closure round, the scan session, the finish stage,
the sign-off and the own checks had not run, so that this record has no
closure report, no sign-off verdict and no figure of the finished
layout. The gate copies' effect on the routed spread is therefore not
known. By run 59's times, the stages after the second round take about
6 hours more on 8 threads; each ECO session is its own stage, so that a
``make signoff`` in the same build folder goes on from the session that
was stopped.
