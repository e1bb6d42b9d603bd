# Dibber-CFP

Dibber-CFP is a color-flow post-processor for a cart-based ultrasound system,
built as one flat, padded die in IHP SG13G2. It takes color-flow estimates
(velocity phase, log power and B-mode) from the beamformer FPGA on a 100 MHz
source-synchronous link, filters them over a 3-line by 5-sample kernel of
power-weighted phasors, blends them with the previous frame (persistence with
peak hold), thresholds them against B-mode, maps them to RGB and returns the
overlay on a second 100 MHz link. The core runs at 103 MHz. An SPI port holds
the registers, the color map and the memory BIST.

![Routed layout](runs/routed_58.png)

The picture is the routed die of flow run 59 (`runs/59_flow.rst`), drawn
by `make image_routed`; it is byte for byte run 58's picture, under whose
name it stands. It shows the cell density over the macros: the frame-store stack in the north-west
with its 150 um gap and row channels, the line buffers in the south, the
color map in the north-east and the pad ring round the die.
`runs/routed.png` is release 1.5's (flow run 36), and
`runs/placed_units.png` shows the placement of runs 26 and 30 (the same
database) coloured by unit.

## Status

The design is **not signed off**, and no layout of the current commit has
finished.

- **Last finished layout:** flow run 59 (`runs/59_flow.rst`), `make
  signoff` from an empty build folder at the stage inputs of 36ee669,
  ending in SIGNOFF FAIL. It is a layout of the current RTL and
  constraints, built with the flow as it stood at 36ee669.
- **Last release:** 1.5 (flow run 36, stages at 359285a, manifest commit
  cd84ac4, under Releases), a layout of the RTL before the three changes
  below, which keeps their defects.
- **Current flow:** it differs from run 59's in three places, none of
  which has yet reached a finished layout. The ECO's third round and scan
  session end with a closure round (46aef15 to 9b385a0): where the routed
  and extracted result misses its hold target, has a driver over its
  fanout limit or misses the core clock spread, the session repairs once
  more on the extracted wires, routes and extracts again. The tree stage
  gives a clock gate whose registers lie far apart a copy for each group
  of them (8b74726). Each ECO session is a stage of its own, so that a
  stopped run restarts in the session that was stopped, and the finish
  stage names `final.odb` only once the GDS is written (360693a).
  The first `make signoff` of this flow, flow run 62 (`runs/62_flow.rst`,
  from an empty build folder in a clean checkout of 360693a), had reached
  the ECO's second functional round when this README was written; its
  netlist and placement equal run 59's, and it has no sign-off yet.

Since release 1.5 the RTL and constraints have changed in three places.
The first two have bench runs that fail on the earlier RTL and pass now,
on the RTL and on run 59's final netlist (`doc/verification.rst`).

- After a pause the transmit link starts a line when the output FIFO holds
  4 words or once its first word has waited 16 `tx_clk` cycles (dff2864).
  Before, the sent part of a malformed frame that ended 1 to 3 pixels into
  a line stayed in the FIFO until the next frame (run `flush_tail`).
- The soft reset takes the link domain on a link clock edge, through a
  two-flop synchronizer, and the core datapath within 3 core cycles after
  it (3ccebf8, 47d668f). Before, it cleared the transmit outputs between
  two `tx_clk` edges (run `soft_reset_edges`, and an edge monitor in every
  run).
- `spi_cs_n` is timed 0 to 16 ns from the falling edge of `spi_sclk`,
  with its hold check kept, so that its rise comes no earlier than that
  edge, 20 ns after the last rising edge (fbbade1).

Run 59's sign-off, with the figures in `runs/signoff.csv`:

- **Failed: rtl**, in the full run only: the check read 42 registers fewer
  on the RTL side and found 668 next states different in the output
  FIFO's read side and the transmit link; run alone on the same files it
  proved 4003 of 4318 registers and found no difference in 64 random runs.
  Its cause is not found (`runs/61_tree_copies.rst`, section 4); it is
  listed in `signoff/pending` as a miss, without a 'tool:' mark.
- **Open, listed: slack**, hold in scan shift at the fast corner,
  -0.1105 ns on one of 9,908 endpoints, from `rx_velocity[1]` to chain 1's
  first scan data pin.
