========================================================================
Runs 46 and 47: the ECO past the antenna crash, and core clock levelling
========================================================================

1 What ran
==========

Both runs are ``make signoff`` on a host that reports an AMD EPYC processor
with 15 cores, 8 threads each, each run pinned to 7 cores of its own. A
third task shared the fifteenth core (section 5).

.. code-block:: text

   run  commit            build folder                      stages run                  end
   46   a7fbc51           run 44's (/var/cache/runA), by    ECO shift, func, second     see below
                          its stamps: synthesis to routing
                          kept, the ECO from its start
        4dd8b8f           the same                          ECO third, by hand          closure missed
        4dd8b8f           the same                          ECO scan, by hand, then     diagnostic only
                                                            make signoff (section 6)
   47   a7fbc51 at start, empty (/var/cache/runB)           synthesis to routing        route stage passed
        5ec322f from the  the same, by its stamps           the ECO from its start      see section 4
        ECO on

Run 47 was started at a7fbc51 and, once its routing stage had written
``5_route.odb``, stopped and started again at 5ec322f, whose stage inputs
up to the ECO are the same; the ECO stage then ran from its start.
4dd8b8f and 5ec322f differ from a7fbc51 in the ECO's third session only
(``flow/eco.tcl``, section 3) and in documents.

2 The antenna repair's crash in run 44
======================================

The ECO's first functional session of run 44 died with signal 11 in
``grt::RepairAntennas::setDiodeLoc`` on ``dbInst::getBBox``. OpenROAD's
antenna repair names its diodes ``ANTENNA_<n>``: once in each session it
sets its counter to the first free number counting from 1, and then counts
on without checking the name again, so a number that is already in use
yields no cell. Run 44's routing database held 200 diodes numbered 1 to
236: the routing stage's DPL-0036 retry had taken out its pass's 36 diodes
(``ANTENNA_165`` to ``ANTENNA_200``) and placed new ones from
``ANTENNA_201`` on. The first functional session's counter therefore
started at 165, and its 34 antenna nets needed more than 36 diodes.

Read on run 44's ``5_2_eco_func_driven.odb`` (an odb session):

.. code-block:: text

   before: diodes 200, highest number 236, first free number 165, 36 numbers in use above it
   after renumbering: diodes 200, highest number 200, first free number 201

a7fbc51 makes each ECO session number the diodes that it reads from 1
without a gap, in the order of their numbers, before anything else. In run
46 the shift session renumbered 36 diodes; the first functional session's
antenna repair then placed 75 diodes on its 34 nets, with no crash, and a
second pass took the 5 nets left after its detailed route to 1; the third
session's route ended with none. The routing stage starts with no
diodes, and within one session the counter only rises, so it needs no
renumbering.

3 Core clock levelling: late clock gates moved
==============================================

The third session's levelling (bypassed delay buffers, leaves lifted one
level, spare flops moved, delay buffers ahead of early leaves) cannot move
a late branch that sits below a clock gate whose own clock comes late. On
release 1.5's rebuilt start (run 40's second-round database,
``5_2_eco_second.odb`` with checksum ``7dace2eeca4c61b8``) the latest
registers are the persistence write data, below ``u_write_gate``. That
gate and ``u_s15_gate`` take their clock from ``eco_func_reach_1_0_buffer``,
which sits at the end of a 0.39 pF net 0.54 ns after its driver
(``clkbuf_2_0_0_core_clock_gates_3``, 363 um away); the gate stands 380 um
south of its feed tree and 400 um from its registers. The leaves below it
lie 400 to 740 um from the nets above them, beyond the lift's 300 um.

4dd8b8f adds a step to each levelling pass: a clock gate whose registers
come late takes its clock pin off its net and onto an earlier net of the
ungated core clock tree (below a tap or a gate feed, reached through
buffers alone), driven by a tree buffer within 300 um, with room under the
fanout limit, one gate per net in a pass, the latest gate first. The move
must leave the gate's enable and its registers' inputs a setup margin of
the move and 0.1 ns, and must not make the new net's own registers later
than before unless they stay within the levelling's aim.

Trial lv1: the third session alone, at 4dd8b8f's ``flow/eco.tcl``, on that
start, in a build folder of its own (2 threads on one core). Its
levelling, as the session estimates it before routing (slow corner, spare
flops included):

