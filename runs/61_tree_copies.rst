==========================================================================
Run 61: clock gate copies at the tree stage, and sign-off's logic checks
==========================================================================

1 What ran
==========

Run 61 is a set of trials on a host that reports an Intel Xeon processor
with 15 cores. It is not a ``make signoff``; its figures are estimates on
placement parasitics, at the tree stage, and no routed result of the
change is recorded here.

- ``make signoff`` at 545e9fe in a fresh clone, 8 threads on cores 0 to 7,
  stopped by hand in its routing stage. Its results through the tree stage
  equal run 59's record (``1_2_yosys.v`` bc3a6257..., ``3_place.odb``
  8efe0948..., ``4_cts.odb`` 99c357af...).
- The tree stage of 8b74726 (``flow/cts.tcl`` with the gate copies) alone,
  on that run's ``3_place.odb``, on one thread. Its ``4_cts.odb``
  (d6e61a27...) equals the one that run 62 later made at 360693a on 8
  threads.
- ``flow/trials/tree_spread.tcl`` on both tree-stage results.
- ``signoff run signoff/cfp_chip.toml -j 6`` (every check) in a copy of
  the project whose ``files.odb`` was first the placed database and then
  the tree stage's database with the copies, to try sign-off's logic
  checks on them (``rtl``, ``equiv``, ``gatesim``, ``crossings``,
  ``structure``, ``bench``, ``mutants``, ``coverage``). The checks that
  need a routed layout or a GDS stopped with errors there, as they must.

2 Cause and change
==================

In run 60 the late end of the core clock, after the third round's closure
round, was seven persistence power registers on the s15 clock gate, about
400 um from the buffers of that gate's tree; a copy of a tree buffer at
those registers moved the long wire onto its own input. The registers of
one gate lie far apart, since each pipeline stage of the persistence
unit, the filter and the step control feeds logic on both sides of the
macro rows. On the placed database (``flow/cts.tcl``'s gate move puts each
gate at the centre of its registers), the farthest register of a gate lay
up to 1,254 um (Manhattan) from that centre:

.. code-block:: text

   gate                                   registers  farthest from centre
   u_step_control/u_step_gate                    94  1,254 um
   u_persist/u_s12_gate                         130  1,128 um
   u_persist/u_s15_gate                          58    713 um
   u_persist/u_s13_gate                         111    671 um
   u_persist/u_write_gate                        77    648 um

8b74726 splits such a gate's registers in halves along the wider side of
their spread until each group lies within 300 um of its centre (the tree
builder's buffer distance) or a half would hold fewer than 4 registers,
and gives each group after the first a copy of the gate with the same
inputs, placed at the group's centre. The tree builder then builds a tree
below each copy, and the copies hang on the gate nets of their quadrants,
which leave the H-tree one level above the taps. 27 gates were split, into
80 copies.

3 Results at the tree stage
===========================

``flow/trials/tree_spread.tcl`` at slow, with sign-off's 5% derates, on
placement parasitics; core clock sinks as the ECO counts them (spare flops
aside):

.. code-block:: text

                                  545e9fe (no copies)    8b74726 (copies)
   earliest / latest sink         2.971 / 3.511 ns       2.873 / 3.396 ns
   spread                         0.540 ns               0.523 ns
   1% / 50% / 99%                 3.067 / 3.213 / 3.391  2.966 / 3.091 / 3.312 ns
   5% to 95%                      0.259 ns               0.206 ns
   sinks > 0.35 ns after first    524                    140
   sinks > 0.45 ns after first    29                     38
   sinks > 0.50 ns after first    19                     17
   latest sinks                   s12 index and held     power averager's s7 and
                                  velocity, power        s8 registers, persistence
                                  averager's power,      write data
                                  persist_power

The tree stage's own figures (its log): the gated flops of the four taps
at 3.013 / 3.195 / 2.902 / 2.860 ns before and 2.930 / 3.083 / 2.871 /
2.825 ns after, with 14 delay buffers on the gated branches before and
11 after; its repair found 18 slew, 4 fanout and 2 capacitance violations
with the copies (7, 0 and 2 before), and inserted 733 hold buffers
(730 before).

So the copies take the body of the arrivals in by a fifth and the far
registers of the persistence gates off the late end; the extremes, a
single reset-release register at the early end and the power averager's
copies at the late end, move by about the same amount, so that the
spread falls by 0.017 ns only at this stage. The ECO's levelling works
on the extremes; whether the third round then meets its 0.5 ns target
routed is known only from a routed run (run 62).

4 Sign-off's logic checks on the placed and tree databases
==========================================================

Both full runs of the sign-off command passed every logic check:

.. code-block:: text

                 placed database (545e9fe)        tree stage with copies (8b74726)
   rtl           7 of 7, 582 s                    7 of 7, 656 s
                 4003 of 4318 registers proved, 0 differences in 64 random runs
   equiv         6 of 6                           6 of 6 (4327 of 4327 registers)
   gatesim       22 of 22                         22 of 22
   crossings     15 of 15                         15 of 15
   structure     7 of 7                           7 of 7
   bench, coverage, mutants: pass in both

The clock gate copies are taken as the same enables by ``rtl`` and
``equiv``.

Run 59's full sign-off failed ``rtl`` (668 of 4276 registers' next
states different, 35 RTL registers without a partner, in the output
FIFO's read side and the transmit link) where the same check alone
passed. Two causes were examined here:

- An RTL from before the two mends of those blocks: the RTL at 359285a,
  read as the check reads it (``read_slang`` with the check's script),
  gives 4,372 flip-flop bits, and the current RTL 4,381. The difference
  is 9, not 42, so that a read of the older RTL does not explain the
  check's count.
- The load of a full run: a full run with six jobs passed ``rtl`` on the
  placed database and on the tree stage's database, so that the
  concurrency of a full run alone does not make it fail.

The check's input folders hold each front end's script
(``read_slang-written``, ``read_verilog-written``); ``read_verilog``
stops on the RTL's package imports, and ``read_slang`` reads it. Run 59's
output folder, with the failing check's scripts and logs, no longer
exists, and its final netlist is not at hand, so that the cause of that
failure is not found. The row stays in ``signoff/pending`` without the
'tool:' mark, as a miss whose cause is not known, until a full run on a
final netlist passes or shows it again.

5 Open
======

- The routed effect of the gate copies on the third round's spread, and
  every later figure: run 62.
- The cause of run 59's ``rtl`` failure (section 4).
