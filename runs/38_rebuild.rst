==============================================================
Runs 38 and 39: a stage-by-stage rebuild on another machine
==============================================================

1 Why
=====

Release 1.5 (run 36) was rebuilt by ``make signoff`` from a fresh clone of
ece085d on another machine of the same kind (15 cores, Xeon at 2.0 GHz
with AVX-512, 48 GB). The rebuild's layout was not release 1.5's: its
global route overflow was 496, the ECO's third round levelled the core
clock only to 2.657 to 3.427 ns at slow (0.77 ns), and the clock-tree check
(0.794 ns of skew at slow) and sign-off's slack check (hold in shift
-0.118 ns at fast) failed on it. The stage results of that rebuild were
compared here with rebuilds of this machine, stage by stage, to find where
they part and why. Run 36's own stage results were not kept, so the
comparison is between rebuilds.

2 Where the results part
========================

Trials A and B ran ``make route`` at ece085d in two clones at different
paths side by side (A on 8 cores, B on 7, both 8 threads). Their
checksums, and the other machine's rebuild (first 16 hex digits):

.. code-block:: text

   result                 A                 B                 other machine
   1_2_yosys.v            c6c03cf3f0f9b472  43bfef2e4f1e8af4  b4e9110b6e116d8c
   1_synth.odb            be9d0b610d371001  be9d0b610d371001  be9d0b610d371001
   2_1_floorplan.odb ...
   2_5_pdn.odb            fb800ca664b17199  fb800ca664b17199  fb800ca664b17199
   3_1_global_place.odb   af740d7cccda63da  00bf2ffb8e598d35  48a6ede9992d4460

The netlist differs only in its source attributes, whose paths name the
checkout (``src = "../../../var/cache/.../rtl/cfp_async_fifo.sv:6.8"``);
the database made from it is the same in all three. Every result from the
floorplan to the power grid is the same in all three. The first result
that differs is the global placement's, and every later one differs with
it.

3 Causes
========

The global placement stage was run alone on the same ``2_5_pdn.odb``
(trials r1 to r12, one at a time or two side by side). The first
iterations of its initial placement, and its result:

.. code-block:: text

   trial        threads  cores  iteration 1 HPWL  iteration 2 HPWL  result
   A            8        8      10803979520       4163262474        af740d7c
   B            8        7      10803971360       (differs)         00bf2ffb
   r1, r2       4        4      10803979520       4109726264        d7e96b7e (both)
   r5           8        7      10803979520       4109726264        d7e96b7e
   r8, r9       2        2      10803979520       4152265986        fba504f5 (both)
   r6, r7       1        1      10803979520       4122132321        eaf6a33c (both)
   r3, r4       8 (*)    4, 3   10803979520       4122132321        eaf6a33c (both)
   run 38/39 a  1        8, 7   10803987680       4125377155        c84963ba (both)
   (*) with OMP_NUM_THREADS=8 set

Two causes show:

- **The order of the band's clock gates.** The global placement stage
  places each macro's own clock gates in its band row in a sorted order,
  and sorted them as database handles, whose text holds a memory address
  (``lsort -unique`` on ``_..._p_dbInst``). That order changed between runs
  of the same input: the first iteration's wirelength took three values,
  8,160 apart, before any thread count mattered. Fixed in 1c63474: the
  gates are sorted by name. Three single-thread trials (r10 to r12) and
  runs 38 and 39 then gave the same first iterations and the same result
  (``30745dba5c52714d``).
- **The global placer's threads.** With the first iteration the same, the
  second depended on the thread count (1, 2, 4 and 8 threads gave four
  different results), and with eight threads also on the run: A, and r5
  with eight threads on seven cores, parted at the second iteration. One
  thread gave the same result each time. Fixed in 88ae740: the stage runs
  on one thread with ``OMP_NUM_THREADS=1`` (about 8 minutes against 3).
  This cause lies in the tool; the project removes it by the thread count.

Also fixed, so that a checksum says whether two builds are the same:

- Synthesis keeps no source attributes (``SYNTH_REPEATABLE_BUILD = 1``;
  the database from the netlist is unchanged by it, ``be9d0b610d371001``).
- The GDS is written without the time stamps in its library and cell
  headers (``gds2_write_timestamps``), which made every stream's checksum
  new; the manifest's GDS checksum can now be rebuilt.
- The finish stage's stamp includes ``flow/gds_finish.py``.