.. code-block:: text

   without the step (a7fbc51)   2.580 to 3.619 ns before, 2.636 to 3.576 ns after 2 passes (0.940 ns)
   with the step (4dd8b8f)      2.580 to 3.619 ns before, 2.608 to 3.092 ns after 4 passes (0.484 ns)
     pass 1: u_write_gate moved onto clknet_0_core_clock_tap_3, 0.387 ns earlier;
             4 gates moved, 0.637 ns after the pass
     pass 2: 6 gates moved, 0.569 ns;  pass 3: 7 gates moved, 0.484 ns;  pass 4: no change

Two earlier versions of the step were tried on the same start in the same
trial folder and replaced: the first undid every move, because it counted
the gate's own registers among the new net's; the second put 6 gates on
one root net and left the latest gate without one.

The trial then ran the rest of the session (repair, detailed route,
antenna pass, extraction and closure check) on the same core:

.. code-block:: text

   closure: router violations 0, antenna nets left 0
   closure: setup 0.141 ns (target 0.030), hold -0.062 ns (target 0.050)
   closure: core clock 2.688 to 3.533 ns at slow, spread 0.845 ns (target 0.500)

Once routed and extracted the latest register came 0.44 ns after the
estimate before routing (3.092 ns). The step takes the levelling's own
estimate from 0.940 to 0.484 ns on this start, and the routed result
misses the target by 0.345 ns. Run 40's routed result on the same start,
at ebc1d49 (before the 300 um bound and the undo of c9a3cb8, and without
the step), was 2.807 ns.

4 Run 46 and run 47: the ECO's sessions
=======================================

Stage results of run 47 (from an empty build folder) against run 46 (run
44's routing stage, continued), first 16 hex digits of sha256:

.. code-block:: text

   result                    run 46            run 47
   5_route.odb               e15fea834360e295  e15fea834360e295
   5_2_eco_shift.odb         87cf473a1e0959af  87cf473a1e0959af
   5_2_eco_func.odb          c90facf095fe02f2  c90facf095fe02f2
   5_2_eco_second.odb        9cc4525e090430b7  9cc4525e090430b7
   5_2_eco_third.odb         bddc8cf56b93442c  bddc8cf56b93442c

Run 47's full list, with the stages up to the clock tree equal to run
43's, is ``runs/47_stage_hashes.txt``.

Run 46's sessions, with both corners loaded, extracted:

.. code-block:: text

   shift    36 diodes renumbered; 49 hold buffers
   func     44 buffers (drive), 11 hold buffers; after the repair +0.02 / +0.05 ns on
            unchanged nets; 34 antenna nets -> 75 diodes, 5 left, second pass -> 1;
            after the ECO, extracted: setup -0.29 ns, hold -0.10 ns
   second   7 delay buffers ahead of the transmit tap (link gap 0.700 -> 0.065 ns at slow);
            8 + 3 buffers, 9 hold buffers; after the ECO, extracted: setup -0.09, hold +0.05 ns
   third    core clock 2.488 to 3.390 ns before levelling (0.902 ns);
            pass 1: 2 bypassed, 4 leaves lifted, 165 delay buffers: 2.469 to 3.045 ns (0.576 ns)
            pass 2: 7 gates moved, 10 leaves lifted, 202 delay buffers: 0.646 ns with the
            spare flops, wider, undone
            repair: 1 buffer, 179 hold buffers; +0.13 / +0.10 ns on unchanged nets
            router violations 0, antenna nets 0
            closure: setup +0.110 ns (target 0.030), hold +0.032 ns (target 0.050)
            closure: core clock 2.498 to 3.224 ns at slow, spread 0.726 ns (target 0.500)
            Error: ... the third session missed hold 0.032 ns, target 0.050 ns;
                   core clock spread 0.726 ns, target 0.500 ns

The closure check stopped the third session, as it is there to do, and
saved ``5_2_eco_third_missed.odb``. Read on that database with the
session's slow parasitics (an STA session of its own), the latest core
clock registers are persistence power registers on the first functional
round's reach buffers ``eco_func_reach_7_*``, ``_8_*`` and ``_9_1`` (3.17
to 3.22 ns); the estimate before routing had put the whole clock at or
below 2.993 ns. The earliest are ``u_control_reset`` and output FIFO
synchronizer registers on tap 3's leaves and spare flops on
``clknet_1_0_0_core_clock_tap_3`` (2.50 to 2.52 ns), and the atan2 stage
registers, whose leaves keep too little setup margin (0.095 ns at their
gate) for a delay buffer.

What is known of the gap, and what is not:

