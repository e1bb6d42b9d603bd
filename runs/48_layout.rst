=========================================================================================================
Runs 48 to 56: the levelling reads its changed nets, and the scan data exceptions name the current chains
=========================================================================================================

1 What ran
==========

Every run below is on a host that reports an AMD EPYC processor with 15
cores, 8 threads each, each run pinned to 7 cores of its own; short STA
sessions for the readings in section 3 ran on the fifteenth core. Each
starts from the ECO's second functional round as ``make`` wrote it at
a7fbc51 in runs 46 and 47 (``5_2_eco_second.odb``, sha256 9cc4525e...,
equal in both folders), and runs the ECO's third session, by hand with
the commit's ``flow/eco.tcl``, as ``make`` runs it. The first two
functional rounds and the shift session read nothing that these commits
changed (section 2.4).

.. code-block:: text

   run  commit    folder  third session                                   end
   48   06ac8c1   runA    levelling 0.650 ns, routed 0.754 ns             closure missed (spread)
   50   5556f38   runB    stopped in the second levelling pass            failed assertion (section 2.3)
   51   8225a46+  runB    the same with trace lines                       same stop, located
   53   e56b48d   runB    levelling 0.520 ns (aim 0.45 ns)                stopped by hand in routing
   54   e56b48d*  runA    levelling 0.498 ns (aim 0.38 ns, 812 delay      stopped by hand in routing
                          buffers)
   55   ae03d41   runA    levelling 0.495 ns (aim 0.40 ns)                closure missed (spread)
   56   c123362   runB    levelling 0.405 ns (aim 0.40 ns)                closure missed (hold, antenna)
   57   3d37625   runA    levelling 0.405 ns, hold repaired to 0.15 ns,   closure met
                          a third antenna pass

``8225a46+`` carried trace lines in the levelling's early steps, and
``e56b48d*`` the aim of 0.38 ns in place of 0.45 ns; neither change was
committed. Runs 53 and 54 were stopped once runs 55 and 56 had taken
their cores with the next commits.

2 Causes found
==============

2.1 Changed nets read as bare pin loads
---------------------------------------

The ECO gives every net placement parasitics (``estimate_parasitics
-placement``) and then reads the extraction of the saved database
(``read_spef`` for each corner), meaning the nets without wires to keep
their estimates. They do not: ``read_spef`` drops the parasitics of every
net that its file does not name. Read on run 46's first levelling pass
(``5_2_eco_third_level_1.odb``, an STA session):

.. code-block:: text

   after estimate_parasitics -placement   1824 drivers without parasitics
   after read_spef (slow, fast)           2084 drivers without parasitics (260 more:
                                          the nets without wires)
   a leaf buffer's input below a changed net
     extracted, changed net bare          2.672 ns
     changed nets estimated again         2.873 ns

So every net that a levelling pass changed read as a bare pin load, and
its loads read their driver's own arrival. In run 46 the pass read its
latest register at 3.045 ns, and routed it came at 3.224 ns.

06ac8c1 gives the nets without wires their placement estimate again after
each extraction in the third and scan sessions, and the levelling's steps
estimate the nets that they change at once, so that their own tests (a
lift that makes the latest register below a net later is undone, for
example) read the new wire. In run 48 the levelling then read 2.484 to
3.134 ns (0.650 ns) where run 46 had read 0.576 ns, and the routed result
came 0.107 ns after it at the late end (2.486 to 3.241 ns): the estimate
is a Steiner tree, and the routed wire is longer.

2.2 Operation's scan data exceptions named release 1.5's chains
---------------------------------------------------------------

``constraints/func_scan.sdc`` disables, in operation, the checks on the
scan data pins of the chains' first flops, which the receive inputs reach.
Three of its four names were release 1.5's first flops; the current stitch
(``scan_chains.txt``) begins chains 1 to 3 at
``candidate_flush_length[9]``, ``power_step_s13[5]`` and
``storage_word[21]``. The scan session carries the receive inputs'
crossing bound onto every core register but those named, so it bounded
the real first flops' scan data pins from the receive pads, which left
0.2 to 0.4 ns of setup there: exactly the three pins that run 46's scan
session left short of hold (RSZ-0064, -0.083 ns at fast after routing).
The routed path in shift at fast, on run 46's ``final.odb``:

