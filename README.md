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

The picture is the routed die of flow run 26 (`runs/26_signoff.rst`), with
the cell density over the macros: the frame-store stack in the north-west
with its 150 um gap and row channels, the line buffers in the south, the
color map in the north-east and the pad ring round the die.
`runs/placed_units.png` shows run 26's placement coloured by unit.

## Status

The design is **not signed off**, and release 1.0 (flow run 22) remains
the hand-off.

The latest `make signoff` is flow run 26, from a clean clone with an empty
build folder. Its stages ran at the commits listed in its record, up to
36a87f8 for routing, the ECO stage and the finish stage. The sign-off
command, the hand-off views and the own checks ran at commit 89b4448,
which changes only the pending list. The sign-off verdict was
**SIGNOFF FAIL**: 20 checks passed; routing, lvs and parasitics failed;
antenna, drc, slack, clocks and electrical stayed open under rows of
`signoff/pending`. `make signoff` ended with a non-zero status.

The failure is a defect of the ECO stage. Its detailed route left 17
clock nets open: core and link clock trunk, branch, corner, tap, gate-feed
and delay nets, all with the tree's non-default rule. The sign-off command's
`parasitics`, `routing` (opens) and `lvs` (opens) checks found them. In
the routing stage's database they were whole, and no pending row covered
them. Run 26's database is therefore not a hand-off candidate.

Against release 1.0, run 26 closes these items:
- the routing shorts (46 in run 22, none now);
- the LVS short (none now);
- the persistence setup paths (-1.56 ns in run 22, now met);
- the fanout misses (14 in run 22, none now);
- clock insertion at every corner (3.99 ns at slow in run 22, 3.17 ns now).

Every check that the sign-off command passed in run 22 passed again.

One later commit changes a stage: f634f2d routes the clock nets with a
non-default rule again in the ECO, the fix for run 26's opens. Flow run 28
(`runs/28_eco.rst`) reran the ECO and finish stages with it at commit
fa05cb1. That was 14 threads on run 26's routed database, with the
sign-off command's slack, clocks, electrical, antenna, parasitics, routing
and lvs checks and the own clock-tree and minimum-area checks. Results:
- no open and no short;
- LVS clean for the first time;
- every net with whole parasitics, and no via stub;
- setup -0.05 ns, on 2 persistence endpoints.

The link clock's rerouted trunk moved a transmit register 0.59 ns off the
link port registers' mean in operation (0.5 ns allowed), a new open item.
Run 28's drc, power, ir and the other checks did not run, and neither did
the hand-off. The pending list carries run 28's figures where it measured
them and run 26's for drc. No sign-off run has read the list in that form.
The other later commits hold records and documents.

| Check | Run 22 (release 1.0) | Run 26 | Cause of what stays open |
| --- | --- | --- | --- |
| Setup, func, slow | -1.56 ns, 25 endpoints | -0.34 ns, 7 endpoints | receive inputs into the capture registers |
| Hold, func | -0.53 / -0.49 / -0.43 ns | -0.13 / -0.08 / -0.05 ns | persistence index into a self-test capture register's scan data pin |
| Hold, shift | -2.72 / -1.82 / -1.30 ns | -1.96 / -1.29 / -0.92 ns | the link tree reaches its registers about 2 ns after the core tree in test mode |
| Port skew, shift, slow | 2.32 ns | 1.74 ns | as hold in shift |
| Clock tree (own check), slow | 3.99 / 1.37 ns | 3.17 / 1.13 ns | spare flops on leaf nets up to 511 um away set both ends |
| Clock-pin slew, typical | 379 ps, 40 pins | 290 ps, 24 pins | persistence difference registers |
| Slew / capacitance / fanout, slow | 93 / 52 / 14 pins | 51 / 24 / 0 pins | self-test and write pins of the frame-store macros, read-register outputs |
| Router violations | 298 | 0 after the ECO | |
| Routing check | 46 shorts; 139 short and 7 spacing markers | no short; 7 Metal2 spacing markers; 17 opens | the ECO's detailed route (opens) |
| Antenna | 1 net | 4 nets | left after the ECO's diode pass |
| LVS | 1 short | 17 opens | as the routing opens |
| DRC | 1 M1.e marker | 3 M1.e markers; 27 minimum-area markers at the via stubs of the opened nets | |
| Parasitics | pass | 17 nets with partial parasitics | as the routing opens |

The project's own checks in run 26: the clock-tree check failed on skew at
slow and typical (insertion passes at every corner), and the minimum-area
check failed on the 27 via stubs of the opened clock nets. The floorplan,
decap, spares, TM2.bR, signal-layer, scan-shift, BIST and four-state reset
checks passed, and `make handoff` read back 18 views.

Two routing items stand as 'tool:' rows, each with the project's own check
in its place:
- The routing check counts the 71 bond-pad ports on TopMetal2 as signals
  above Metal5; `flow/checks/signal_layers.py` finds no signal wire above
  Metal5.
- The router checker marks 19,289 stacked-via pads in run 26 as under the
  minimum area. The kit's own M1.d to M5.d rules find none on the same GDS,
  and `flow/checks/min_area.py` agrees.

