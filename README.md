# Dibber-CFP

Dibber-CFP is a color-flow post-processor for a cart-based ultrasound system,
built as one flat, padded die in IHP SG13G2. It takes color-flow estimates
(velocity phase, log power and B-mode) from the beamformer FPGA on a 100 MHz
source-synchronous link, filters them over a 3-line by 5-sample kernel of
power-weighted phasors, blends them with the previous frame (persistence with
peak hold), thresholds them against B-mode, maps them to RGB and returns the
overlay on a second 100 MHz link. The core runs at 103 MHz. An SPI port holds
the registers, the color map and the memory BIST.

![Placed layout](runs/placed.png)

The picture is the placed design of flow run 18 (`runs/18_signoff.rst`): the
frame-store stack in the north-west with its 150 um gap and 150 um row
channels, the line buffers in the south, the color map in the north-east and
the pad ring round the die. The routed picture is `runs/routed.png`.

## Status

The design is **not signed off**: no run of `signoff run signoff/cfp_chip.toml`
has given SIGNOFF PASS. The RTL is frozen at commit a185cc9 (one BIST
capture clock gate per macro), the last change under `rtl/`; from that
commit on, CI also runs the coverage check.

The whole flow ran to a routed, filled and sealed GDS (flow runs 17 and 18,
`runs/17_route.rst` and `runs/18_signoff.rst`), and `make signoff` ran the
sign-off command in both modes at the slow, typical and fast corners and the
project's own checks on it. The command's verdict was SIGNOFF OPEN: 20
checks passed, and grid, routing, antenna, ir, drc, lvs, slack, clocks and
electrical stayed open, each on a row of the pending list. `make signoff`
itself ended in failure, because the own clock-tree check failed. Every
miss is listed in `signoff/pending` with its figure and cause.

Against run 16, with the changes listed in `runs/17_route.rst`, the
global-route overflow after the trees fell from 1,615 to 338, the detailed
router's violations from 506 to 146 (287 after the antenna repair's second
route), setup after extraction from -2.17 ns (112 endpoints) to -1.35 ns
(14), functional hold from -1.24 ns to -0.28 ns, antenna nets from 23 to 2,
clock-pin slew from 2,083 ps to 561 ps, the TV2.b markers of the supply-pad
links from 520 to 0, the fill-density windows under 25% from 30 to 1 and
the LVS shorts from 4 to 1.