- The levelling judges each pass on estimates in which a pin that it
  connected reads its driver's own arrival until routed. Once routed, the
  late end came 0.23 ns after that estimate. Which of the changed nets
  carry the difference has not been read.
- The second pass was undone, but the spread read after the undo (0.646
  ns with the spare flops) is the undone pass's, not the first pass's
  0.576 ns: three spare flops on ``clknet_1_0_0_core_clock_tap_3`` read
  2.35 ns after the undo against 2.52 ns once routed. The undo restores
  the connections, not the wires that the pass had dropped, so the figure
  after an undo reads early where wires are missing.

5 Runs side by side
===================

The trial lv1 shared core 14 with short STA sessions that read the
levelling's databases. Runs 46 and 47 took 7 cores each at 8 threads, so
their detailed routes ran at 7 cores' speed; the thread count, which sets
the result, was 8 in both.

6 Run 46: scan session and sign-off on the missed database
==========================================================

The third session had saved its result before the closure check
stopped it. For figures on the current RTL, and for no release, run 46
then ran the ECO's scan session by hand on that result (4dd8b8f's
``flow/eco.tcl``), and ``make signoff``, which ran the finish stage on the
scan session's ``5_eco.odb`` and then the sign-off command and the own
checks. The scan session missed its own closure check as well:

.. code-block:: text

   before the repair (shift.sdc): setup +3.13 ns, hold -0.65 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   shift: delay cells ahead of scan data pins: 2
   closure: router violations 0, antenna nets left 0
   closure: setup 0.176 ns (target 0.000), hold -0.083 ns (target 0.050)

The sign-off command's verdict on that layout:

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): 27 passed; failed: slack; open: routing;
     not applicable: frozen, rebuilt, levels, faults, record

   slack      38 of 39: hold/shift/fast -0.083 ns, rx_velocity[2] to
              u_core/u_persist/power_step_s13[5] SCD, 1 of 9908 endpoints
              setup func slow +0.111 ns; hold func +0.123 / +0.076 / +0.033 ns
              and shift +0.123 / +0.021 / -0.083 ns (slow / typical / fast)
   routing    5 of 6: top_layer, the 71 bond-pad ports on TopMetal2 (the 'tool:' row)
   clocks     13 of 13: port skew in shift 0.587 ns at slow (0.6 allowed),
              clock-pin slew 140.8 ps at typical (150 allowed)
   power      162.2 mW at typical in the peak window (436.2 to 556.2 us):
              clock 25.2, sequential 19.5, combinational 16.3, macros 24.0, pads 77.1 mW
   ir         VDD 0.568% (6.82 mV), VSS 1.027% (12.3 mV), at most 1.6%
   gatesim    22 of 22;  bench 16 of 16;  equiv, crossings, lvs, drc (0), antenna pass
   mutants    pass (93.3%, control 80.0%);  coverage 99.4% lines, 98.8% branches

Against release 1.5's whole-run averages (80.4 mW, 0.22% on VDD and 0.93%
on VSS), the peak window draws twice the power; both rails stay within
the limit. The top_layer row was tried again with signoff 1.6d and stands
as before. ``runs/routed_46.png`` is this layout.

The own checks that ``make signoff`` ran after the sign-off command, on
the same layout:

.. code-block:: text

   handoff views        PASS  19 views read back
   floorplan and scan   PASS  on 3_place.odb
   clock tree           FAIL  slow 3.224 / 0.725 ns, typical 2.118 / 0.519 ns,
                              fast 1.487 / 0.384 ns (insertion / skew; limits
                              3.5 / 0.6 ns); latest persist_power[8],
                              earliest u_control_reset data_out
   decap                PASS  80.9 % of free sites (at least 60 %)
   spares               PASS  1296 cells in 144 clusters, 2.56 %
   tm2_spacing          PASS  0 markers
   signal_layers        PASS  0 segments above Metal5
   min_area             PASS
   scan_shift           PASS  2053 output bits over 4 chains
   bist_netlist         PASS  every macro passed BIST
   scan_enable          PASS  4680 SCE pins held at 0
   reset_four_state     PASS

7 Open
======

- The third session's closure: the core clock spread (0.726 ns routed,
  target 0.500 ns, sign-off's limit 0.6 ns) and hold (+0.032 ns, target
  +0.050 ns) on the current RTL.
- The levelling's estimate before routing reads the late end 0.23 ns
  early; the nets that carry it are not identified.