Searched and not found: lists read from the file system without a sort
(the hand-off manifest sorts), Python sets or hash seeds in a stage (the
one stage script in Python, ``gds_finish.py``, iterates the layout and
fixed lists), time limits (the detailed router stops on an iteration
count), and thread counts taken from the machine (every stage takes
``NUM_CORES = 8`` from ``flow/config.mk``). The stages from scan stitching
to the clock tree gave the same results on four threads as on eight, and
in checkouts at different paths (trials D and E on A's placement).

4 Runs 38 and 39
================

Runs 38 and 39 are ``make route`` at 1c63474, then ``make signoff`` at
0fc4a3f (the ECO's closure checks and levelling passes of 1c30a67, and
the CI comparison), in two fresh clones at different paths
(``/var/cache/cfp_R1/repo`` and ``/var/cache/r2/another/checkout_two``),
each with an empty build folder, on 8 and 7 pinned cores with 8 threads.
Synthesis and the floorplan stages had run at 88ae740, whose global
placement still sorted the gates by handle; 1c63474 changes only the
global placement stage, which ran again with every stage after it. Run 38's
stage checksums are in ``38_stage_hashes.txt`` (``make stage_hashes``, with
the host and the tool versions); run 39's are the same up to the routing
stage (``make stage_hashes REFERENCE=runs/38_stage_hashes.txt`` in run 39:
16 of 16 results the same up to ``5_route.odb``).

.. code-block:: text

   run 38                              run 39
   synth ... 2_5_pdn      02:33 to 02:35   (same)
   3_1_global_place       02:44 to 02:47   (same)
   3_1_scan_stitch ... 3_place             to 02:48
   4_cts                  to 02:53         to 02:53
   5_route                02:53 to 04:42   02:53 to 04:55
   5_2_eco                from 04:43       from 04:55

The routing stage of both, at slow with the functional constraints:

.. code-block:: text

   global route overflow: 507
   setup slack with scan_en low: -0.336 ns      (after the repair at global route)
   [INFO DRT-0199]   Number of violations = 244.  (eighth iteration)
   antenna nets after the detailed route: 19, then 0 after the diode pass
   [INFO DRT-0199]   Number of violations = 472.  (after the diode pass's route)

This start is not release 1.5's: the other machine's rebuild read an
overflow of 496 and -0.276 ns, and runs 26 to 30 an overflow of 368. The
routing stage leaves its router violations to the ECO's routes, as in the
runs before.

5 The ECO stage
===============

The ECO stage of runs 38 and 39 ran at 0fc4a3f, with the closure checks
and levelling passes of 1c30a67. Its first session (hold in scan shift)
wrote the same ``5_2_eco_shift.odb`` in both (``deaefd93e1bf6dda``), in
two minutes (run 38: 04:43 to 04:45). Its second session (the first
functional round) read in run 38:

.. code-block:: text

   clock nets split: 16; clock gates given an output buffer: 14
   before the repair, extracted parasitics:  setup -1.04, hold +0.01
   after the repair, on unchanged nets:      setup +0.12, hold +0.05
   nets shorted inside a macro, routed again: 41
   [INFO DRT-0199]   Number of violations = 0.
   antenna nets after the detailed route: 29, then a diode pass and its route
   [INFO DRT-0199]   Number of violations = 0.   (after the diode pass's route)
   after the ECO, extracted:                 setup -0.81, hold -0.08 (04:45 to 06:38)

As in the runs before (run 32: -0.74 and +0.02 after this round), the
first round's routed result misses setup, which the next rounds repair.

Run 39 was stopped at 06:05, during that session, so that its cores could
run the trials below; run 38 went on (section 6).

Trials of the third round
-------------------------

The third round (core clock levelling, repair, route, closure check) was
run alone on run 39's ``5_2_eco_shift.odb`` in place of the second
round's result, in a folder of its own. That database has had neither
functional round, so its timing and its routed result are not the flow's;
the trials judge the levelling steps, which read the clock tree alone.

.. code-block:: text

   trial  code                                  core clock at slow, with spare flops
   s1     1c30a67, four passes                  2.412-3.286 before; after passes 1 to 4:
                                                1.030, 0.946, 1.116, 1.170 ns (3.742 latest)
   s2     a lift undone where it makes the      after pass 1: 0.737 ns; after pass 2:
          net above later                       0.913 ns (3.492 latest), stopped
   s3/s4  c97cda9: s2, and the parasitics read  after pass 1: 2.466-2.866 ns (0.399 ns),
          again after each pass                 within the 0.45 ns aim, done

In s1 the lifts made the latest register later pass after pass: a lift
loads the net above with one more pin, and a pin that a step connects
reads its driver's own arrival, so the figures that the next step and the
next pass read were off. c97cda9 undoes a lift that makes the net above
later, and judges each pass, and starts the next, after the changed nets
have lost their wires and the database has been extracted again, the
changed nets on placement parasitics. s3's 0.399 ns is such an estimate,
before routing; trial s4, the same code on seven threads, went on to the
round's repair, route and closure check (section 6).

6 Where the runs stopped
========================

Run 38 went on into the ECO's third session (the second functional round)
at 06:38, which added five delay buffers ahead of the link clock's
transmit tap (seven in run 36, six in the other machine's rebuild) and
was routing when the run was stopped; the third round, the scan session,
the finish stage and the sign-off command did not run. Trial s4's detailed
route ended its eight iterations with 156 violations and 22 antenna nets,
and the trial was stopped in its diode pass, before its closure check; so
no routed result has yet met or missed the closure checks.

7 Not checked, and open
=======================

- No ``make signoff`` of the repeatable flow has ended, so there is no
  release whose run record a rebuild can be compared with to the end. The
  stage checksums in ``38_stage_hashes.txt`` reach the ECO's first session
  (``5_2_eco_shift.odb``, from 0fc4a3f's ECO script, whose shift session
  c97cda9 does not change; not rerun at c97cda9).
- Runs 38 and 39 agree through the ECO's first session; the later ECO
  sessions, the finish stage (GDS, extraction) and the hand-off were not
  run twice.
- Closure from a start other than release 1.5's has not been shown: the
  levelling's 0.399 ns is an estimate before routing, on a database that
  had no functional round, and the closure checks have not run on a routed
  result.
- The causes were found on one machine kind. The global placement on one
  thread is repeatable here; whether the tool's single-thread result is the
  same on a processor of another kind was not tried.
- A stage's stamp holds its inputs' paths with their checksums, and some
  paths are absolute, so a build folder moved to another checkout reruns
  from synthesis. Results are not affected; only time is.