The layout figures below come from flow runs 17 and 18, whose stages ran at
commits 9220b56 (placement and trees) and 7c28a49 (routing), and from the
`make signoff` run at commit e40734d, whose figures are recorded in
`runs/signoff.csv`. Later commits change stages that these runs did not
use: the spare cells' supply connection (`flow/cts.tcl`, commit 5630fc3)
and the ECO stage (`flow/eco.tcl`, `make eco`), so the next `make signoff`
rebuilds from the clock-tree stage. Figures marked as estimates rest on
placement or global-route parasitics.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cells (planned size) | about 31,000 (locked bar 62,000) | 40,931 cells in the synthesized netlist, pads and macros included (1.32 times 31,000) | signoff `size` |
| Macros | 9 at 3 taps (2 + 6 + 1) | 9 | flow run 18 |
| Pads | 91 | 91 | flow run 18 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | 9 of 9 on the RTL; gate-level runs pass on the synthesized and final netlists | signoff `bench`, `gatesim` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.8% | signoff `coverage` |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 16 | signoff `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Core utilization at floorplan | 52% | 51.5% (2,147.04 um core, 2,868 um die) | flow run 18 |
| Setup, slow corner, extracted | 0 | -1.35 ns in func (14 endpoints, persistence index into velocity difference); shift passes | signoff `slack` |
| Hold, extracted | 0 | func -0.19 / -0.26 / -0.28 ns (slow / typical / fast, frame-store write data); shift -2.22 / -1.55 / -1.23 ns (81 to 97 endpoints, functional D pins of scan flops and the SPI input) | signoff `slack` |
| Link port registers, func | within 300 ps of their mean | pass at every corner; shift misses by up to 2.26 ns | signoff `clocks` |
| Core clock insertion / skew, slow | 3.5 ns / 0.6 ns | 5.26 ns / 3.01 ns (latest: frame-store read registers placed across their macro; earliest: a spare flop) | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 561 ps at the persistence write-data registers (32 of 4,610 pins over) | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | slow corner: 120 slew (test_mode pad 2.69 ns), 40 capacitance (frame-store read registers up to 462 fF) and 14 fanout pins over (gated and read-clock roots driving 16) | signoff `electrical` |
| Power at the peak workload | estimated 100 to 150 mW | 78.9 mW (typical corner, activity of run `workload`) | signoff `power` |
| IR drop | 1.6% | not measured: 1,296 spare cells have no supply net | signoff `ir` |
| Decap share of free sites | 60% | 80.9% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.56%, farthest flop 124.0 um | `flow/checks/spares.py` |
| TM2.bR spacing | 5 um | 0 markers | `flow/checks/tm2_spacing.py` |
| Fill density, die | Activ 35 to 55%, GatPoly at least 15%, metals 25 to 75% a window | Activ 39.5%, GatPoly 20.2%, Metal1 to Metal5 44.8 / 39.4 / 46.8 / 47.8 / 44.3% over the die (finish stage) | flow run 18 |
| Detailed-route violations | 0 | 287 (274 shorts, 13 spacing), on Metal4 above the lowest frame-store row | flow run 18 |
| Routing, antennas | clean | 63 shorts; Metal4 and Metal5 short and spacing markers at the frame-store row; 71 signal ports on TopMetal2 (bond pads); 19,196 minimum-area markers of the router's checker; 2 antenna nets | signoff `routing`, `antenna` |
| Signal layers | Metal1 to Metal5 | 0 routing segments above Metal5 (49,519 nets) | `flow/checks/signal_layers.py` |
| Minimum metal area, GDS | M1.d, Mn.d | 0 polygons under the minimum on Metal1 to Metal5 | `flow/checks/min_area.py` |
| DRC, LVS | clean | DRC: 2 M1.e markers at the middle frame-store row's lower edge, 1 M5.b at the routing shorts, 1 Metal2 fill window under 25%; TV2.b gone; LVS: 1 short (VDD, VSS and a BIST net) | signoff `drc`, `lvs` |
| Supply connection | every supply pin on its net | 2,592 spare-cell supply pins on no net | signoff `grid` |
| Scan shift, final netlist | pass | pass: 4 chains of 1,080 flops, 2,052 bits, functional inputs random through shift | `flow/checks/scan_shift.py` |
| BIST, final netlist | pass | pass: every macro | `flow/checks/bist_netlist.py` |
| Four-state reset run | no unknown control output | pass | `tests/reset_four_state.py` |

### Open items

- Shorts at the lowest frame-store row. The router leaves 274 shorts on
  Metal4, most within 15 um below the top edge of the lowest row, where
  read registers of the lowest row's macros, placed in the channel above
  the row, reach the macros' pins on their lower edge across them, and meet
  the macros' Metal4 supply columns. Moving those registers below the row
  in a trial on the placed database lowered the global-route overflow from
  167 to 122 but left the number of nets with Metal4 over the row as it was
  (`runs/18_signoff.rst`). The antenna repair's second route doubled the
  count (146 before it).
- Spare-cell supplies. global_connect skips cells marked dont_touch, so the
  spare cells' 2,592 supply pins stayed on no net (`grid`) and the IR drop
  could not be computed (`ir`). Commit 5630fc3 connects them before the
  mark and makes the stage fail if one stays off; it is not yet in a run.
- Timing after extraction. Setup misses by 1.35 ns on 14 persistence
  endpoints; functional hold by up to 0.28 ns at the frame-store write data.
  In shift, hold misses by up to 2.22 ns on functional D inputs of scan
  flops and on the SPI input, which shift does not capture but whose
  Liberty checks hold in every mode, and the receive registers sit up to
  2.26 ns from the mean of the port registers.
- Electrical. The test_mode pad's core pin (2.69 ns of slew), long
  frame-store read nets (up to 462 fF) and 14 clock roots that drive 16
  buffers. The ECO stage (`make eco`) splits those clock nets and repairs
  test_mode with its case lifted; in a trial on run 18 it did so and took
  the router's violations from 287 to 139, but raised antenna nets from 2 to
  18, so it is not part of `make signoff` yet.
- The sign-off routing check counts the 71 signal ports, which are the bond
  pads on TopMetal2, as signals above Metal5, and marks 19,196 stacked-via
  pads as under the minimum area; both stand as 'tool:' rows in
  `signoff/pending`, with `flow/checks/signal_layers.py` and
  `flow/checks/min_area.py` in their place.
- The units are not fenced into the regions of the plan.
- `signoff/pending` also notes that the locked size limit is twice the
  specification's planned cell count.
- Surviving mutants and the other verification gaps are listed in
  `doc/verification.rst`.

The project's own checks stand in for the targets that the sign-off command
does not measure: clock insertion, skew and clock-pin slew by corner
(`flow/checks/clock_tree.py`), decap share, spare coverage, TM2.bR spacing,
signal layers, minimum metal area on the GDS, the scan shift flush, BIST on
the final netlist, the four-state reset run (`tests/reset_four_state.py`)
and the floorplan and scan targets (`flow/check_floorplan.py`). Each was
seen to fail once on a bad input.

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
| `runs/` | run table, run records, layout picture and report excerpts |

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
make signoff          # every stage to GDS, then the sign-off command and own checks
make eco              # the ECO on the routed database and a finish from it (not in make signoff)
make handoff          # hand-off views from the final database into build/handoff, read back
make image_routed     # routed layout picture
bash .ci/run          # the landing checks
signoff run signoff/cfp_chip.toml --only lock,design,bench   # the test command
```

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes.
