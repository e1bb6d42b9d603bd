# Dibber-CFP

Dibber-CFP is a color-flow post-processor for a cart-based ultrasound system,
built as one flat, padded die in IHP SG13G2. It takes color-flow estimates
(velocity phase, log power and B-mode) from the beamformer FPGA on a 100 MHz
source-synchronous link, filters them over a 3-line by 5-sample kernel of
power-weighted phasors, blends them with the previous frame (persistence with
peak hold), thresholds them against B-mode, maps them to RGB and returns the
overlay on a second 100 MHz link. The core runs at 103 MHz. An SPI port holds
the registers, the color map and the memory BIST.

![Routed layout](runs/routed.png)

The picture is the routed die of flow run 30 (`runs/30_signoff.rst`), with
the cell density over the macros: the frame-store stack in the north-west
with its 150 um gap and row channels, the line buffers in the south, the
color map in the north-east and the pad ring round the die.
`runs/placed_units.png` shows the placement of runs 26 and 30 (the same
database) coloured by unit.

## Status

The design is **not signed off**. Flow run 30 is the latest `make signoff`
and its database is release 1.1, the hand-off, which replaces release 1.0
(flow run 22).

Run 30 ran from a clean clone with an empty build folder, on 8 threads.
Synthesis through the routing stage ran at commit f75e401. The routing
stage's database came out identical to run 26's. The ECO stage ran at
commit f503bd0, and the finish stage at 1c1afa1. The sign-off command, the
hand-off and the own checks ran at ce54dbf, which changes only the pending
list. Of the later commits, beae6da changes the routing stage (Metal1
closed round the macros, for the M1.e markers); the others hold records
and documents.

The verdict was **SIGNOFF OPEN**, for the first time: 22 checks passed,
and routing, antenna, drc, slack, clocks and electrical stayed open under
rows of `signoff/pending`. No check failed. `make signoff` ended with a
non-zero status, because the own clock-tree check failed.

Against run 26, run 30 closes these items:
- setup and hold in operation, at every corner (setup +0.005 ns at slow);
- clock-pin slew (109 ps at typical; 290 ps in run 26);
- the routing opens, the LVS opens and the partial parasitics;
- the router checker's Metal2 spacing and minimum-area markers, which came
  from saving final.odb after extraction, and with them the last
  minimum-area 'tool:' row;
- slew and load pins from 51 and 24 to 2 and 3 at slow.

It is worse on two figures. The link port skew in operation is 0.66 ns
(0.5 allowed; a pass in run 26), and clock insertion at slow is 3.63 ns
(3.5 allowed; 3.17 ns in run 26).

| Check | Run 22 (release 1.0) | Run 26 | Run 30 (release 1.1) | Cause of what stays open |
| --- | --- | --- | --- | --- |
| Setup, func, slow | -1.56 ns | -0.34 ns | +0.005 ns | |
| Hold, func, slow / typical / fast | -0.53 / -0.49 / -0.43 ns | -0.13 / -0.08 / -0.05 ns | +0.17 / +0.10 / +0.05 ns | |
| Hold, shift, slow / typical / fast | -2.72 / -1.82 / -1.30 ns | -1.96 / -1.29 / -0.92 ns | -2.59 / -1.74 / -1.25 ns | the link tree reaches its registers about 2 ns after the core tree in test mode (C3) |
| Port skew, func, slow | pass | pass | 0.66 ns | the receive end arrives 0.79 ns after the transmit end with routed wires |
| Port skew, shift, slow | 2.32 ns | 1.74 ns | 2.12 ns | as hold in shift |
| Clock tree (own check), slow | 3.99 / 1.37 ns | 3.17 / 1.13 ns | 3.63 / 1.01 ns | self-test read registers behind a read gate whose parent net carries the ECO's copies of a clock leaf; spare flops at the early end |
| Clock-pin slew, typical | 379 ps | 290 ps | 109 ps | |
| Slew / capacitance / fanout, slow | 93 / 52 / 14 pins | 51 / 24 / 0 pins | 2 / 3 / 0 pins | cells with no larger size: a nand3_1, a delay cell and two write-data registers |
| Routing check | 46 shorts | 17 opens, 7 Metal2 spacing | top_layer only | bond pads on TopMetal2 counted as signals (tool row) |
| Antenna | 1 net | 4 nets | 1 net | left after the ECO's diode pass |
| LVS, parasitics | 1 short, pass | 17 opens, 17 partial | pass, pass | |
| DRC | 1 M1.e | 3 M1.e, 27 via stubs | 8 M1.e | Metal1 signal wires 0.20 um below macros 2 and 3 (0.22 um needed) |

