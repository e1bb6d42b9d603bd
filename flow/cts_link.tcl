# ==============================================================================
# cts_link.tcl
# Link clock tree across the receive and transmit ends
# ==============================================================================

# ------------------------------------------------------------------------------
# Old link tree
# ------------------------------------------------------------------------------

# The tree builder may split the link clock mux into copies, one for each end,
# each with a tree of its own. Every copy, buffer and dummy load below the
# rx_clk pad is collected here, down to the clock pins of registers and clock
# gates and the tx_clk pad. The trees below the clock gates stay.
set link_pad     [pad_cell $block rx_clk]
set link_pad_net [[$link_pad findITerm p2c] getNet]

set link_muxes {}
set link_cells {}
set link_nets  {}
set link_sinks {}
set frontier   {}
foreach iterm [$link_pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend link_muxes [$iterm getInst]
    lappend frontier [[[$iterm getInst] getFirstOutput] getNet]
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend link_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] ||
        [string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
      lappend link_cells $inst
      set out [[$inst getFirstOutput] getNet]
      if {$out != "NULL"} {
        lappend frontier $out
      }
    } else {
      lappend link_sinks $iterm
    }
  }
}

# The copies are named clone_* by the tree builder. The netlist's own mux is
# kept and the copies go.
set link_mux [lindex $link_muxes 0]
foreach inst $link_muxes {
  if {![string match clone_* [$inst getName]]} {
    set link_mux $inst
  }
}
set test_clock_net [[$link_mux findITerm A1] getNet]
set source_net     [[$link_mux findITerm X] getNet]

