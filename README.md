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

The picture is the placed design of flow run 16 (`runs/16_route.rst`): the
frame-store stack in the north-west with its 150 um gap, the line buffers in
the south, the color map in the north-east and the pad ring round the die.

## Status

The design is **not signed off**: no run of `signoff run signoff/cfp_chip.toml`
has given SIGNOFF PASS. The RTL is frozen at commit a185cc9 (one BIST
capture clock gate per macro), the last change under `rtl/`; from that
commit on, CI also runs the coverage check.

The whole flow ran to a routed, filled and sealed GDS (flow run 16,
`runs/16_route.rst`), and `make signoff` ran the sign-off command in both
modes at the slow, typical and fast corners and the project's own checks on
it. The command's verdict was SIGNOFF FAIL: 20 checks passed, and grid,
routing, antenna, ir, drc, lvs, slack, clocks and electrical failed. The
routed layout is not clean: 479 of the detailed router's 506
violations are shorts of nets that the global router left across the
frame-store macros. Every miss is listed in `signoff/pending` with its
figure and cause. Within that run the own-check target stopped at the
failing clock check, so the decap, spare, TM2.bR, scan-shift and BIST
scripts were run separately with the same commands on the same database;
the target now runs every script before it fails. The routed picture is
`runs/routed.png`.

Targets against measured results follow. The layout figures come from flow run 16 at
commit 6df0ee8 and its `make signoff` run, whose figures are recorded in
`runs/signoff.csv`. Figures marked as estimates rest on placement or
global-route parasitics.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Cells (planned size) | about 31,000 (locked bar 62,000) | 40,931 cells in the synthesized netlist, pads and macros included (1.32 times 31,000) | signoff `size` |
| Macros | 9 at 3 taps (2 + 6 + 1) | 9 | flow run 16 |
| Pads | 91 | 91 | flow run 16 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | 9 of 9 on the RTL; gate-level runs pass on the synthesized and final netlists | signoff `bench`, `gatesim` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.8% | signoff `coverage` |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 16 | signoff `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `structure`, `crossings` |
| Core utilization at floorplan | 52% | 51.5% (2,147.04 um core, 2,868 um die) | flow run 16 |
| Setup, slow corner, extracted | 0 | -2.17 ns in func (112 endpoints), shift passes | signoff `slack` |
| Hold, extracted | 0 | -1.24 ns func, -2.19 ns shift (slow); -1.06 / -1.08 ns (fast) | signoff `slack` |
| Link port registers, func | within 300 ps of their mean | pass at every corner | signoff `clocks` |
| Core clock insertion / skew, slow | 3.5 ns / 0.6 ns | 4.28 ns / 2.17 ns (spare flops on the root net included) | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 2,083 ps at the spare flops (116 pins over) | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | 160 slew, 69 capacitance and 14 fanout pins over (slow) | signoff `electrical` |
| Power at the peak workload | estimated 100 to 150 mW | 80.2 mW (typical corner, activity of run `workload`) | signoff `power` |
| IR drop | 1.6% | not measured: 1,296 spare cells have no supply net | signoff `ir` |
| Decap share of free sites | 60% | 80.9% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.57%, farthest flop 123.1 um | `flow/checks/spares.py` |
| TM2.bR spacing | 5 um | 0 markers | `flow/checks/tm2_spacing.py` |
| Fill density, Activ / GatPoly | 35 to 55% / at least 15% | 39.5% / 20.2% (finish stage) | flow run 16 |
| Detailed-route violations | 0 | 506 (479 over the frame-store macros) | flow run 16 |
| Routing, antennas | clean | 503 Metal4 and Metal5 shorts, 19,188 minimum-area markers, 71 pad nets on TopMetal2; 23 antenna nets | signoff `routing`, `antenna` |
| DRC, LVS | clean | DRC: 520 TV2.b markers at the supply-pad links, 38 Metal2 to Metal5 and Via4 spacing markers at the routing shorts, 30 fill-density windows on Metal2 to Metal5; LVS: 4 shorts | signoff `drc`, `lvs` |
| Supply connection | every supply pin on its net | 2,592 spare-cell supply pins on no net | signoff `grid` |
| Scan shift, final netlist | pass | pass: 4 chains of 1,080 flops, 2,052 bits | `flow/checks/scan_shift.py` |
| BIST, final netlist | pass | pass: 0fe3 | `flow/checks/bist_netlist.py` |
| Four-state reset run | no unknown control output | pass | `tests/reset_four_state.py` |

### Open items

- Nets across the frame-store macros. Metal2 is closed over the macros and
  Metal4 open only in narrow columns. The global router kept 97 nets across
  them (CUGR; FastRoute kept 344 and did not converge), and the detailed
  router shorted them to the macros' Metal4 supply columns and the Metal5
  stripes (479 violations on 110 nets). They need steering through the
  150 um gap, routing blockages for signal nets over the macros, or a pad
  order without receive pads beside the stack.
- Spare cells. The clock-tree stage creates the spare clusters after the
  supplies are connected and never connects theirs, so 2,592 supply pins are
  on no net (`grid`), and the IR drop could not be computed (`ir`). Their
  flops hang on the core clock's root net, which gives the 2 ns clock-pin
  slew, the pulse-width miss and the clock check's 4.28 ns insertion.
- Timing after extraction. Setup misses by 2.17 ns on BIST compare paths
  and the frame-store read select, hold by up to 1.24 ns on the frame-store
  write data and by 2.19 ns on SPI inputs in shift mode; the ECO stage is
  scripted but was not run on this database.
- Clock trees. Core insertion and skew miss, fanout reaches 32 at some gated
  roots, and in shift mode the receive registers sit 1.9 ns from the mean of
  the port registers. The link tree meets its port-register target in the
  functional mode at every corner.
- Known DRC items from an earlier GDS that the run will show again: TopVia2
  cuts 0.92 um apart where the supply-pad links of `flow/pdn.tcl` lay their
  own via arrays over the grid's (472 TV2.b markers).
- The units are not fenced into the regions of the plan.
- `signoff/pending` also notes that the locked size limit is twice the
  specification's planned cell count.
- Surviving mutants and the other verification gaps are listed in
  `doc/verification.rst`.

The project's own checks stand in for the targets that the sign-off command
does not measure: clock insertion, skew and clock-pin slew by corner
(`flow/checks/clock_tree.py`), decap share, spare coverage, TM2.bR spacing,
the scan shift flush, BIST on the final netlist, the four-state reset run
(`tests/reset_four_state.py`) and the floorplan and scan targets
(`flow/check_floorplan.py`). Each was seen to fail once on a bad input.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file; `cfp_chip` is the top |
| `tb/` | top-level testbench, four-state reset bench, scan and BIST netlist benches, unit benches |
| `model/` | bit-accurate reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected streams (generated by `model/gen_cases.py`) |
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
make image_routed     # routed layout picture
bash .ci/run          # the landing checks
signoff run signoff/cfp_chip.toml --only lock,design,bench   # the test command
```

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes.
