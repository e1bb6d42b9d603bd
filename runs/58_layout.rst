===========================================================================================
Run 58: slew-aware late-register moves, and setup in operation kept in the scan session
===========================================================================================

1 What ran
==========

Run 58 ran in run 57's folder (runA) on a host that reports an AMD EPYC
processor with 15 cores, pinned to 7 cores with 8 threads. Like runs 48
to 57 it starts from the ECO's second functional round as ``make`` wrote
it at a7fbc51 in runs 46 and 47 (``5_2_eco_second.odb``, sha256
9cc4525e...), and runs the ECO's third session and then its scan session
by hand with ``flow/eco.tcl`` at a056801, as ``make`` runs them. The third
session stopped on its closure check; the scan session and ``make
signoff`` then ran on its saved result, for figures only. STA readings on
the saved results ran in sessions of their own on 4 threads of the other
cores.

2 What a056801 changed
======================

Run 57's sign-off failed on two things that the ECO's closure checks did
not read (``48_layout.rst``, section 5):

- Clock-pin slew, 229 ps at typical against 150 ps on 11 pins: the
  levelling's late-register step had moved registers onto mid-tree nets of
  the persistence clocks, next to their far ends, without judging slew.
- Setup in operation at slow, -0.959 ns from ``rx_velocity[1]`` to its
  receive capture register. On run 57's third-round database (STA
  sessions, slow) the 33 receive paths to the link registers read
  exactly 9.320 ns more setup in shift than in operation, and hold
  0.046 ns less; ``rx_velocity[1]``'s path had +1.509 ns in operation.
  The scan session's hold repair reads setup only in shift, and walks
  each short path from its start, so that it put three delay cells on
  the pad's stem, which also feeds chain 1's first scan data pin
  (``candidate_flush_length[9]`` SCD), before the fork.

a056801 makes three changes:

- The late-register step undoes a move where a register clock pin of the
  new net reads more than 0.10 ns of slew at slow on its placement
  estimate.
- The third round writes the setup in operation of each receive path to a
  link register (``5_2_eco_third_port_setup.txt`` in the results folder);
  the scan session gives each path a maximum delay that leaves it that
  slack in shift, checks each to 5 ps, and repairs hold with 0.1 ns of
  setup margin. On run 57's third-round database the bounded paths read
  the slacks of operation, 0.205 ns at the least
  (``capture_power[3]``).