foreach iterm $link_sinks {
  $iterm disconnect
}
foreach inst [concat $link_cells $link_muxes] {
  if {$inst != $link_mux} {
    odb::dbInst_destroy $inst
  }
}
foreach net $link_nets {
  if {$net != $source_net} {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Ends of the link
# ------------------------------------------------------------------------------

# Each sink joins the end whose clock pad is nearer. The tx_clk pad itself is
# fed from the end of the trunk.
set forward_pad [pad_cell $block tx_clk]
lassign [centre_of [[$link_pad findITerm p2c] getBBox]] receive_x receive_y
lassign [centre_of [[$forward_pad findITerm c2p] getBBox]] transmit_x transmit_y

set south_pins {}
set gate_pins  {}
set north_pins {}
foreach iterm $link_sinks {
  set inst [$iterm getInst]
  if {$inst == $forward_pad} {
    continue
  }
  lassign [centre_of [$iterm getBBox]] x y
  set to_receive  [expr {abs($x - $receive_x) + abs($y - $receive_y)}]
  set to_transmit [expr {abs($x - $transmit_x) + abs($y - $transmit_y)}]
  if {$to_transmit < $to_receive} {
    lappend north_pins $iterm
  } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend south_pins $iterm
  }
}
if {[llength $south_pins] == 0 || [llength $gate_pins] == 0 || [llength $north_pins] == 0} {
  error "link clock: [llength $south_pins] receive registers, [llength $gate_pins] clock gates,\
    [llength $north_pins] transmit registers, and each group must have some"
}

# Free point nearest the centre of the pins
proc centroid_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {max(1, [llength $iterms])}]
  return [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Inserts buffers between a tap buffer and its driver, beside the tap buffer
# or in turn at each of the given points.
proc delay_ahead_of {tail master count {points {}}} {
  global block link_delay_index link_zigzag_index link_zigzag_nets
  set upstream [[$tail findITerm A] getNet]
  set point [$tail getLocation]
  for {set k 0} {$k < $count} {incr k} {
    incr link_delay_index
    if {[llength $points] > 0} {
      set point [lindex $points [expr {$link_zigzag_index % [llength $points]}]]
      incr link_zigzag_index
    }
    set delay [place_cell $block $master link_clock_delay_buffer_$link_delay_index {*}$point]
    [$delay findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block link_clock_delay_$link_delay_index]
    [$delay findITerm X] connect $upstream
    if {[llength $points] > 0} {
      assign_ndr -ndr clock_trunk -net [$upstream getName]
      lappend link_zigzag_nets $upstream
    }
  }
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $upstream
}

set link_delay_index  0
set link_zigzag_index 0
set link_zigzag_nets  {}

# ------------------------------------------------------------------------------
# Mux and root at the receive pad
# ------------------------------------------------------------------------------

# In test mode the mux takes core_clk from the nearest quadrant tap.
lassign [free_point $receive_x $receive_y] link_x link_y
$link_mux setLocation $link_x $link_y

set nearest_tap {}
foreach quadrant {0 1 2 3} {
  set tap [$block findInst core_clock_tap_buffer_$quadrant]
  lassign [$tap getLocation] x y
  set distance [expr {abs($x - $link_x) + abs($y - $link_y)}]
  if {$nearest_tap == {} || $distance < $nearest_distance} {
    set nearest_tap $tap
    set nearest_distance $distance
  }
}
[$link_mux findITerm A1] disconnect
[$link_mux findITerm A1] connect [[$nearest_tap findITerm X] getNet]
if {$test_clock_net != "NULL" && [llength [$test_clock_net getITerms]] <= 1} {
  odb::dbNet_destroy $test_clock_net
}

set link_master sg13g2_buf_16
set link_root_buffer [place_cell $block $link_master link_clock_root_buffer $link_x $link_y]
[$link_root_buffer findITerm A] connect $source_net
set link_root_net [odb::dbNet_create $block link_clock_root]
[$link_root_buffer findITerm X] connect $link_root_net
set link_rule_nets [list $link_root_net]

# ------------------------------------------------------------------------------
# Trunk to the transmit end
# ------------------------------------------------------------------------------

# The trunk runs east along the south edge of the core, below the line-buffer
# macros, then north to the transmit registers, with a buffer every 700 um.
lassign [centroid_of $north_pins] north_x north_y
set link_horizontal [expr {abs($north_x - $link_x)}]
set link_vertical   [expr {abs($north_y - $link_y)}]
set link_length     [expr {$link_horizontal + $link_vertical}]
set link_steps      [expr {max(2, int(ceil(double($link_length) / [um 700])))}]
set link_stage      [expr {$link_length / $link_steps}]

set link_upstream $link_root_net
for {set stage 1} {$stage < $link_steps} {incr stage} {
  set along [expr {$stage * $link_stage}]
  if {$along <= $link_horizontal} {
    set point [list [expr {$link_x + ($north_x > $link_x ? $along : -$along)}] $link_y]
  } else {
    set rest [expr {$along - $link_horizontal}]
    set point [list $north_x [expr {$link_y + ($north_y > $link_y ? $rest : -$rest)}]]
  }
  set trunk_buffer [place_cell $block $link_master link_clock_trunk_buffer_$stage {*}[free_point {*}$point]]
  [$trunk_buffer findITerm A] connect $link_upstream
  set link_upstream [odb::dbNet_create $block link_clock_trunk_$stage]
  [$trunk_buffer findITerm X] connect $link_upstream
  lappend link_rule_nets $link_upstream
}
set trunk_end_net $link_upstream

set north_buffer [place_cell $block $link_master link_clock_north_buffer $north_x $north_y]
[$north_buffer findITerm A] connect $trunk_end_net
set north_net [odb::dbNet_create $block link_clock_north]
[$north_buffer findITerm X] connect $north_net
foreach iterm $north_pins {
  $iterm connect $north_net
}

# The forwarded clock leaves from the trunk end through a buffer of its own
# beside the pad, so that the transmit registers launch just after its edge.
set forward_buffer [place_cell $block $link_master link_clock_forward_buffer \
  {*}[free_point $transmit_x $transmit_y]]
[$forward_buffer findITerm A] connect $trunk_end_net
set forward_net [odb::dbNet_create $block link_clock_forward]
[$forward_buffer findITerm X] connect $forward_net
[$forward_pad findITerm c2p] connect $forward_net

# The data and the forwarded clock leave through equal pads of about 2 ns at
# the fast corner, and the 5% derates on both pad delays take 0.2 ns of hold
# margin at the pins. Two stages like the trunk's between the trunk end and
# the transmit tap give the data that much more lead over the forwarded edge.
set half_stage [expr {$link_stage / 2}]
set north_points [list [free_point [expr {$north_x - $half_stage}] $north_y] \
                       [free_point [expr {$north_x + $half_stage}] $north_y]]
delay_ahead_of $north_buffer $link_master 2 $north_points

# ------------------------------------------------------------------------------
# Receive end
# ------------------------------------------------------------------------------

# The receive end is delayed by stages built like the trunk's, a buffer and
# one stage of wire, because a plain buffer chain is about 30% faster than the
# trunk at the fast corner and would open the gap there. The stages go back and
# forth between two points half a stage either side of the receive buffer, so
# that the wire into that buffer is the same for any count.
lassign [centroid_of [concat $south_pins $gate_pins]] receive_centre_x receive_centre_y
set zigzag_points [list [free_point [expr {$receive_centre_x - $half_stage}] $receive_centre_y] \
                        [free_point [expr {$receive_centre_x + $half_stage}] $receive_centre_y]]

set receive_buffer [place_cell $block $link_master link_clock_receive_buffer $receive_centre_x $receive_centre_y]
[$receive_buffer findITerm A] connect $link_root_net
set receive_net [odb::dbNet_create $block link_clock_receive]
[$receive_buffer findITerm X] connect $receive_net
lappend link_rule_nets $receive_net

# Registers and clock gates get separate taps, so that the earlier group can
# be delayed on its own.
set south_buffer [place_cell $block $link_master link_clock_south_buffer {*}[centroid_of $south_pins]]
[$south_buffer findITerm A] connect $receive_net
set south_net [odb::dbNet_create $block link_clock_south]
[$south_buffer findITerm X] connect $south_net
foreach iterm $south_pins {
  $iterm connect $south_net
}

set link_gate_buffer [place_cell $block $link_master link_clock_gate_buffer {*}[centroid_of $gate_pins]]
[$link_gate_buffer findITerm A] connect $receive_net
set link_gate_net [odb::dbNet_create $block link_clock_gates]
[$link_gate_buffer findITerm X] connect $link_gate_net
foreach iterm $gate_pins {
  $iterm connect $link_gate_net
}

# ------------------------------------------------------------------------------
# Placement of the link buffers
# ------------------------------------------------------------------------------

foreach net $link_rule_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement -max_displacement {1000 1000}
foreach net $link_rule_nets {
  [[driver_of $net] getInst] setPlacementStatus FIRM
}

puts [format "link clock: %d receive registers, %d clock gates, %d transmit registers, %d trunk stages of %.0f um" \
  [llength $south_pins] [llength $gate_pins] [llength $north_pins] $link_steps [expr {$link_stage / double($dbu)}]]

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# The transmit registers stand beside their pads, up to 2 mm apart, and a
# leaf of eight of them spanned 900 um with a clock slew of 280 ps. The tree
# builder takes its leaf size from the fanout limit only, so the design's limit
# is lowered to four for the link trees and then set back to the kit's eight.
# Dummy loads and sink clustering are left out, because the tree builder
# crashes placing dummy loads at this fanout.
#
# The wire unit is given in whole microns, about the five rows that the first
# run chose itself. A second run in the session otherwise reads the first
# run's unit in the wrong scale and stops with CTS-0065.
set wire_unit [expr {int(round(5 * [[[ord::get_db] findMaster $link_master] getHeight] / double($dbu)))}]
set link_cts_args [lsearch -all -inline -not -exact $::env(CTS_ARGS) -sink_clustering_enable]
estimate_parasitics -placement
set_max_fanout 4 [current_design]
clock_tree_synthesis {*}$link_cts_args -dont_use_dummy_load -wire_unit $wire_unit \
  -clk_nets "link_clock_south link_clock_north"
set_max_fanout 8 [current_design]

# The tree builder leaves out the buffers of short H-tree levels, so that a
# root can drive sixteen buffers of a lower level. Such loads are split by
# position into groups of eight at most, each behind a buffer of its own,
# which adds one level to every sink of that net.
proc split_by_position {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  set placed {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $iterm $x $y]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_by_position [lrange $sorted $half end]]]
}