.. code-block:: text

   rx_velocity[2] -> pad 0.05 -> 3 hold cells and a buffer 1.02 -> delay cell 0.14
     -> power_step_s13[5] SCD at 1.21 ns; clock 1.34 ns, hold 0.10 ns: slack -0.08 ns
   the same path at slow in shift: slack +12.11 ns (the bound is not part of shift)

06ac8c1 names the current first flops, and the scan session now compares
the list with ``scan_chains.txt`` and stops when they differ. The check
was run alone on both lists against run 46's ``scan_chains.txt``: it
passed on the new list and stopped on the old one ("func_scan.sdc names
the first flops ..., but the chains as stitched begin at ...").

2.3 A stale cell handle in the levelling
----------------------------------------

Run 50 stopped in its second levelling pass on a failed assertion inside
OpenROAD (``std::vector::operator[]``, signal 6). Run 51, with a trace
line before each call of the early-leaf step, placed it at the loop's
head, on the leaf after the last one printed: the list of leaves was
taken at the pass's start, and the spare step had since removed a leaf
left with no load, whose handle the database had given to a new cell.
e56b48d reads the leaves and gates again before each step that walks
them. (A second diagnostic session, run from a database that already held
a levelling, stopped on a name that already existed; that start does not
occur in the flow.)

2.4 What the first two rounds read
----------------------------------

The estimate after extraction (2.1) is limited to the third round and the
scan session, so that the shift session and the first two functional
rounds give the results of runs 46 and 47. They still repair on bare pin
loads for the nets that they change, until their own routes; this is a
known weakness of those rounds, listed as open.

3 The levelling
===============

With the changed nets read, the levelling of run 48 left both ends where
the steps could not reach:

- the earliest registers (a reset release register at 2.484 ns, an
  output-FIFO pointer synchronizer, atan2 registers below their step gate)
  stood on nets that also carry later registers, or below a gate, which the
  early-leaf step did not take (5556f38 and 8225a46: early registers on
  any tree buffer's net hang in groups of at most eight on a buffer of
  their own, and leaves below gates take delay buffers too);
- a BIST expectation register at 2.608 ns kept 0.289 ns of setup on its
  paths, under the rule of 0.3 ns (df2a397: 0.2 ns, a buffer of the
  levelling's size and 0.1 ns more);
- the latest register, ``persist_power[8]``, is the only load of a reach
  buffer of the first round, 470 um from the next tree buffer up, whose
  net runs to that buffer beside the register (df2a397, 91e77ce and
  c123362: a late register moves onto an earlier net of its own branch
  that has a pin within 300 um, and a buffer left with no load goes).

Its clock path in trial 53's last levelling pass, at slow, as the capture
clock of a setup report gives it (with the early derate of 0.95, so that
it reads below the levelling's late arrival of 3.128 ns):

.. code-block:: text

   s15 gate GCLK 2.08 -> clkbuf_0 s15 2.26 -> clkbuf_2_1_0 s15 2.46 (8 loads, 0.30 pF)
     -> clkbuf_4_4_0 s15 2.63 (1 load, 0.10 pF) -> eco_func_reach_9_1_buffer 2.83 (1 load)
     -> persist_power[8] CLK

The levelling's figures, before the repair, at slow:

.. code-block:: text

   run  passes  core clock (levelling)   delay buffers  early groups  registers moved
   48   2       2.484 to 3.134 ns        162            -             -
   53   3       2.608 to 3.128 ns        285            61            -
   54   3       2.643 to 3.141 ns        812            159           -
   55   3       2.643 to 3.138 ns        639            158           178
   56   4       2.643 to 3.048 ns        663            179           203
   57   4       2.643 to 3.048 ns        663            179           203

4 Routed and extracted
======================

Each third session then repairs setup and hold on the levelled result,
routes the changed nets, repairs antennas and extracts; its closure check
reads the result at slow and fast:

.. code-block:: text

   run  hold buffers  antenna nets left  setup      hold       core clock, slow          spread    end
   48   -             0                  +0.063 ns  +0.094 ns  2.486 to 3.241 ns         0.754 ns  missed
   55   144           0                  +0.134 ns  +0.058 ns  2.644 to 3.269 ns         0.625 ns  missed
   56   155           1                  +0.129 ns  +0.045 ns  2.647 to 3.107 ns         0.460 ns  missed
   57   121           0                  +0.147 ns  +0.083 ns  2.649 to 3.081 ns         0.432 ns  met
   targets                               +0.030 ns  +0.050 ns                            0.500 ns

Run 56 met its spread and setup targets, and missed hold at the fast
corner by 0.005 ns and left one antenna net
(``u_core/u_filter/u_power_avg/s8_power[6]``, 351 against 200 on Metal2
at ``delayed_power[34]``) after the session's two antenna passes.
3d37625 repairs hold in the third round to 0.15 ns and gives the third
round and the scan session a third antenna pass. Run 57, at that commit,
levelled as run 56 did (the levelling reads nothing that changed), and
met every target of the third round: the third antenna pass took the last
net, and hold came out at +0.083 ns. The design area came out at
2,652,738 um2 (58% of the core) against 2,636,714 um2 in run 56 and
2,622,311 um2 in run 48. The third round's result,
``5_2_eco_third.odb``, has sha256 6b360068606107e7....

At the early end the routed result follows the levelling within 0.004 ns.
At the late end it comes later: by 0.107 ns in run 48, 0.131 ns in run 55
and 0.059 ns in run 56. Read on run 55's missed database against its last
levelling pass (STA sessions, slow), the latest registers are the
persistence registers on the first round's reach buffers below the s15
gate, and the net that feeds those buffers, which the levelling had
changed, carries 0.48 pF once routed against 0.30 pF in its placement
estimate:

.. code-block:: text

                                    last levelling pass   routed
   persist_power[7] CLK             2.77 ns               2.88 ns (capture clock, early derate)
   clkbuf_2_1_0 s15 output net      0.30 pF               0.48 pF (8 loads)
   stage to eco_func_reach_8_0's    0.30 ns               0.37 ns
   output (wire and buffer)

So the placement estimate that the levelling now reads is still short on
changed clock nets, by up to half their capacitance on this one; run 56's
move of the latest register left less of the spread on such nets.

5 Scan sessions and sign-off
============================

Run 56's scan session ran by hand on its third round's saved result (at
c123362, hold repaired to 0.10 ns). With the first flops named right, the
repair met its margin with 16 hold buffers, no delay cell and no
RSZ-0064; its two antenna passes took the net that the third round had
left; once routed and extracted, hold in shift at fast came out at
+0.004 ns (target 0.05 ns), so it missed its closure check too. ``make
signoff`` then ran on it, for figures only:

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): 26 passed; failed: clocks, electrical;
     open: routing; not applicable: frozen, rebuilt, levels, faults, record

   slack      39 of 39: setup func slow +0.130 ns (expected[2] to frame_fail[2]);
              hold func +0.237 / +0.121 / +0.058 ns, shift +0.237 / +0.120 / +0.004 ns
              (slow / typical / fast; shift at fast: rx_velocity[1] to
              candidate_flush_length[9] SCD)
   clocks     11 of 13: slew at typical 317.36 ps (150 allowed) at
              u_core/u_persist/write_data[27] CLK, 9 of 4617 pins over, func and shift;
              port skew in shift 0.565 ns (0.6 allowed)
   electrical 17 of 19: slew at slow 0.645 ns (0.5952 allowed) at frame-store macro 1's
              A_DIN[7], func and shift
   power      165.7 mW at typical in the peak window: clock 28.8, sequential 19.5,
              combinational 16.3, macros 24.0, pads 77.1 mW
   ir         VDD 0.580% (6.96 mV), VSS 1.024% (12.3 mV), at most 1.6%
   routing    5 of 6: top_layer, the 'tool:' row
   drc, lvs, antenna, equiv, crossings, gatesim (22 of 22), bench (16 of 16),
   mutants, coverage, grid, macros: pass

   own checks: clock tree PASS (slow 3.106 / 0.457 ns, typical 2.053 / 0.366 ns,
   fast 1.445 / 0.284 ns insertion / skew); handoff views, floorplan, decap,
   spares, tm2_spacing, signal_layers, min_area, scan_shift, bist_netlist PASS

Read on its ``final.odb``: the clock pin of ``write_data[27]`` hangs on
``clknet_2_3_0`` of the persistence write clock, a mid-tree net whose
driver stands at y = 1659 um and whose loads reach y = 2045 um; the
levelling's late-register step moved three write-data registers (y = 2034
to 2041 um) onto it, next to its farthest load, a tree buffer. The step
checks the new net's nearest pin and the arrival, not the slew. The
SRAM input is driven by an ``sg13g2_buf_2`` of the placement stage about
400 um away; the third round's extracted report showed the same pin over
(0.65 against 0.60 ns), and its closure check does not read slew.
Against run 46 (162.2 mW), the peak window's power rose by 3.5 mW, all of
it in the clock network (25.2 to 28.8 mW), from the levelling's 663 delay
buffers and 179 group buffers.

Run 57's scan session, at 1535e84 (hold repaired to 0.15 ns in shift),
met its closure targets: hold +0.078 ns in shift at fast, setup +3.126 ns,
no router violation, no antenna net left. ``make signoff`` on it:

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): 26 passed; failed: slack, clocks;
     open: routing; not applicable: frozen, rebuilt, levels, faults, record

   slack      38 of 39: setup func slow -0.9592 ns, rx_velocity[1] to
              u_core/u_rx_link/capture_velocity[1] D, 1 of 9914 endpoints;
              hold func fast +0.080 ns, shift fast +0.078 ns
   clocks     11 of 13: slew at typical 228.92 ps (150 allowed) at
              u_core/u_persist/write_data[27] CLK, 11 of 4617 pins over;
              port skew in shift 0.568 ns
   electrical 19 of 19
   power      166.1 mW at typical in the peak window (clock 28.8 mW)
   ir         VDD 0.580%, VSS 1.025%
   routing    5 of 6: top_layer, the 'tool:' row
   drc, lvs, antenna, gatesim, mutants and the rest: pass
   own checks: clock tree PASS (slow 3.079 / 0.431, typical 2.009 / 0.323,
   fast 1.404 / 0.244 ns); the others PASS

