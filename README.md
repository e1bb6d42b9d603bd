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

The picture is the routed die of flow run 33 (`runs/33_signoff.rst`), with
the cell density over the macros: the frame-store stack in the north-west
with its 150 um gap and row channels, the line buffers in the south, the
color map in the north-east and the pad ring round the die.
`runs/placed_units.png` shows the placement of runs 26 and 30 (the same
database) coloured by unit.

## Status

The design is **not signed off**. Flow run 33 is the latest `make signoff`,
and its database and views are release 1.2, the hand-off.

Run 33 ran in the clone of run 32, on 8 threads, and reused run 32's
stages through routing (commit 13f59af), whose inputs had not changed.
The ECO's shift, func and second sessions ran at commit 1189633, its third
session at be92111; the commits between them change only the third
session's code. The finish stage ran at be92111. The sign-off command,
the hand-off and the own checks ran at f146dc2, which changes only the
pending list and records.

The verdict was **SIGNOFF OPEN**, with no failed check: 25 checks
passed, and routing (the 'tool:' row only), slack and clocks stayed open
under rows of `signoff/pending`, for scan shift alone (C3). drc (no marker, with the 1,068 markers where bond pads meet their I/O cells inside the black-boxed pad cells not counted by the command), LVS, antenna, IR and power pass.
`make signoff` ended with status 0: every own check passed.

Against run 32, run 33 closes these items:
- setup in operation: +0.165 ns at slow (run 32: -0.20 ns). The ECO's
  repair uses no `sg13g2_buf_1`, and a third round repairs on the second
  round's routed wires;
- slew, load and fanout: no pin over at any corner (run 32: 1 slew and 3
  load pins);
- clock skew at slow (own check): 0.558 ns (run 32: 0.668 ns). The third
  round levels the core clock before its repair: it bypasses the delay
  buffer ahead of the late read gates of frame-store macro 3, and lifts
  late leaves, spare flops' leaves among them, one level up.

| Check | Run 30 (release 1.1) | Run 32 | Run 33 (release 1.2) | Cause of what stays open |
| --- | --- | --- | --- | --- |
| Setup, func, slow | +0.005 ns | -0.20 ns | +0.165 ns | |
| Hold, func, slow / typical / fast | +0.17 / +0.10 / +0.05 ns | +0.17 / +0.09 / +0.04 ns | +0.14 / +0.06 / +0.01 ns | |
| Hold, shift, slow / typical / fast | -2.59 / -1.74 / -1.25 ns | -2.62 / -1.77 / -1.27 ns | -2.59 / -1.75 / -1.26 ns | the link tree reaches its registers about 2 ns after the core tree in test mode (C3) |
| Port skew, func, slow | 0.66 ns | pass | pass (0.12 ns) | |
| Port skew, shift, slow | 2.12 ns | 2.22 ns | 2.22 ns | as hold in shift |
| Clock tree (own check), slow: insertion / skew | 3.63 / 1.01 ns | 3.29 / 0.67 ns | 3.18 / 0.56 ns | |
| Clock-pin slew, typical | 109 ps | 104 ps | 98 ps | |
| Slew / capacitance / fanout, slow | 2 / 3 / 0 pins | 1 / 3 / 0 pins | 0 / 0 / 0 pins | |
| Routing check | top_layer only | top_layer only | top_layer only | bond pads on TopMetal2 counted as signals (tool row) |
| Antenna | 1 net | 0 | 0 | |
| LVS, parasitics | pass, pass | pass, pass | pass, pass | |
| DRC | 8 M1.e | 0 | 0 | |

The own checks in run 33: the clock-tree check passed (insertion 3.18 / 2.12 / 1.51 ns and skew 0.558 / 0.422 / 0.323 ns at slow, typical and fast), and so did the floorplan, decap (81.0%), spares (2.58%), TM2.bR, signal-layer, minimum-area, scan-shift, BIST and four-state reset checks; `make handoff` read back 18 views.

One routing item stands as a 'tool:' row, with the project's own check in
its place. The routing check counts the 71 bond-pad ports on TopMetal2 as
signals above Metal5 (retried in run 33, as before), and
`flow/checks/signal_layers.py` finds no signal wire above Metal5. The
limit (signals on Metal1 to Metal5, ports included) cannot hold for a
padded die.

## Releases

