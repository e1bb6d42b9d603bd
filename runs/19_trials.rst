=============================================
Run 19: placement and clock-tree trials
=============================================

1 Purpose
=========

Run 19 judged the floorplan and clock-tree changes that followed flow run
18 at placement, at the tree stage and at global route, before any
detailed route. Every trial started from run 18's power-grid database
(placement trials) or from the placed database of trial A (tree trials),
outside ``make``, in folders of their own, with 4 to 6 threads. Clock
arrivals are read with placement parasitics at the slow corner (both
corners loaded, latest arrival at each register's clock pin), so they are
estimates; the project's clock-tree check reads extracted parasitics.

2 Macro interface registers and placement density
==================================================

The global placement stage now places every register that takes a macro
output into D, or drives one macro's input from Q, in four rows along the
macro's pin edge before the placer runs (commit 467df05). The stage placed
468 registers and 6 read-clock gates:

.. code-block:: text

   u_core/u_color_map/u_sram/u_macro                              24 registers in 4 band rows below
   u_core/u_filter/u_line_buffer/g_macro\[0\].u_sram/u_macro      32 registers in 4 band rows above
   u_core/u_persist/u_frame_store/g_macro\[0\].u_sram/u_macro     64 registers in 4 band rows below
   macro interface: 468 registers and 6 clock gates placed

Trial A kept the placement density of 0.60 and trial B tried 0.40, since
run 18's placed picture showed the logic packed in dense blobs with the
east strip and the south-west empty. The table below
compares them.

=====================================  ==============  ==============
Figure                                 A (0.60)        B (0.40)
=====================================  ==============  ==============
Setup, core_clk, placed (ideal)        +0.028 ns       +0.055 ns
Global-route overflow (CUGR)           485             599
Setup at global route, before repair   -1.42 ns        -4.62 ns
Register clock arrivals, tree stage    2.70-4.01 ns    2.66-3.56 ns
=====================================  ==============  ==============

At 0.40 the logic spreads over the east strip and the south-west, and the
clock arrivals narrow, but the longer nets cost 3.2 ns of setup at global
route and 114 units of overflow, so the density stays at 0.60. The
overflow of both lies on Metal4 at the top edge of the lowest frame-store
row (CUGR's bottleneck at gcell row 213, die y 1,533 um), where run 18's
shorts were.

The floorplan check lists the placed registers from the stage's
``macro_interface.txt`` and fails any register more than 40 um off its
macro's pin edge. On run 18's placed database with this list it fails with
275 registers off their band; on run 20's it passes with 468.
``placed_units.png`` shows run 22's placement coloured by unit: filter
green, persistence yellow, color map cyan, input FIFO magenta, output FIFO
red, self-test dark green, the rest grey. Trial A's placement is run 20's.

3 Clock tree
============

Trial A's tree had its earliest register, a spare flop, at 2.70 ns and its
latest, a persistence register behind the s12 clock gate, at 4.01 ns. Read
by quadrant and by gate, three causes showed:

- the north-west quadrant ended 0.45 ns ahead of the others, since the
  taps were levelled only within their own quadrant;
- clock gates stood up to 310 um from their registers (``u_s12_gate``,
  ``u_step_gate`` of step control, ``u_frame_gate``), and gates with one
  register ended early;
- spare flops on leaves that the tree builder had made for them alone sat
  one level up, 0.4 ns early.

The trials below were run one after the other on trial A's placement,
except the two rows on trial B's.

==========================================================  =================  ========
Tree stage                                                  Arrivals           Spread
==========================================================  =================  ========
Trial A, tree stage of run 18                               2.70-4.01 ns       1.31 ns
Trial B's tree stage (density 0.40)                         2.66-3.56 ns       0.91 ns
Root at the registers' centre of mass, on trial B           2.66-3.86 ns       1.20 ns
Gates at their registers, quadrants levelled                2.69-3.56 ns       0.87 ns
and gates levelled to the latest quadrant                   2.71-3.57 ns       0.86 ns
and leaves of spare flops levelled (commit 2ee6f49)         3.02-3.57 ns       0.55 ns
==========================================================  =================  ========

The root at the centre of mass (1,800, 1,646 um), tried on trial B's
placement, lengthened the trunk from the south-west pad and raised the
median from 3.15 to 3.41 ns, so the root stays at the core centre. The last row is the committed tree stage; its
latest registers, 3.57 ns, are in the largest gated trees (kernel sum and
CORDIC), 0.07 ns over the 3.5 ns limit before extraction.

4 Global route with the levelled tree
=====================================

The route stage stopped on the levelled tree in its incremental global
route after hold repair:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With ``-allow_congestion`` on the incremental routes it finished (commit
89d6fcf) with overflow 413 against 485, setup -0.25 ns against -0.52 ns and
hold -0.30 ns against -0.28 ns (two-corner session, transmit outputs left
to sign-off).

5 Test mode
===========

With the shift constraints on the levelled tree, the link domain's
registers (receive link, input FIFO write side, transmit link) come at
6.46 to 6.67 ns and every other domain at 3.0 to 3.8 ns. The link tree
from its clock mux to its registers takes about 4.4 ns, more than the core
clock's whole insertion, because it runs from the receive pads on the west
side to the transmit pads on the east and its receive end is delayed to
match. Feeding the mux's test input from an earlier point of the core tree
cannot close that gap, so the shift hold and port-skew misses stay open.

6 Not checked
=============

No trial was routed in detail, so router violations, antennas and
extracted timing of these changes come from flow runs 20 and 21.