The setup miss is new against run 56 (+0.130 ns). Its path at slow:
after the pad (5.84 ns) come three delay cells, a buffer and a fourth
delay cell on the stem that the receive capture register shares with
chain 1's scan data pin, a buffer, and five more delay cells in front of
the capture register, arriving at 13.24 ns. ``rx_velocity[1]`` is chain
1's scan input, and the capture register is one of the 431 registers
below the link clock's mux whose D pins the scan session repairs in
shift; at 0.15 ns that repair took the path past the receive input's
budget in operation, which the scan session does not read. The SRAM
input's slew of run 56 did not recur. The clock-pin slew did, from the
same levelling. ``runs/routed_57.png`` is run 57's routed die, drawn by
``make image_routed`` (``flow/image.tcl``) with the cell density.

6 Open
======

- Clock-pin slew and one SRAM input's slew (section 5): the levelling's
  late-register step must judge the slew at the moved pin and the new
  net's pins, and the third round's and the scan session's closure checks
  must read slew at every pin, clock pins against the 150 ps limit at
  typical; neither is done.
- The scan session's hold repair must keep operation's setup on the
  receive inputs that are also scan inputs (run 57), and its closure check
  must read it.
- The sessions still stop instead of repairing again when they miss a
  target; run 57 met them through larger repair margins and a third
  antenna pass, not through an iteration.
- The levelling's placement estimate of a changed clock net reads short
  of the routed wire (0.30 against 0.48 pF above); the aim of 0.40 ns
  covers about 0.1 ns of it. A factor for clock wires taken from the
  routed rounds, or a route of the changed clock nets before a pass is
  judged, would close that gap.
- The shift session and the first two functional rounds repair on bare
  pin loads for the nets that they change (section 2.4).
- A clean ``make signoff`` of the current commit from an empty folder has
  not run; the runs above started from the second round's result of runs
  46 and 47, which ``make`` wrote at a7fbc51 and which no later commit
  changes.
