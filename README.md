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

The picture is the routed die of release 1.0, flow run 22
(`runs/22_release.rst`), with the cell density over the macros: the
frame-store stack in the north-west with its 150 um gap and row channels,
the line buffers in the south, the color map in the north-east and the pad
ring round the die. `runs/placed_units.png` shows the same placement
coloured by unit.

## Status

The design is **not signed off**. Release 1.0 is `make signoff` from a clean
checkout (flow run 22): its stages ran at commit 05d61bc and its sign-off
at commit ba90d6c, which changes only the pending list. The sign-off
command's verdict was SIGNOFF OPEN: 21 checks passed, and routing, antenna,
drc, lvs, slack, clocks and electrical stayed open, each item on a row of
`signoff/pending`. `make signoff` ended with a non-zero status, because
the verdict is open and the project's clock-tree check failed. The RTL is
frozen at commit a185cc9.

One later commit changes a stage that run 22 did not use: the diode pass
after detailed routing takes decap and fill out only round the gates it
repairs (commit 8b04491), which in a trial on run 22's database ended at
139 router violations where run 22's own pass gave 298 (run 23). The other
later commits hold records, documents and the scripts that draw the
figures from the run's reports (`flow/ir_map.py`, `flow/worst_paths.py`,
whose output `runs/22_worst_paths.txt` gives the worst setup and hold paths
at slow and fast).

## Release 1.0

Release 1.0 goes out from the best routed database, run 22's, although it
is not signed off. Signed off in that run, by the sign-off command: the
design, size, structure, bench and gate-level runs, coverage, mutants,
equivalence, RTL and crossing checks, placement, the power grid with every
supply pin on its net, power, static IR drop, macros, corners, parasitics,
constraints and exceptions, and the outline goal. Open, with run 22's
figure and cause:

| Check | Run 22 | Cause |
| --- | --- | --- |
| Setup, func | -1.56 ns, 25 endpoints | the 10.5 ns path from the persistence read index through the frame-store word select, -0.10 ns with global-route parasitics; no ECO in `make signoff` |
| Hold, func | -0.53 ns (slow), 2 to 4 endpoints | a line-buffer register's scan data pin on a gated clock 1.2 ns after its launch |
| Hold and port skew, shift | -2.72 ns at spi_mosi; port skew 2.32 ns | the link tree reaches its registers about 2.3 ns after the core tree in test mode |
| Clock tree (own check) | insertion 3.99 ns, skew 1.37 ns at slow | spare flops on leaf nets up to 491 um away set both ends |
| Clock-pin slew | 379 ps, 40 pins | persistence write-data registers |
| Electrical | 93 slew, 52 capacitance, 14 fanout pins at slow | macro 0's self-test enable and write data, read-register outputs, lane step-clock roots |
| Routing, LVS | 46 shorts, 139 short and 7 spacing markers; LVS 1 short | nets crossing the frame-store rows' edges |
| Antenna | 1 net (ratio 272) | left after the diode pass |
| DRC | 1 M1.e marker | middle frame-store row's lower edge |

Two routing items stand as 'tool:' rows with the project's own check in
their place: the routing check counts the 71 bond-pad ports on TopMetal2
as signals above Metal5 (`flow/checks/signal_layers.py` finds no signal
wire above Metal5), and its router checker marks 19,256 stacked-via pads as
under the minimum area while the kit's own M1.d to M5.d rules find none on
the same GDS (`flow/checks/min_area.py` agrees).

### Targets