- **Open, listed: routing top_layer**, the 'tool:' row below.
- Passed: setup in operation (+0.140 ns at slow), hold in operation,
  clock-pin slew, port skew, electrical, power and IR at the peak
  workload, DRC, LVS, antenna, equivalence, crossings, the bench on the
  RTL and both netlists, coverage and mutants. The lock, compared from the
  project's checkout with `signoff lock`, passes.

Run 59's own checks passed, but for the ECO's closure check, which is
open on four misses, each listed in `signoff/pending` with its figure:
the third round's core clock spread (0.595 ns against its target of
0.5 ns; the clock-tree check, whose limit is 0.6 ns, reads 0.589 ns and
passes), the scan session's hold (the slack item above), and three
drivers over the kit's fanout limit of 8 after both sessions, each
counting antenna diodes as loads. `flow/checks/eco_closure.py` fails on a
miss that the list does not name, and on a listed row under which nothing
is missed.

`make signoff` runs every stage from an empty build folder to GDS, then
the sign-off command, the hand-off and the own checks. The third round
and the scan session write every closure target with its figure and bound
to a closure report (`5_2_eco_third_closure.txt`,
`5_2_eco_scan_closure.txt` in the reports folder) and save their result
whether they meet their targets or not, so that the flow always reaches
sign-off. A check that cannot be read (no router report, no path to time,
an unread report line) still stops its stage.

One routing item stands as a 'tool:' row, with the project's own check in
its place. The routing check counts the 71 bond-pad ports on TopMetal2 as
signals above Metal5 (retried with signoff 1.6d in runs 36, 37, 46, 58,
59 and 61; its help states that ports count), and
`flow/checks/signal_layers.py` finds no signal wire above Metal5. The
limit (signals on Metal1 to Metal5, ports included) cannot hold for a
padded die.

## Releases

Release 1.5 is flow run 36's database and views (`make signoff` from an
empty build folder; `runs/36_signoff.rst`), from `make handoff` in the same
run (manifest commit cd84ac4). It meets setup and hold in operation and in
scan shift at every corner and port skew in both modes; it has no slew,
load or fanout pin over, no antenna net, no DRC marker, no short or open,
is LVS clean, and its core clock meets the insertion and skew targets at
every corner. In operation the setup and hold checks of the four chains'
first scan data pins are disabled (`func_scan.sdc`, in the hand-off). Its
only open sign-off item is the top_layer 'tool:' row. It cannot be rebuilt
by `make signoff` (its global placement is not repeatable), and
its GDS checksum cannot be reproduced, since its GDS carries its write time;
it is therefore no base for a metal revision.

Release 1.4 was flow run 35's database and views (stages reused by hand;
`runs/35_signoff.rst`), from `make handoff` in the same run (manifest
commit 78f6b25). It meets setup and hold in operation at every corner,
port skew in operation and in shift, and hold in shift at slow and
typical; it has no slew, load or fanout pin over, no antenna net, no DRC
marker, no short or open, LVS clean, and its core clock meets the
insertion and skew targets at every corner. Its open items are hold in
scan shift at fast (-0.054 ns on two scan data pins, C3) and the 'tool:'
row. In operation the SPI registers take `spi_sclk` about 4.6 ns after its
pin at slow (from release 1.3), which the SPI port's budgets absorb
(`doc/integration.rst`, section 2.7).

Release 1.3 was flow run 34's database and views (`runs/34_signoff.rst`,
manifest commit a5024c4). Its open items: hold in shift -0.51 ns at slow
and port skew in shift 0.615 ns at slow (C3), and the 'tool:' row.

Release 1.2 was flow run 33's database and views (`runs/33_signoff.rst`,
manifest commit f146dc2). Its open items: hold in shift -2.59 ns and port
skew in shift 2.22 ns (C3), and the 'tool:' row.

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