- The closure checks of the third round and the scan session also stop on
  any pin over its slew or load limit at either loaded corner (pads left
  out, whose board load sign-off judges by their tables) and on a clock
  pin over 0.22 ns of slew at slow. On run 57's third round that reads
  0.271 ns at ``write_data[27]`` (sign-off's slow corner: 0.271 ns). Only
  slow and fast are loaded in the ECO: on run 57 the clock pins read 0.71
  to 0.85 times their slow slew at typical, so a pin between about 0.18
  and 0.22 ns at slow can still miss 150 ps at typical, which only
  sign-off shows.

3 Third round
=============

.. code-block:: text

   levelling pass   changes  core clock with spares, slow (estimate)
   1                807      2.575 to 3.138 ns (0.563 ns)
   2                210      2.643 to 3.138 ns (0.495 ns)
   3                53       2.643 to 3.138 ns (0.495 ns), no gain, stopped
   run 57, pass 3 and 4     2.643 to 3.048 ns (0.405 ns)

   late-register step       172 moves made and 179 undone over the passes
                            (run 57: 204 made)
   after routing            2.656 to 3.251 ns, spread 0.595 ns (target 0.500)
   hold buffers             331 (run 57: 121)
   setup / hold             +0.137 / +0.088 ns (targets +0.030 / +0.050)
   pins over limits         0
   worst clock pin slew     0.205 ns at slow, spare_42_sdfrbpq_1_0 CLK (target 0.22)
   router violations        0, antenna nets 0
   result                   5_2_eco_third.odb, sha256 dc31b4f11be95deb...
   closure                  missed: core clock spread 0.595 ns

The slew rule refused the moves that run 57 made onto the persistence
s15 tree: seven ``persist_power`` registers, late at 3.06 to 3.14 ns,
would have read 0.130 to 0.170 ns of slew on ``clknet_4_4_0`` of
``s15_clk`` and stayed where they were. The levelling then stopped at
0.495 ns on its estimate, against 0.405 ns in run 57, and the routed
result came 0.11 ns later at the late end, as in runs 48 and 55: 0.595 ns
against the closure target of 0.5 ns (sign-off's clock-tree limit is
0.6 ns). The latest registers' slew is now within bounds: on the third
round's result, read in its own STA session at slow, the worst register
clock pins are the spare flops of clusters 40 to 53 (0.163 to 0.205 ns,
placed by the first two rounds) and four persistence write-data
registers (0.162 to 0.164 ns), against 0.263 to 0.271 ns on run 57.

4 Scan session and sign-off
===========================

The scan session bounded the 33 receive paths to 13.138 to 13.159 ns
from their ports, and its repair then met the hold margin of 0.15 ns
with 153 hold buffers, no delay cell and no RSZ-0064 (the worst hold
before it, -0.854 ns, was chain 1's first scan data pin). It left the
receive pad's stem as the third round had it and put its delay cell for
that pin after the fork, in front of the scan data pin alone. Once routed
and extracted, the session read setup +0.203 ns (the bounded receive
paths: setup in operation) and hold -0.111 ns at fast, and stopped on
its closure check. Read in an STA session of its own on the saved result
(shift, fast), the short path is that same pin's:

.. code-block:: text

   rx_velocity[1] pad            0.05 ns
   hold15348, hold14331,         0.59 ns   the stem, as the third round left it
   wire13823 (buf_8, fanout 3)
   hold16484 (dlygate4sd3_1)     1.02 ns   new; drives 0.10 pF, slew 0.27 ns
   candidate_flush_length[9] SCD 1.05 ns   required 1.16 ns: -0.111 ns

   clock at the register         1.26 ns   three levelling buffers on its branch

The repair reckoned the new cell's output net from placement and met
+0.15 ns; the cell stands halfway between the fork and the register, as
the resizer places it, and the routed wire it drives came out short of
that margin by 0.26 ns. The session does not repair again on its routed
result.

``make signoff`` on it (for figures only, not a release):

.. code-block:: text

   SIGNOFF FAIL cfp_chip (not signed off): failed: slack;
     open: routing (the 'tool:' row)

   slack      38 of 39: hold shift fast -0.1105 ns, rx_velocity[1] to
              u_core/u_step_control/candidate_flush_length[9] SCD, 1 of 9908
              endpoints; typical +0.056 ns
              setup func slow +0.140 ns (frame_fail[2]); receive capture
              registers +0.205 ns at the least (capture_power[3])
              hold func +0.254 / +0.156 / +0.088 ns (slow / typical / fast)
   clocks     13 of 13: clock-pin slew at typical 146.13 ps (150 allowed) at
              spare_42_sdfrbpq_1_0 CLK, 0 of 4617 pins over; port skew in shift
              0.557 ns at slow (0.6 allowed)
   electrical 19 of 19
   power      166.2 mW at typical in the peak window (436,245 to 556,245 ns): clock
              28.9, sequential 19.5, combinational 16.7, macros 24.0, pads 77.1 mW
   ir         VDD 0.580% (6.96 mV), VSS 1.025% (12.3 mV), at most 1.6%
   routing    5 of 6: top_layer, the 'tool:' row (signoff 1.6d still counts the
              71 bond pads on TopMetal2)
   drc, lvs, antenna, equiv, crossings, gatesim (22 of 22), bench (16 of 16),
   mutants, coverage, grid, macros, clocks: pass; 27 checks passed

   own checks: clock tree PASS (slow 3.249 / 0.589 ns, typical 2.148 / 0.452 ns,
   fast 1.517 / 0.347 ns insertion / skew, 0.6 ns allowed); floorplan, decap,
   spares, tm2_spacing, signal_layers, min_area, scan_shift, bist_netlist,
   scan enables, four-state reset PASS

So a056801 mends both of run 57's sign-off failures: no clock pin is over
its slew limit (the worst, a spare flop placed by the first two rounds,
has 4 ps to spare), and the receive paths keep their setup in operation
through the scan session. What fails is the shift hold miss that the
scan session's own closure check had already shown, and the core clock's
skew passes sign-off's own-check limit by 0.011 ns only, after the third
round's closure check had stopped on it.
``runs/routed_58.png`` is run 58's routed die with the cell density,
drawn by ``flow/image.tcl`` with the command of ``make image_routed``.

5 Open
======

- Clock spread after routing (section 3): the levelling's estimate of a
  changed clock net is short of the routed wire, and with the slew rule
  the late end no longer gets the moves that hid it in run 57. A clock-wire
  factor from the routed rounds, or routing the changed clock nets before
  a pass is judged, and late registers hung on a buffer of their own near
  them (so that a long net sees one load), are the next steps; none is
  done.
- Hold in shift at chain 1's first scan data pin (section 4): the scan
  session's repair reads the new cell's output wire from placement. A
  closure round (repair again on the extracted result, route, extract,
  bounded) in both sessions, and delay cells placed beside the scan data
  pin's register, are the next steps; neither is done.
- The clock-pin slew target of the closure checks is read at slow only,
  with the margin stated in section 2.
- A clean ``make signoff`` of the current commit from an empty folder has
  not run.