The table gives run 22's figures. Figures from placement or global-route
parasitics are marked as estimates.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Cells (planned size) | 40,931, the frozen netlist (locked ceiling 62,000) | 40,931 synthesized, pads and macros included; 38,262 without buffers and ties | signoff `size` |
| Die area | at most 8,226,000 um2 | 8,225,420 um2 (2,868 um die, 2,147.04 um core) | signoff `goals` |
| Macros, pads | 9 at 3 taps, 91 | 9, 91 | flow run 22 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | pass | signoff `bench`, `gatesim` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.8% | signoff `coverage` |
| Mutants, all / control | 85% / 70% | 93.3% (28 of 30) / 80% (16 of 20) | signoff `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Setup, extracted, func / shift | 0 | -1.56 ns (25 endpoints) / pass | signoff `slack` |
| Hold, extracted, func | 0 | -0.53 / -0.49 / -0.43 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 | -2.72 / -1.82 / -1.30 ns | signoff `slack` |
| Link port registers, func / shift | within 300 ps / 600 ps of their mean | pass / 2.32 ns | signoff `clocks` |
| Core clock insertion / skew | 3.5 ns / 0.6 ns | 3.99 / 1.37 ns slow, 2.75 / 1.04 ns typical, 2.02 / 0.81 ns fast | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 379 ps (40 of 4,610 pins) | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | 93 / 52 / 14 pins over at slow | signoff `electrical` |
| Power at the workload | estimated 100 to 150 mW | 79.8 mW (typical, activity of run `workload`) | signoff `power` |
| Static IR drop, VDD / VSS | 1.6% (2% at 1.25 times the power) | 0.27% / 0.82% (`runs/ir_vdd.png`, `runs/ir_vss.png`) | signoff `ir` |
| Decap share of free sites | 60% | 81.0% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.58%, farthest flop 124.7 um | `flow/checks/spares.py` |
| Interface registers at their macros | within 50 um of the pin edge | 938 of 938 | `flow/check_floorplan.py` |
| TM2.bR spacing, signal layers, minimum area | clean | clean | own checks in `flow/checks/` |
| Router violations | 0 | 298 (159 before the diode pass) | flow run 22 |
| Routing, antennas | clean | 46 shorts, 1 antenna net | signoff `routing`, `antenna` |
| DRC, LVS | clean, no waiver | 1 M1.e marker; 1 LVS short | signoff `drc`, `lvs` |
| Scan shift, BIST, four-state reset, final netlist | pass | pass | own scripts |

### Open items and what limits them

- Routing at the frame-store rows. Nets still cross the top edge of the
  lowest row and the lower edge of the middle row, where the macros'
  Metal4 supply columns and pins are, and the router leaves shorts there.
  Placing the interface registers at the pins (runs 20 and 22) and closing
  Metal4 over the macros (run 22) took the shorts from 93 to 46; the
  channels themselves stay 150 um.
- Clock tree. Levelling the quadrants, gates and spare leaves took the
  spread of register arrivals from 1.31 to 0.55 ns with placement
  parasitics (run 19, an estimate), and the extracted skew from 1.84 to
  1.37 ns (runs 20 and 22), but the spare flops, hung on leaf nets up to
  491 um away, now set both ends. Read with global-route parasitics, run
  22's quadrants are still up to 0.7 ns apart, so the levelling must read
  the route stage's own router; the trials of run 24 did not get there.
- Test mode. The link tree takes about 4.4 ns from its clock mux, more than
  the core clock's whole insertion, so in shift the link domain comes about
  2.3 ns late; hold at functional D pins and the SPI input, and the port
  skew, stay open. Repairing those holds in the ECO cost 4.3 ns of
  functional setup (run 23).
- ECO. `make eco` is not part of `make signoff`. Run on release 1.0's
  routed database (run 25), it took the router's violations from 298 to
  138, functional hold from -0.53 ns to -0.09 ns, shift hold from -2.72 to
  -2.28 ns and the fanout misses from 14 to 0, but it split a link clock
  net, which put a transmit register 0.53 ns off the link port registers'
  mean (0.5 ns allowed), and left 11 antenna nets. A variant that also
  repaired shift hold at D pins broke the detailed route (run 23).
- Surviving mutants and the other verification gaps are listed in
  `doc/verification.rst`; the review findings and their runs are in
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
22 all 18 views were read back. The integration notes are in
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
make signoff          # every stage to GDS (routing, ECO, finish), then the sign-off command and own checks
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
