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

The picture is the routed die of flow run 32 (`runs/32_signoff.rst`), with
the cell density over the macros: the frame-store stack in the north-west
with its 150 um gap and row channels, the line buffers in the south, the
color map in the north-east and the pad ring round the die.
`runs/placed_units.png` shows the placement of runs 26 and 30 (the same
database) coloured by unit.

## Status

The design is **not signed off**. Flow run 32 is the latest `make signoff`.
The hand-off is still release 1.1 (flow run 30), because run 32 misses
setup in operation, which run 30 meets.

Run 32 ran from a clean clone with an empty build folder, on 8 threads.
Synthesis through the routing stage ran at commit 13f59af, which adds the
routing stage's Metal1 keep-out round the macros (beae6da) to run 30's
stages. The ECO and finish stages ran at commit c412252. The sign-off
command, the hand-off and the own checks ran at 8f2034d, which changes only
the pending list and records.

The verdict was **SIGNOFF OPEN**, with no failed check: 24 checks passed,
and routing (the 'tool:' row only), slack, clocks and electrical stayed
open under rows of `signoff/pending`. drc, antenna and LVS pass. `make
signoff` ended with a non-zero status, because the own clock-tree check
failed on skew at slow.

Against run 30, run 32 closes these items:
- the M1.e markers at the frame-store macros' lower edges (the Metal1
  keep-out);
- link port skew in operation: the ECO delays the transmit tap by 8
  buffers after moving the scan lockup latch on it to a buffer of its own;
- the last antenna net: a second local diode pass;
- clock insertion at slow, 3.63 to 3.29 ns (own check): each clock gate
  whose tree gets copies of its first buffer now drives a buffer beside it.

It is worse on setup in operation: -0.20 ns at slow on two clock-gate
enables of the persistence unit (run 30: +0.005 ns). The ECO's second
round added `sg13g2_buf_1` fanout buffers on the enables' net on placement
parasitics and then routed them, which took them to 1.74 ns of slew; the
round had repaired to +0.16 ns before its route. The same buffers are 3 of
the load pins over.

| Check | Run 22 (release 1.0) | Run 30 (release 1.1) | Run 32 | Cause of what stays open |
| --- | --- | --- | --- | --- |
| Setup, func, slow | -1.56 ns | +0.005 ns | -0.20 ns | `sg13g2_buf_1` fanout buffers that the ECO's second round adds and routes last |
| Hold, func, slow / typical / fast | -0.53 / -0.49 / -0.43 ns | +0.17 / +0.10 / +0.05 ns | +0.17 / +0.09 / +0.04 ns | |
| Hold, shift, slow / typical / fast | -2.72 / -1.82 / -1.30 ns | -2.59 / -1.74 / -1.25 ns | -2.62 / -1.77 / -1.27 ns | the link tree reaches its registers about 2 ns after the core tree in test mode (C3) |
| Port skew, func, slow | pass | 0.66 ns | pass | |
| Port skew, shift, slow | 2.32 ns | 2.12 ns | 2.22 ns | as hold in shift |
| Clock tree (own check), slow | 3.99 / 1.37 ns | 3.63 / 1.01 ns | 3.29 / 0.67 ns | spare flops at both ends; without them about 0.63 ns |
| Clock-pin slew, typical | 379 ps | 109 ps | 104 ps | |
| Slew / capacitance / fanout, slow | 93 / 52 / 14 pins | 2 / 3 / 0 pins | 1 / 3 / 0 pins | a frame-store data pin at 0.629 ns; the second round's fanout buffers |
| Routing check | 46 shorts | top_layer only | top_layer only | bond pads on TopMetal2 counted as signals (tool row) |
| Antenna | 1 net | 1 net | 0 | |
| LVS, parasitics | 1 short, pass | pass, pass | pass, pass | |
| DRC | 1 M1.e | 8 M1.e | 0 | |

The own checks in run 32: the clock-tree check failed on skew at slow
(0.668 ns; insertion 3.29 / 2.17 / 1.55 ns and skew 0.67 / 0.47 / 0.36 ns
at slow, typical and fast). The floorplan, decap (81.0%), spares (2.58%),
TM2.bR, signal-layer, minimum-area, scan-shift, BIST and four-state reset
checks passed, and `make handoff` read back 18 views.

One routing item stands as a 'tool:' row, with the project's own check in
its place. The routing check counts the 71 bond-pad ports on TopMetal2 as
signals above Metal5 (retried in run 32, as before), and
`flow/checks/signal_layers.py` finds no signal wire above Metal5. The
limit (signals on Metal1 to Metal5, ports included) cannot hold for a
padded die.

## Releases

