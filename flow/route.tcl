# ==============================================================================
# route.tcl
# Macro antenna diodes, global and detailed routing, decap and fill
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antenna_local.tcl
load_design 4_cts.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Diodes at the macro edges
# ------------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values for their own side of a net, so a
# net into or out of a macro can break the rule in the GDS while
# check_antennas passes. A diode goes beside each macro input and beside each
# gate that a macro output drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {block master net x y} {
  global diodes
  set diode [odb::dbInst_create $block $master "macro_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set outline [$inst getBBox]
      if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
        set y [expr {[$outline yMin] - round(12 * $dbu)}]
      } else {
        set y [expr {[$outline yMax] + round(12 * $dbu)}]
      }
      add_diode $block $diode_master $net [$box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] == "CORE"} {
          set box [[$load getInst] getBBox]
          add_diode $block $diode_master $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "macro diodes: $diodes"

global_connect
detailed_placement -max_displacement {1000 1000}
check_placement -verbose

# ------------------------------------------------------------------------------
# Metal4 over the macros, Metal1 round them
# ------------------------------------------------------------------------------

# An SRAM's Metal4 is two thirds supply columns and obstructions, with gaps
# of 3.3 um between them. The global router already counts it as closed,
# but the detailed router ran signal wires down those gaps and jogged them
# into the supply columns: 221 of flow run 20's 247 router violations were
# such shorts in the top 27 um of the lowest frame-store row. Metal4 over
# every macro is closed to the detailed router as well.
#
# Metal1 is closed 0.1 um beyond every macro. The router keeps 0.18 um from
# an obstruction, as from a minimum-width line, but the SRAMs' edge rails are
# 0.6 um wide and M1.e asks 0.22 um beside them: a signal wire 0.20 um below
# the middle frame-store row for 260 um was the M1.e marker of every run up
# to flow run 30.
set metal4 [[$db getTech] findLayer Metal4]
set metal1 [[$db getTech] findLayer Metal1]
set macro_margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $metal1 \
      [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]
  }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 is kept light because a crowded Metal2 slows detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# FastRoute did not clear the overflow over the frame-store stack in 30 or 50
# iterations: nets whose pins line up across the macro rows kept crossing
# the macros, where the router counts Metal4 as closed, rather than detour
# 400 um to the gap. The CUGR router detours them and leaves a small
# overflow, which it reports only in its log, so that is kept and read.
tee -variable route_log {
  global_route -use_cugr -allow_congestion -verbose
}
if {![regexp {Total wire overflow:\s+(\d+)} $route_log -> overflow]} {
  error "no overflow figure in the global route's output"
}
puts "global route overflow: $overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Repair with routed wires
# ------------------------------------------------------------------------------

# Nets that go round the macro rows are far longer than placement estimated
# them, and the frame-store read select and the receive inputs missed by up
# to 2.4 ns here with the tree stage's sizing. They are sized and buffered
# again with the global route's parasitics. The transmit outputs are left
# to sign-off, because this two-corner session gives the forwarded tx_clk
# one corner's latency at the other.
set_false_path -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -allow_congestion

# Hold is repaired here too, with the routed wires and the clock tree's
# routed delays: with the tree stage's repair alone, the frame-store write
# data missed hold by 1.24 ns at the fast corner after extraction (flow run
# 16), the macros' clock pins lying at the end of long clock wires.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The flow leaves scan_en free, so scan data paths are timed against the
# functional clocks as well (the SPI scan path misses by 0.7 ns that way).
# The gate before detailed routing reads functional timing, with scan_en
# held low as sign-off's functional mode holds it. It is read here, ahead of
# the antenna repair, after which flow run 26 found no global routes to
# estimate from (EST-0005), the repair having marked its guides congested.
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]
set worst [sta::worst_slack -max]
puts [format "setup slack with scan_en low: %.3f ns" $worst]

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# The margin is wide because every net still over the ratio after detailed
# routing costs a second detailed route round its diodes, which doubled the
# router's violations in flow run 18 (146 to 287) for 30 nets that a margin
# of 30 had passed here.
#
# The repair routes the nets that it changes again, and marks their guides
# as congested wherever overflow is left, which the detailed router then
# refuses (DRT-0352 in flow run 26; grt::set_allow_congestion before the
# repair still left 16,968 guides marked). A second CUGR route in the same
# session read 11,051 units of overflow against 368. The nets with marked
# guides are therefore routed again incrementally with congestion allowed,
# which saves their guides unmarked (flow/antenna_local.tcl).
# The repair's own incremental route stopped on congestion in flow run 42
# (GRT-0232 after 157 diodes, from 302 units of overflow), so congestion is
# allowed there as in the routes above; the guides that it marks congested
# are routed again below.
grt::set_allow_congestion 1
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
global_connect
check_placement -verbose

unmark_congested_guides
save_design 5_1_grt.odb

if {$::env(ROUTE_GLOBAL_ONLY)} {
  exit
}

# Detailed routing takes one to two hours here, so it starts only when the
# global route has no overflow and setup is close.
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "global route overflow $overflow is over $::env(ROUTE_MAX_OVERFLOW)"
}

set setup_floor [expr {-1.0 * $::env(ROUTE_SETUP_FLOOR)}]
if {$worst < $setup_floor} {
  error [format "setup slack %.3f ns at global route is below %.3f ns" $worst $setup_floor]
}

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------

# Decap goes into every gap of four sites or more before detailed routing,
# where it stays clean of Metal1 spacing, and plain fill closes the rest.
# The placer fills every gap or none, so both go in together.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The detailed router takes its layers from here, Metal1 included.
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

detailed_route \
  -output_drc           $reports_dir/5_route_drc.rpt \
  -output_maze          $reports_dir/5_route_maze.log \
  -save_guide_updates \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

# The routed database is kept before the antenna repair, which can fail.
save_design 5_route_unrepaired.odb

# Nets still over the antenna ratio get diodes with decap and fill opened
# only round their gates (flow/antenna_local.tcl).
repair_antennas_locally 5_route

estimate_parasitics -placement
report_design_area
save_design 5_route.odb