The own checks in run 30: the clock-tree check failed at slow and typical.
The floorplan, decap (81.0%), spares (2.59%), TM2.bR, signal-layer,
minimum-area, scan-shift, BIST and four-state reset checks passed, and
`make handoff` read back 18 views.

One routing item stands as a 'tool:' row, with the project's own check in
its place. The routing check counts the 71 bond-pad ports on TopMetal2 as
signals above Metal5, and `flow/checks/signal_layers.py` finds no signal
wire above Metal5. The limit (signals on Metal1 to Metal5, ports included)
cannot hold for a padded die. The minimum-area row that stood beside it
was the project's own fault and is gone.

## Release 1.0

Release 1.0 went out from flow run 22's database, although it was not
signed off. Its stages ran at commit 05d61bc, and its sign-off at commit
ba90d6c. Its open items are listed in `runs/22_release.rst`:
- setup -1.56 ns;
- hold -0.53 ns in operation and -2.72 ns in shift;
- clock skew 1.37 ns;
- 46 routing shorts and 1 LVS short;
- 1 antenna net;
- 1 M1.e marker;
- slew, capacitance and fanout pins over their limits.

## Targets

The table gives flow run 30's figures (commit ce54dbf for the sign-off,
stages as in `runs/30_signoff.rst`).

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Cells (planned size) | 40,931, the frozen netlist (locked ceiling 62,000) | 40,931 synthesized, pads and macros included | signoff `size` |
| Die area | at most 8,226,000 um2 | 8,225,424 um2 (2,868 um die, 2,147.04 um core) | signoff `goals` |
| Macros, pads | 9 at 3 taps, 91 | 9, 91 | flow run 30 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | pass | signoff `bench`, `gatesim` |
| Coverage, mutants | 90% / 90%; 85% / 70% | pass | signoff `coverage`, `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Setup, extracted, func / shift | 0 | +0.005 ns / +2.21 ns (slow) | signoff `slack` |
| Hold, extracted, func | 0 | +0.17 / +0.10 / +0.05 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 | -2.59 / -1.74 / -1.25 ns | signoff `slack` |
| Link port registers, func / shift | within 0.5 ns / 0.6 ns of their mean | 0.66 ns / 2.12 ns (slow) | signoff `clocks` |
| Core clock insertion / skew | 3.5 ns / 0.6 ns | 3.63 / 1.01 ns slow, 2.35 / 0.65 ns typical, 1.61 / 0.43 ns fast | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 109 ps | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 / 3 / 0 pins over at slow | signoff `electrical` |
| Power at the workload | estimated 100 to 150 mW | 80.3 mW (typical, activity of run `workload`) | signoff `power` |
| Static IR drop, VDD / VSS | 1.6% (2% at 1.25 times the power) | 0.21% / 0.90% (`runs/ir_vdd.png`, `runs/ir_vss.png`) | signoff `ir` |
| Decap share of free sites | 60% | 81.0% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.59%, farthest flop 123.9 um | `flow/checks/spares.py` |
| Interface registers at their macros | within 50 um of the pin edge | 938 of 938 | `flow/check_floorplan.py` |
| TM2.bR spacing, signal layers | clean | clean | own checks in `flow/checks/` |
| Minimum metal area | clean | clean | `flow/checks/min_area.py` |
| Router violations | 0 | 0 after the ECO (484 after the routing stage) | flow run 30 |
| Routing, antennas | clean | no short, no open, no marker; 1 antenna net | signoff `routing`, `antenna` |
| DRC, LVS | clean, no waiver | 8 M1.e markers; LVS clean | signoff `drc`, `lvs` |
| Scan shift, BIST, four-state reset, final netlist | pass | pass | own scripts |

## Open items and what limits them

- **Hold and port skew in shift (C3).** The link tree takes about 3 ns from
  its clock mux, which the core tree feeds at 2 ns in test mode, so the
  link domain comes about 2 ns after the core domain in shift. The misses
  are the SPI input and functional D pins on crossings into the link
  domain. Repairing them in an ECO cost 4.3 ns of functional setup (run
  23). A mux in the core clock's path that delays the core tree in test
  mode would add to the functional insertion, which is already at its
  limit.
- **Link port skew in operation.** The tree stage balances the receive end
  against the transmit end at placement. With routed wires the receive end
  arrives 0.79 ns later at slow. Rerouting the trunk on the routing stage's
  guides did not change this (0.66 ns). Delaying the transmit tap in the
  ECO closed the gap, but the same tap clocks a scan lockup latch whose
  path into an SPI flop then missed setup by 0.69 ns (run 29, t2).
- **Clock tree (C1).** Insertion at slow went from 3.45 ns (run 28) to
  3.63 ns. The ECO's copies of a clock leaf, which close clock-pin slew,
  lengthen the net that also feeds a self-test read gate. ECO variants
  that take out that gate's delay buffer and hang far sink groups under
  buffers of their own reached 3.51 ns and 0.89 ns of skew, with more
  electrical and antenna misses (run 29, t3 and t4), and are not adopted.
  Skew is set at the early end by spare flops and input FIFO flops at
  2.62 ns.
- **DRC M1.e.** Metal1 signal wires run 0.20 um below the 0.60 um edge
  rails of frame-store macros 2 and 3, where 0.22 um is needed, because
  the router holds the macros' Metal1 obstruction to the minimum spacing.
  A Metal1 keep-out of 0.1 um round the macros cleared every marker on a
  copy of run 28's ECO database and in a routing-stage trial on run 30's
  tree database, whose violations stayed as in run 30 (run 29, section 6).
  The routing stage carries it since commit beae6da, the only stage change
  after run 30. No `make signoff` has run it yet.
- **Electrical and antenna.** The pins left over their limits sit on cells
  with no larger size. One antenna net (ratio 326 on Metal2) is left after
  the ECO's diode pass.
- **Routing stage.** Its diode pass still takes the router's violations
  from 251 to 484. The ECO's routes end at 0.
- **Verification gaps.** Surviving mutants and the other gaps are listed
  in `doc/verification.rst`. The review findings and their runs are in
  `doc/design_review.rst`.

## Hand-off

`make handoff`, run by `make signoff`, writes into `build/handoff/` from the
final database and reads every view back: `cfp_chip.gds` (seal ring, metal
fill, Activ and GatPoly fill), `cfp_chip.v` and `cfp_chip_pg.v` (netlists
without and with supply pins), `pad_order.txt` (checked against the
database and `flow/pad_order.txt`), `cfp_chip.lef`, `cfp_chip_<corner>.lib`
and `cfp_chip_<corner>.spef` for slow, typical and fast, `func.sdc` and
`shift.sdc`, `scan_chains.txt`, `spare_cells.txt`, `port_timing_<corner>.txt`
and `manifest.txt` with each file's size and sha256 and the commit. In run
30 all 18 views were read back, and they are release 1.1 (manifest commit
ce54dbf). Release 1.0 was run 22's views. The integration notes are in
`doc/integration.rst`.

The project's own checks stand in for the targets that the sign-off command
does not measure: clock insertion, skew and clock-pin slew by corner
(`flow/checks/clock_tree.py`), decap share, spare coverage, TM2.bR spacing,
signal layers, minimum metal area on the GDS, the scan shift flush, BIST on
the final netlist, the four-state reset run (`tests/reset_four_state.py`),
the floorplan, interface-band and scan targets (`flow/check_floorplan.py`)
and the hand-off read-back (`flow/handoff_readback.py`). Each was seen to
fail once on a bad input.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file; `cfp_chip` is the top |
| `tb/` | top-level testbench, four-state reset bench, scan and BIST netlist benches, unit benches |
| `model/` | bit-accurate reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected streams (generated by `model/gen_cases.py`), and the bad and good cases of the signal-layer and minimum-area checks and of the hand-off read-back |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's merged set |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, microarchitecture, constraints, verification, review, integration |
| `runs/` | run table, run records, layout and IR pictures, report excerpts, `signoff.csv` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
version 1.6d), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Use

```
make synth            # ORFS synthesis into build/flow
make place            # floorplan, pads, macros, grid, placement
make ci               # the flow through global placement, with its checks
make signoff          # every stage to GDS (routing, ECO, finish), then the
sign-off command and own checks
make eco              # the ECO stage alone, on the routed database
make handoff          # hand-off views from the final database into build/handoff, read back
make image            # placed layout picture (cell density)
make image_units      # placed layout picture coloured by unit
make image_routed     # routed layout picture
bash .ci/run          # the landing checks
signoff run signoff/cfp_chip.toml --only lock,design,bench   # the test command
```

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes.
