# ==============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
# ==============================================================================

# The stage runs twice, in sessions of their own, because a session holds one
# constraint set:
#   ECO_MODE=shift  5_route.odb     -> 5_2_eco_shift.odb  hold in scan shift
#   ECO_MODE=func   5_2_eco_shift.odb -> 5_eco.odb         clock fanout, slew,
#                                                          setup and hold in
#                                                          operation, routing
# Repair reads placement parasitics. The resizer cannot update extracted
# ones, and with global-route parasitics it needs a global route of every
# net, which the global router does not give nets that keep their detailed
# wires (RSZ-0074 on run 18's routed database). Cells that a session adds or
# resizes lose the wires of their nets, and the functional session routes
# every net without wires again, with the rest left in place. It extracts the
# result for its closing report.

source $::env(FLOW_DIR)/setup.tcl

set mode $::env(ECO_MODE)
array set eco_source {shift 5_route.odb func 5_2_eco_shift.odb}
array set eco_result {shift 5_2_eco_shift.odb func 5_eco.odb}
if {![info exists eco_source($mode)]} {
  error "ECO_MODE must be shift or func, not $mode"
}
if {$mode == "shift"} {
  set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] shift.sdc]
}
load_design $eco_source($mode)
puts "ECO in $mode mode on $eco_source($mode) with [file tail $::env(SDC_FILE)]"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction as in the finish stage: the kit's nominal rules, scaled by corner.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set capacitance_scale {slow 1.12 fast 0.88}
set spef_dir $::env(OBJECTS_DIR)/eco_$mode
file mkdir $spef_dir

proc extract {} {
  global rcx_rules capacitance_scale spef_dir
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_dir/typ.spef
  foreach corner {slow fast} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale($corner) PF/" \
      $spef_dir/typ.spef > $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}
# Global routing with the routing stage's layers; it routes only the nets
# that have no wires. CUGR left one such net, from a receive pad to a new
# hold buffer, without a guide (GRT-0076), and FastRoute is used instead.
proc route_globally {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -allow_congestion -verbose
}

# Both corners are loaded here, so the forwarded tx_clk takes one corner's
# latency at the other and the transmit outputs show false setup and hold
# misses. Repair leaves them to sign-off's own corners.
set_false_path -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------

# Each net's pins and their cells' places and masters are recorded, so that
# only the nets the repair touches lose their wires.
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
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers

# Only new and resized cells move, the rest stay where they were routed.
proc legalize {} {
  global block master_before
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
}

# A change of cells is followed by legal places and an incremental global
# route of the nets it touched, as in the routing stage.
proc settle {} {
  legalize
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Function: clock fanout
# ------------------------------------------------------------------------------

# The tree builder drives up to 16 leaf buffers from the first buffer of some
# gated and read-clock trees, over the kit's fanout limit of 8. The loads of
# such a net are split into groups of at most 8 by position, and each group
# gets a buffer of the driver's size at its centre.
set max_fanout 8
set clock_splits 0

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of at most size, cut along the wider side at the median, recursively.
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [centre_of [[$iterm getInst] getBBox]] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

if {$mode == "func"} {
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set driver [driver_of $net]
    if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A macro's clock pins stay on their own buffer beside the macro.
    set on_macro 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] getType] == "BLOCK"} {
        set on_macro 1
      }
    }
    if {$on_macro} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set groups [split_groups $loads $max_fanout]
    if {[llength $groups] > $max_fanout} {
      puts "clock net [$net getName]: [llength $loads] loads need more than one level, left"
      continue
    }
    set k 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "eco_clock_split_${clock_splits}_$k"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block $name]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      incr k
    }
    puts "clock net [$net getName]: [llength $loads] loads split under $k buffers"
    incr clock_splits
  }
  puts "clock nets split: $clock_splits"
  global_connect
  # The new buffers get legal places before the global route reads them.
  legalize
}

# ------------------------------------------------------------------------------
# Timing before the repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "before the repair, placement parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Shift: hold
# ------------------------------------------------------------------------------

# In shift the core clock reaches every domain through its clock mux, and
# the trees of the domains end at different times. The shifted paths are the
# scan paths into SCD and the lockup latches, and only they are repaired here.
# The functional D inputs of the scan flops and the macro pins also show hold
# misses in shift, since the Liberty views keep their checks whatever the
# scan enable, but shift never captures them; delay on them would only cost
# setup in operation (3.7 ns on the crossings into the SPI and transmit
# domains in a trial on the tree-stage database). They are left out of this
# session's repair only, with an exception that sign-off never reads.
if {$mode == "shift"} {
  set not_shifted {}
  foreach pin [all_registers -data_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] ||
        ([string match sg13g2_sdf* $cell] && [get_property $pin name] == "D")} {
      lappend not_shifted $pin
    }
  }
  puts "shift: [llength $not_shifted] functional and macro data pins left out of the hold repair"
  set_false_path -hold -to $not_shifted
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
  settle
}

# ------------------------------------------------------------------------------
# Function: slew, capacitance, setup and hold
# ------------------------------------------------------------------------------

if {$mode == "func"} {
  # The functional constraints hold test_mode low, on the port and on the
  # pad's core pin, which makes the test_mode net a constant that repair
  # skips (3.08 ns of slew at the pad's core pin in flow run 16). The case
  # is lifted for the slew and load repair only.
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_pins u_pad_test_mode/p2c]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
  settle

  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  settle
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
  settle
}

puts "after the repair, placement parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of changed nets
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
puts "nets that lose their wires: $rerouted"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

if {$mode == "func"} {
  # The global router routes the nets that have no wires, and the detailed
  # router keeps the wires that are there. Decap and fill go back before
  # detailed routing, where decap stays clean of Metal1 spacing.
  route_globally
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
  detailed_route \
    -output_drc $reports_dir/5_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
  check_antennas -report_file $reports_dir/5_eco_antenna.rpt

  # The extracted figures are a report only; sign-off extracts on its own.
  if {[catch {
    extract
    puts "after the ECO, extracted:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  } message]} {
    puts "after the ECO: no extracted report: $message"
  }
} else {
  global_connect
}

report_design_area
save_design $eco_result($mode)