## Release 1.0

Release 1.0 goes out from flow run 22's database, although it is not
signed off. Its stages ran at commit 05d61bc, and its sign-off at commit
ba90d6c. Its open items are listed in `runs/22_release.rst`:
- setup -1.56 ns;
- hold -0.53 ns in operation and -2.72 ns in shift;
- clock skew 1.37 ns;
- 46 routing shorts and 1 LVS short;
- 1 antenna net;
- 1 M1.e marker;
- slew, capacitance and fanout pins over their limits.

Run 22 has no open net, and every check that passed in it passed again in
run 26.

### Targets

The table gives flow run 26's figures (commit 89b4448 for the sign-off,
stages as in `runs/26_signoff.rst`). Figures from placement or global-route
parasitics are marked as estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Cells (planned size) | 40,931, the frozen netlist (locked ceiling 62,000) | 40,931 synthesized, pads and macros included | signoff `size` |
| Die area | at most 8,226,000 um2 | 8,225,420 um2 (2,868 um die, 2,147.04 um core) | signoff `goals` |
| Macros, pads | 9 at 3 taps, 91 | 9, 91 | flow run 26 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | pass | signoff `bench`, `gatesim` |
| Coverage, mutants | 90% / 90%; 85% / 70% | pass | signoff `coverage`, `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Setup, extracted, func / shift | 0 | -0.34 ns (7 endpoints, receive inputs) / pass | signoff `slack` |
| Hold, extracted, func | 0 | -0.13 / -0.08 / -0.05 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 | -1.96 / -1.29 / -0.92 ns | signoff `slack` |
| Link port registers, func / shift | within 300 ps / 600 ps of their mean | pass / 1.74 ns | signoff `clocks` |
| Core clock insertion / skew | 3.5 ns / 0.6 ns | 3.17 / 1.13 ns slow, 2.05 / 0.76 ns typical, 1.43 / 0.55 ns fast | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 290 ps (24 of 4,610 pins) | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | 51 / 24 / 0 pins over at slow | signoff `electrical` |
| Power at the workload | estimated 100 to 150 mW | 80.0 mW (typical, activity of run `workload`) | signoff `power` |
| Static IR drop, VDD / VSS | 1.6% (2% at 1.25 times the power) | 0.21% / 0.84% (`runs/ir_vdd.png`, `runs/ir_vss.png`) | signoff `ir` |
| Decap share of free sites | 60% | 81.0% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.59%, farthest flop 123.9 um | `flow/checks/spares.py` |
| Interface registers at their macros | within 50 um of the pin edge | 938 of 938 | `flow/check_floorplan.py` |
| TM2.bR spacing, signal layers | clean | clean | own checks in `flow/checks/` |
| Minimum metal area | clean | 27 via stubs of the opened clock nets | `flow/checks/min_area.py` |
| Router violations | 0 | 0 after the ECO (484 after the routing stage) | flow run 26 |
| Routing, antennas | clean | no short, 17 opens, 7 Metal2 spacing markers; 4 antenna nets | signoff `routing`, `antenna` |
| DRC, LVS | clean, no waiver | 3 M1.e and 27 minimum-area markers; 17 opens, no short | signoff `drc`, `lvs` |
| Scan shift, BIST, four-state reset, final netlist | pass | pass | own scripts |

### Open items and what limits them

- **Opens after the ECO.** These are fixed in run 28 (f634f2d): the clock
  nets with a non-default rule are now routed again from scratch in the
  ECO. The cost is the link tree's balance. With Metal5 closed over the
  macros while the ECO routes globally, the rerouted link trunk put a
  transmit register 0.59 ns off the link port registers' mean (0.5 ns
  allowed). No `make signoff` has run the fix yet.
- **Setup.** -0.34 ns on the receive inputs in run 26. In run 28 these
  meet, and 2 persistence endpoints miss by 0.05 ns.
- **Hold.** In operation: -0.13 ns on a self-test capture register's scan
  data pin, on nets that the ECO routed again after its repair. In shift
  (C3): -1.96 ns, and the port skew, stay open. The link tree takes about
  4 ns from its clock mux, so the link domain comes about 2 ns late in
  shift. Repairing those holds in an ECO cost 4.3 ns of functional setup
  (run 23).
- **Clock tree (C1).** With the branch buffers in columns clear of the
  macros (run 26), insertion passes at every corner. Skew is 1.13 ns at
  slow in run 26 and 0.90 ns in run 28, set by spare flops on distant
  leaves and by the self-test read registers.
- **Routing stage.** Its diode pass still takes the router's violations
  from 251 to 484. The ECO's routes end at 0 in run 26.
- **Electrical.** 51 slew and 24 capacitance pins over at slow, at the
  frame-store macros' self-test and write pins and on read-register
  outputs. Clock-pin slew is 290 ps at typical.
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
22 all 18 views were read back, and they are release 1.0. Run 26 also
wrote and read back 18 views, but they are not released because of its
open clock nets. The integration notes are in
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