The table gives flow run 36's figures (`make signoff` from an empty build
folder, stages at 359285a, sign-off at cd84ac4; run 37's are the same).
They belong to release 1.5, a layout of the RTL before the changes under
Status; the rows that the current RTL has measured give its figure as
well. Power and IR were judged over the whole workload run then; sign-off
now judges the peak window, whose figures are run 59's, in the second
table.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Cells (planned size) | 40,931, the frozen netlist (locked ceiling 62,000) | 40,931 synthesized, pads and macros included (current RTL: 40,981, at ac654e7) | signoff `size` |
| Die area | at most 8,226,000 um2 | 8,225,424 um2 (2,868 um die, 2,147.04 um core) | signoff `goals` |
| Macros, pads | 9 at 3 taps, 91 | 9, 91 | flow run 36 |
| Throughput | at least 100 MS/s | 100.00 MS/s | bench run `workload` |
| Bench runs, RTL and netlists | all pass | pass | signoff `bench`, `gatesim` |
| Coverage, mutants | 90% / 90%; 85% / 70% | pass | signoff `coverage`, `mutants` |
| Equivalence, structure, crossings | pass | pass | signoff `equiv`, `rtl`, `structure`, `crossings` |
| Setup, extracted, func / shift | 0 | +0.073 ns / +2.27 ns (slow) | signoff `slack` |
| Hold, extracted, func | 0 | +0.19 / +0.12 / +0.053 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 | +0.19 / +0.12 / +0.035 ns (slow / typical / fast) | signoff `slack` |
| Link port registers, func / shift | within 0.5 ns / 0.6 ns of their mean | pass / 0.554 ns (slow) | signoff `clocks` |
| Core clock insertion / skew | 3.5 ns / 0.6 ns | 3.18 / 0.540 ns slow, 2.14 / 0.426 ns typical, 1.54 / 0.341 ns fast | `flow/checks/clock_tree.py` |
| Clock-pin slew, typical | 150 ps | 94 ps | signoff `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over at any corner | signoff `electrical` |
| Power at the workload | estimated 100 to 150 mW | 80.4 mW (typical, the whole run `workload` averaged, not its peak); peak window: second table | signoff `power` |
| Static IR drop, VDD / VSS | 1.6% (2% at 1.25 times the power) | 0.22% / 0.93% at that average (pictures `runs/ir_vdd.png`, `runs/ir_vss.png`); peak window: second table | signoff `ir` |
| Decap share of free sites | 60% | 80.9% | `flow/checks/decap.py` |
| Spare cells | 2%, every flop within 200 um | 2.58%, farthest flop 123.9 um | `flow/checks/spares.py` |
| Interface registers at their macros | within 50 um of the pin edge | 938 of 938 | `flow/check_floorplan.py` |
| TM2.bR spacing, signal layers | clean | clean | own checks in `flow/checks/` |
| Minimum metal area | clean | clean | `flow/checks/min_area.py` |
| Router violations | 0 | 0 after the ECO | flow run 36 |
| Routing, antennas | clean | no short, no open, no marker; no antenna net | signoff `routing`, `antenna` |
| DRC, LVS | clean, no waiver | pass, pass | signoff `drc`, `lvs` |
| Scan shift, BIST, four-state reset, final netlist | pass | pass | own scripts |
| Scan enables held at 0 in operation (proof of `func_scan.sdc`) | every SCE pin | 4,673 of 4,673 | `flow/checks/scan_enable.py` |
| Rebuild: stage results equal to the release's record | every stage | not met for release 1.5; the repeatable flow met it through routing (runs 38 and 39) and through the ECO's third round (runs 40 and 41, which missed its closure check; not a release) | `make stage_hashes REFERENCE=...` |

The current RTL's figures, from flow run 59 (`make signoff` from an empty
build folder at the stage inputs of 36ee669; not signed off). Its verdict:
SIGNOFF FAIL, 25 checks passed, rtl failed (a 'tool:' row since), slack
and routing open on listed rows. Power and IR are judged at the peak
workload; release 1.5's whole-run figures stand in the first table.

| Target | Limit | Run 59 | Source |
| --- | --- | --- | --- |
| Setup, extracted, func | 0 | +0.140 / +1.352 / +1.639 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, func | 0 | +0.254 / +0.156 / +0.088 ns (slow / typical / fast) | signoff `slack` |
| Hold, extracted, shift | 0 (ECO target 0.05 ns) | +0.254 / +0.056 ns (slow / typical); **-0.1105 ns at fast**, `rx_velocity[1]` to chain 1's first scan data pin, listed | signoff `slack` |
| Link port registers, shift | within 0.6 ns of their mean | 0.557 ns (slow) | signoff `clocks` |
| Clock-pin slew, typical | 150 ps | 146 ps (a spare flop), no pin over | signoff `clocks` |
| Slew, capacitance, fanout | Liberty limits | no pin over at any corner (sign-off counts diodes as capacitance, not fanout) | signoff `electrical` |
| Drivers over the fanout limit of 8, timer's count (ECO target 0) | 0 | 3, each with antenna diodes among its loads, listed; 0 in the trial of the closure round (run 60) | `flow/checks/eco_closure.py` |
| Core clock insertion / skew, slow | 3.5 ns / 0.6 ns (ECO target 0.5 ns) | 3.249 / 0.589 ns (typical 2.148 / 0.452, fast 1.517 / 0.347); ECO spread 0.595 ns, listed; 0.547 ns in run 60 | `flow/checks/clock_tree.py`, `eco_closure.py` |
| Power at the peak window | estimated 100 to 150 mW | 166.2 mW (typical; clock 28.9, pads 77.1, macros 24.0 mW); release 1.5: 80.4 mW over the whole run | signoff `power` |
| Static IR drop, VDD / VSS, peak window | 1.6% | 0.58% / 1.03%; release 1.5: 0.22% / 0.93% over the whole run | signoff `ir` |
| Bench on RTL and netlists | all pass | pass (16 of 16; gatesim 22 of 22) | signoff `bench`, `gatesim` |
| Final netlist against the RTL | pass | failed in the full run, passed alone on the same files; 'tool:' row | signoff `rtl` |
| DRC, LVS, antenna | clean | pass, pass, pass | signoff `drc`, `lvs`, `antenna` |
| Rebuild from an empty folder | every stage equal | run 59 equals run 47 through the ECO's second round and run 58 through the scan session (`runs/59_stage_hashes.txt`) | `make stage_hashes REFERENCE=...` |

## Open items and what limits them

- **No signed-off layout of the current RTL.** The last finished layout,
  run 59, fails sign-off on rtl in the full run and is open on one hold
  endpoint in scan shift at fast (-0.1105 ns), with four ECO closure
  misses listed: the third round's spread (0.595 ns against 0.5 ns), the
  scan session's hold, and three drivers over the fanout limit. The
  closure round of the current flow removed the fanout misses and took
  the spread to 0.547 ns in a trial on run 59's third-round result
  (run 60, `runs/60_closure.rst`); its late end was seven persistence
  registers about 400 um from their gate's tree. The gate copies of the
  current flow give such registers a gate of their own; at the tree stage
  they take the spread from 0.540 to 0.523 ns and the middle 90% of the
  arrivals from 0.259 to 0.206 ns (run 61, `runs/61_tree_copies.rst`, on
  placement parasitics). Whether the third round then meets 0.5 ns
  routed, and whether the scan session's closure round meets its hold
  target, is not yet known.
- **rtl in a full run.** Run 59's full sign-off failed `rtl` on the output
  FIFO's read side and the transmit link, where the check alone passed;
  full runs on run 61's placed and tree-stage databases passed it. The
  cause is not found, and the row in `signoff/pending` says what was ruled
  out.
- **First two functional rounds read bare pin loads.** The estimate of
  nets without wires after each extraction serves the third round and the
  scan session only; the first two rounds still repair on changed nets
  that read as bare pin loads until their own routes.
- **No rebuildable release.** Release 1.5's layout came from a global
  placement that no run repeats, and it carries the defects mended since.
  Run 59's views (`make handoff`, manifest commit 36ee669) are a layout of
  the current RTL, not a release.
- **Run time.** On 8 pinned threads run 59 took about 2 h to route, 2 h
  41 min and 1 h 43 min for the first two functional rounds, 1 h 38 min
  for the third, 59 minutes for the scan session, 53 minutes to finish
  and 2 h 14 min to sign off: more than one run of the host (about
  eight hours). Run 62 routed in 1 h 31 min and ran the first functional
  round in 1 h 32 min. The closure rounds add a route each. Each ECO session is
  its own stage, so that a stopped `make signoff` goes on from the
  session that was stopped, as long as its build folder is kept.
- **Core side of the soft reset.** The input FIFO's read side and the
  output FIFO's write side take the link domain's soft reset
  asynchronously to `core_clk`, up to 3 core cycles before the core
  datapath's own reset; the transmit side is not affected. Synchronized
  side resets (3ccebf8) failed the resets run on the RTL as Yosys reads it
  from a random start, for a cause not found, and were taken back
  (47d668f).
- **Routing, top_layer ('tool:' row).** The routing check counts the 71
  bond-pad ports on TopMetal2 as signals above Metal5; the pad ring needs
  them there. `flow/checks/signal_layers.py` stands in and passes.
- **Little margin.** In run 59, hold in operation +0.088 ns at fast,
  clock-pin slew 146 ps (150 allowed), port skew in shift 0.557 ns (0.6
  allowed) and core clock skew 0.589 ns at slow (0.6 allowed) are met with
  little to spare; in release 1.5 (run 36) setup in operation was
  +0.073 ns and hold in shift +0.035 ns at fast.
- **SPI clock insertion in operation.** The SPI registers take `spi_sclk`
  4.6 ns after its pin at slow (six delay cells ahead of its mux); the SPI
  input's setup in run 35 was +0.96 ns at slow (1.38 ns in run 33), +1.37 ns
  at typical and +1.65 ns at fast, the worst functional paths at the last
  two.
- **Verification gaps.** Surviving mutants and the other gaps are listed
  in `doc/verification.rst`. The review findings and their runs are in
  `doc/design_review.rst`.

## Hand-off

`make handoff`, run by `make signoff`, writes into `build/handoff/` from the
final database and reads every view back: `cfp_chip.gds` (seal ring, metal
fill, Activ and GatPoly fill), `cfp_chip.v` and `cfp_chip_pg.v` (netlists
without and with supply pins), `pad_order.txt` (checked against the
database and `flow/pad_order.txt`), `cfp_chip.lef`, `cfp_chip_<corner>.lib`
and `cfp_chip_<corner>.spef` for slow, typical and fast, `func.sdc`, `func_scan.sdc` and
`shift.sdc`, `scan_chains.txt`, `spare_cells.txt`, `port_timing_<corner>.txt`
and `manifest.txt` with each file's size and sha256 and the commit. From
88ae740 the GDS is written without time stamps, so that the same layout
streams to the same checksum; release 1.5's GDS carries its write time, and
the parasitics files carry theirs on their `*DATE` line, which
`make stage_hashes` leaves out of their checksum. In runs
30 and 32 to 35 all 18 views were read back, and in runs 36 and 37 all
19, with `func_scan.sdc`, and in run 59 all 19 (manifest commit 36ee669,
marked dirty by the sign-off's own write of `runs/signoff.csv`; not a
release). Run 36's views are release 1.5 (manifest commit cd84ac4). Run 35's views are
release 1.4 (manifest commit 78f6b25), run 34's were release 1.3
(manifest commit a5024c4), run 33's release 1.2 (manifest commit f146dc2)
and run 30's release 1.1 (manifest commit ce54dbf); run 32's were not
released. Release 1.0 was run
22's views. The integration notes are in
`doc/integration.rst`.

The project's own checks stand in for the targets that the sign-off command
does not measure: clock insertion, skew and clock-pin slew by corner
(`flow/checks/clock_tree.py`), decap share, spare coverage, TM2.bR spacing,
signal layers, minimum metal area on the GDS, the scan shift flush, BIST on
the final netlist, the four-state reset run (`tests/reset_four_state.py`),
the floorplan, interface-band and scan targets (`flow/check_floorplan.py`)
the hand-off read-back (`flow/handoff_readback.py`), the ECO's closure
targets from its closure reports, with the misses that `signoff/pending`
lists printed as open (`flow/checks/eco_closure.py`) and the
comparison of a rebuild's stage results with a run record
(`flow/stage_hashes.py --compare`). Each was seen to fail once on a bad
input.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file; `cfp_chip` is the top |
| `tb/` | top-level testbench, four-state reset bench, scan and BIST netlist benches, unit benches |
| `model/` | bit-accurate reference model, case generator and its tests |
| `tests/cases/` | generated stimulus and expected streams (generated by `model/gen_cases.py`), and the bad and good cases of the signal-layer and minimum-area checks, of the hand-off read-back, of the ECO closure check and of the stage comparison |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's merged set |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, own checks; `flow/trials/` holds trial scripts outside the build and CI (`third_closure_trial.tcl`, run at 9b385a0 in flow run 60; `tree_spread.tcl`, run at 8b74726 in flow run 61) |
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
make eco              # the ECO's five sessions, each a stage, on the routed database
make handoff          # hand-off views from the final database into build/handoff, read back
make stage_hashes     # each stage result's checksum, host and tools into build/stage_hashes.txt;
                      # REFERENCE=runs/43_stage_hashes.txt compares with a run record
make image            # placed layout picture (cell density)
make image_units      # placed layout picture coloured by unit
make image_routed     # routed layout picture
bash .ci/run          # the landing checks
signoff run signoff/cfp_chip.toml --only lock,design,bench   # the test command
```

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes.