Release 1.1 is flow run 30's database and views (stages at f75e401,
f503bd0 and 1c1afa1, sign-off at ce54dbf; `runs/30_signoff.rst`). It meets
setup and hold in operation at every corner, has no short or open and is
LVS clean. Its open items: hold and port skew in shift, link port skew in
operation (0.66 ns), clock insertion 3.63 ns and skew 1.01 ns at slow, 2
slew and 3 load pins, 1 antenna net and 8 M1.e markers.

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

The table gives flow run 32's figures (commit 8f2034d for the sign-off,
stages as in `runs/32_signoff.rst`).

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Cells (planned size) | 40,931, the frozen netlist (locked ceiling 62,000) | 40,931 synthesized, pads and macros included | signoff `size` |
| Die area | at most 8,226,000 um2 | 8,225,424 um2 (2,868 um die, 2,147.04 um core) | signoff `goals` |
| Macros, pads | 9 at 3 taps, 91 | 9, 91 | flow run 32 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | pass | signoff `bench`, `gatesim` |
| Coverage, mutants | 90% / 90%; 85% / 70% | pass | signoff `coverage`, `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Setup, extracted, func / shift | 0 | -0.20 ns / +1.67 ns (slow) | signoff `slack` |
| Hold, extracted, func | 0 | +0.17 / +0.09 / +0.04 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 | -2.62 / -1.77 / -1.27 ns | signoff `slack` |
| Link port registers, func / shift | within 0.5 ns / 0.6 ns of their mean | 0.12 ns / 2.22 ns (slow) | signoff `clocks` |
| Core clock insertion / skew | 3.5 ns / 0.6 ns | 3.29 / 0.67 ns slow, 2.17 / 0.47 ns typical, 1.55 / 0.36 ns fast | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 104 ps | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 / 3 / 0 pins over at slow | signoff `electrical` |
| Power at the workload | estimated 100 to 150 mW | 80.5 mW (typical, activity of run `workload`) | signoff `power` |
| Static IR drop, VDD / VSS | 1.6% (2% at 1.25 times the power) | 0.22% / 0.94% (pictures `runs/ir_vdd.png`, `runs/ir_vss.png` of run 30) | signoff `ir` |
| Decap share of free sites | 60% | 81.0% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.58%, farthest flop 123.9 um | `flow/checks/spares.py` |
| Interface registers at their macros | within 50 um of the pin edge | 938 of 938 | `flow/check_floorplan.py` |
| TM2.bR spacing, signal layers | clean | clean | own checks in `flow/checks/` |
| Minimum metal area | clean | clean | `flow/checks/min_area.py` |
| Router violations | 0 | 0 after the ECO | flow run 32 |
| Routing, antennas | clean | no short, no open, no marker; no antenna net | signoff `routing`, `antenna` |
| DRC, LVS | clean, no waiver | no marker (863 rules); LVS clean | signoff `drc`, `lvs` |
| Scan shift, BIST, four-state reset, final netlist | pass | pass | own scripts |

## Open items and what limits them

- **Setup in operation (run 32, -0.20 ns at slow).** The ECO's second
  round repairs on placement parasitics for the nets it changes and routes
  them last. Its `repair_design` added `sg13g2_buf_1` fanout buffers on the
  enables of two persistence clock gates, which their routes took to
  1.74 ns of slew. A margin of 0.15 ns on the round's setup repair held in
  trial g3 of run 31 (+0.12 ns) but not in run 32. The next step is a
  repair without the smallest buffer, or a third round on the routed
  wires (trial g4 of run 31 runs the latter on run 32's database; not
  ended when this was written).
- **Hold and port skew in shift (C3).** The link tree takes about 3 ns from
  its clock mux, which the core tree feeds at 2 ns in test mode, so the
  link domain comes about 2 ns after the core domain in shift. The misses
  are the SPI input and functional D pins on crossings into the link
  domain. Repairing them in an ECO cost 4.3 ns of functional setup (run
  23). A mux in the core clock's path that delays the core tree in test
  mode would add to the functional insertion.
- **Clock skew (C1, own check).** Skew at slow is 0.67 ns (0.6 allowed),
  with spare flops at both ends: two on a copy of a tree buffer that the
  ECO placed at their group (3.29 ns), and others on a shallow leaf of
  tap 0 (2.62 ns). Without them the spread is about 0.63 ns, between the
  frame-store read registers and the input FIFO's synchronizers.
  Insertion meets its limit at every corner since the clock gates got
  output buffers (3.63 to 3.29 ns at slow).
- **Electrical.** One frame-store data pin of macro 0 at 0.629 ns of slew
  (0.595 allowed) and the second ECO round's fanout buffers at up to
  722 fF (600 allowed).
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
30 and 32 all 18 views were read back. Run 30's views are release 1.1
(manifest commit ce54dbf); run 32's were not released. Release 1.0 was run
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