Release 1.2 is flow run 33's database and views (stages as above;
`runs/33_signoff.rst`), from `make handoff` in the same run (manifest
commit f146dc2). It meets setup and hold in operation at every corner,
has no slew, load or fanout pin over, no antenna net, no DRC marker, no short or open, LVS clean, and
its core clock meets the insertion and skew targets at every corner. Its
open items are hold and port skew in scan shift (C3) and the 'tool:' row.

Release 1.1 was flow run 30's database and views (stages at f75e401,
f503bd0 and 1c1afa1, sign-off at ce54dbf; `runs/30_signoff.rst`). Its open
items: hold and port skew in shift, link port skew in operation (0.66 ns),
clock insertion 3.63 ns and skew 1.01 ns at slow, 2 slew and 3 load pins,
1 antenna net and 8 M1.e markers.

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

The table gives flow run 33's figures (commit f146dc2 for the sign-off,
stages as in `runs/33_signoff.rst`).

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Cells (planned size) | 40,931, the frozen netlist (locked ceiling 62,000) | 40,931 synthesized, pads and macros included | signoff `size` |
| Die area | at most 8,226,000 um2 | 8,225,424 um2 (2,868 um die, 2,147.04 um core) | signoff `goals` |
| Macros, pads | 9 at 3 taps, 91 | 9, 91 | flow run 33 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | pass | signoff `bench`, `gatesim` |
| Coverage, mutants | 90% / 90%; 85% / 70% | pass | signoff `coverage`, `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Setup, extracted, func / shift | 0 | +0.165 ns / +1.67 ns (slow) | signoff `slack` |
| Hold, extracted, func | 0 | +0.14 / +0.06 / +0.01 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 | -2.59 / -1.75 / -1.26 ns | signoff `slack` |
| Link port registers, func / shift | within 0.5 ns / 0.6 ns of their mean | 0.12 ns / 2.22 ns (slow) | signoff `clocks` |
| Core clock insertion / skew | 3.5 ns / 0.6 ns | 3.18 / 0.56 ns slow, 2.12 / 0.42 ns typical, 1.51 / 0.32 ns fast | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 98 ps | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner | signoff `electrical` |
| Power at the workload | estimated 100 to 150 mW | 80.4 mW (typical, activity of run `workload`) | signoff `power` |
| Static IR drop, VDD / VSS | 1.6% (2% at 1.25 times the power) | 0.21% / 0.95% (pictures `runs/ir_vdd.png`, `runs/ir_vss.png` of run 30) | signoff `ir` |
| Decap share of free sites | 60% | 81.0% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.58%, farthest flop 123.9 um | `flow/checks/spares.py` |
| Interface registers at their macros | within 50 um of the pin edge | 938 of 938 | `flow/check_floorplan.py` |
| TM2.bR spacing, signal layers | clean | clean | own checks in `flow/checks/` |
| Minimum metal area | clean | clean | `flow/checks/min_area.py` |
| Router violations | 0 | 0 after the ECO | flow run 33 |
| Routing, antennas | clean | no short, no open, no marker; no antenna net | signoff `routing`, `antenna` |
| DRC, LVS | clean, no waiver | DRCpass, pass | signoff `drc`, `lvs` |
| Scan shift, BIST, four-state reset, final netlist | pass | pass | own scripts |

## Open items and what limits them

- **Hold and port skew in shift (C3).** The link tree takes about 3 ns from
  its clock mux, which the core tree feeds at 2 ns in test mode, so the
  link domain comes about 2 ns after the core domain in shift. The misses
  are the SPI input and functional D pins on crossings into the link
  domain. Repairing them in an ECO cost 4.3 ns of functional setup (run
  23). Feeding the mux from the core clock pad instead of a tap would take
  about 1.5 ns off (an estimate from run 32's clock paths: 0.17 ns at the
  pad's core pin, 1.7 to 2.0 ns at the taps), which is not enough while
  the link tree itself is longer than the core tree; a mux in the core clock's path that delays
  the core tree in test mode would add to the functional insertion. The
  fix needs a new link tree in test mode from the tree stage on.
- **Hold in operation at fast, +0.010 ns.** Met, with little margin, on a
  persistence pipeline register pair.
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
and `manifest.txt` with each file's size and sha256 and the commit. In runs
30, 32 and 33 all 18 views were read back. Run 33's views are release 1.2
(manifest commit f146dc2), run 30's were release 1.1 (manifest commit
ce54dbf); run 32's were not released. Release 1.0 was run
22's views. The integration notes are in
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