proc limit_fanout_below {net} {
  global block link_master link_split_index
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set loads {}
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 8} {
      foreach group [split_by_position $loads] {
        incr link_split_index
        set buffer [place_cell $block $link_master link_clock_split_buffer_$link_split_index \
          {*}[centroid_of $group]]
        set out [odb::dbNet_create $block link_clock_split_$link_split_index]
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $out
        }
        [$buffer findITerm A] connect $current
        [$buffer findITerm X] connect $out
      }
      set loads [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $loads {
      if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        lappend frontier [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
}

set link_split_index 0
limit_fanout_below $south_net
limit_fanout_below $north_net
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Receive end against transmit end
# ------------------------------------------------------------------------------

proc clock_pins_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {sg13g2_buf_*} $master] || [string match sg13g2_*lgcp* $master]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out != "NULL"} {
          lappend frontier $out
        }
      } elseif {[lsearch -exact {CLK GATE_N} [[$iterm getMTerm] getName]] >= 0} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Late arrival at the slow corner (max) and early arrival at the fast corner
# (min), averaged over the pins.
proc mean_arrival {pins {bound max}} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set sum [expr {$sum + [get_property $pin arrival_${bound}_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "link clock: no arrival at any of [llength $pins] clock pins"
  }
  return [expr {$sum / $count}]
}

proc output_arrival {inst bound} {
  return [get_property [get_pins "[$inst getName]/X"] arrival_${bound}_rise]
}

set south_clock_pins [clock_pins_below $south_net]
set gated_clock_pins [clock_pins_below $link_gate_net]
set north_clock_pins [clock_pins_below $north_net]

# Gated against ungated receive registers, at the slow corner
set gated_gap [expr {[mean_arrival $gated_clock_pins] - [mean_arrival $south_clock_pins]}]
set gated_count [expr {int(round(abs($gated_gap) / 0.10))}]
if {$gated_count > 0} {
  delay_ahead_of [expr {$gated_gap > 0 ? $south_buffer : $link_gate_buffer}] sg13g2_buf_8 $gated_count
  estimate_parasitics -placement
}

# Receive end against transmit end. Whole stages are added while they fit in
# the sum of the gaps at the two corners, so that the gaps that remain end up
# equal and opposite.
set trunk_last  [$block findInst link_clock_trunk_buffer_[expr {$link_steps - 1}]]
set stage_delay 0.0
foreach bound {max min} {
  set stage_delay [expr {$stage_delay + ([output_arrival $trunk_last $bound] - \
    [output_arrival $link_root_buffer $bound]) / ($link_steps - 1)}]
}
set receive_clock_pins [concat $south_clock_pins $gated_clock_pins]

proc receive_gap {} {
  global north_clock_pins receive_clock_pins
  set gaps {}
  foreach bound {max min} {
    lappend gaps [expr {[mean_arrival $north_clock_pins $bound] - [mean_arrival $receive_clock_pins $bound]}]
  }
  return $gaps
}

set stage_count 0
foreach round {1 2} {
  lassign [receive_gap] gap_slow gap_fast
  set count [expr {int(floor(($gap_slow + $gap_fast) / $stage_delay))}]
  puts [format "link round %d: receive end %.3f ns early at the slow corner, %.3f ns at the fast, %d stages" \
    $round $gap_slow $gap_fast $count]
  if {$count <= 0} {
    break
  }
  delay_ahead_of $receive_buffer $link_master $count $zigzag_points
  estimate_parasitics -placement
  incr stage_count $count
}

# The rest, below one stage, is taken by buffers beside the receive tap, about
# 0.10 ns at the slow corner and 0.045 ns at the fast each.
lassign [receive_gap] gap_slow gap_fast
set fine_count [expr {max(0, int(round(($gap_slow + $gap_fast) / 0.145)))}]
if {$fine_count > 0} {
  delay_ahead_of $receive_buffer sg13g2_buf_8 $fine_count
  estimate_parasitics -placement
}

detailed_placement -max_displacement {1000 1000}
foreach net $link_zigzag_nets {
  [[driver_of $net] getInst] setPlacementStatus FIRM
}
estimate_parasitics -placement

puts [format "link receive end: %d stages of %.3f ns (slow and fast summed), %d further buffers, %d between gated and ungated registers" \
  $stage_count $stage_delay $fine_count $gated_count]
foreach bound {max min} corner {slow fast} {
  puts [format "link %s: receive %.3f ns, gated %.3f ns, transmit %.3f ns" $corner \
    [mean_arrival $south_clock_pins $bound] [mean_arrival $gated_clock_pins $bound] \
    [mean_arrival $north_clock_pins $bound]]
}
