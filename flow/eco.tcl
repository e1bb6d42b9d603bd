# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design final.odb

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is read where it exists, so the ECO repairs the
# same misses that sign-off reported.
array set signoff_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set signoff_spef 1
foreach corner {slow fast} {
  set spef $::env(SIGNOFF_PARASITICS)/$signoff_corner($corner).spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  } elseif {[file exists $results_dir/final_$corner.spef]} {
    read_spef -corner $corner $results_dir/final_$corner.spef
    set signoff_spef 0
  } else {
    error "no parasitics for the $corner corner"
  }
}
puts "parasitics from [expr {$signoff_spef ? {sign-off} : {the finish stage}}]"

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------

# Each net's pins and their cells' places are recorded, so that only nets the
# repair touches lose their wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" || [$net getSigType] == "CLOCK"} {
    set signature([$net getName]) [net_signature $net]
  }
}

remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Both corners are loaded here, so the forwarded tx_clk takes one corner's
# latency at the other and the transmit outputs show false setup and hold
# misses. Repair leaves them to sign-off's own corners.
set_false_path -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
repair_timing -hold  -hold_margin 0.05

# Only new and resized cells move, the rest stay where they were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [info exists master_before($name)] &&
      $master_before($name) == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 1000}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK"} {
    continue
  }
  if {![info exists signature($name)] || $signature($name) != [net_signature $net]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "nets to reroute: $rerouted"

global_route -end_incremental

# Decap and fill go back before detailed routing, where decap stays clean
# of Metal1 spacing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

detailed_route \
  -output_drc           $reports_dir/5_eco_drc.rpt \
  -verbose 1

repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
detailed_route \
  -output_drc           $reports_dir/5_eco_drc.rpt \
  -verbose 1
check_antennas -report_file $reports_dir/5_eco_antenna.rpt

check_placement

report_design_area
save_design 5_eco.odb
