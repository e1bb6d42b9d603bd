# ==============================================================================
# cts.tcl
# Spare cells, clock trees and post-tree repair
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc pad_cell {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad cell"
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

# ------------------------------------------------------------------------------
# Free locations
# ------------------------------------------------------------------------------

# Macros with their 10 um row cut, and the placement blockages between them,
# hold no clock buffer and no spare cell.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - [um 10]}] [expr {[$box yMin] - [um 10]}] \
                            [expr {[$box xMax] + [um 10]}] [expr {[$box yMax] + [um 10]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x y} {
  global obstacles core
  set margin [um 20]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin ||
      $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Nearest free point, searched on square rings 10 um apart.
proc free_point {x y} {
  set step [um 10]
  for {set ring 0} {$ring <= 150} {incr ring} {
    set best {}
    set reach [expr {$ring * $step}]
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $step}] -$reach [expr {$i * $step}] $reach \
                            -$reach [expr {$i * $step}] $reach [expr {$i * $step}]] {
        if {![is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$best == {} || $distance < [lindex $best 0]} {
          set best [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
    if {$best != {}} {
      return [lrange $best 1 2]
    }
  }
  error "no free point within 1.5 mm of $x $y"
}

proc place_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A chain of count delay buffers at x y below upstream, whose last net is
# returned.
proc delay_chain {upstream x y prefix count} {
  global block delay_master
  for {set k 0} {$k < $count} {incr k} {
    set delay [place_cell $block $delay_master ${prefix}_buffer_$k $x $y]
    [$delay findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${prefix}_$k]
    [$delay findITerm X] connect $upstream
  }
  return $upstream
}

# ------------------------------------------------------------------------------
# Core clock net
# ------------------------------------------------------------------------------

set core_pad       [pad_cell $block core_clk]
set core_clock_net [[$core_pad findITerm p2c] getNet]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters stand on a grid of about 250 um, refined until they make 2.6% of
# the logic cells, which leaves the share above 2% after the tree and the
# repairs add their buffers. Spare flops hang on the clock and stay free of
# dont_touch, which would stop the tree builder.
set spare_masters {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_buf_1
}
set spare_share 0.026

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" && ![string match sg13g2_fill* [$master getName]] &&
      ![string match sg13g2_decap* [$master getName]] && [$master getName] != "sg13g2_antennanp"} {
    incr logic_cells
  }
}
set per_cluster [llength $spare_masters]
set clusters_needed [expr {int(ceil($spare_share * $logic_cells / ($per_cluster * (1 - $spare_share))))}]

set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_w / 250.0))}]
set rows    [expr {int(ceil($core_h / 250.0))}]
while {$columns * $rows < $clusters_needed} {
  incr columns
  incr rows
}

set cluster 0
set spare_fixed {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lassign [free_point [expr {[$core xMin] + round(($i + 0.5) * [$core dx] / $columns)}] \
                        [expr {[$core yMin] + round(($j + 0.5) * [$core dy] / $rows)}]] x y
    set prefix "spare_${cluster}"
    set tie_lo [place_cell $block sg13g2_tielo ${prefix}_tie_lo $x $y]
    set tie_hi [place_cell $block sg13g2_tiehi ${prefix}_tie_hi $x $y]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie_lo findITerm L_LO] connect $low
    [$tie_hi findITerm L_HI] connect $high
    lappend spare_fixed $tie_lo $tie_hi
    set k 0
    foreach master $spare_masters {
      set inst [place_cell $block $master ${prefix}_[string range $master 7 end]_$k \
        [expr {$x + $k * [um 6]}] $y]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $core_clock_net }
          RESET_B { $iterm connect $high }
          default { $iterm connect $low }
        }
      }
      if {![string match *sdf* $master]} {
        lappend spare_fixed $inst
      }
      incr k
    }
    incr cluster
  }
}
puts [format "spares: %d clusters of %d cells on a %d by %d grid, %d logic cells before" \
  $cluster $per_cluster $columns $rows $logic_cells]

# The spare cells take their supplies here, before they are marked
# dont_touch, which global_connect respects: in flow run 18 the marked
# cells' 2,592 supply pins stayed on no net.
global_connect
foreach inst $spare_fixed {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst $spare_fixed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins of spare cells are on no net"
}

# ------------------------------------------------------------------------------
# Clock gates at their sinks
# ------------------------------------------------------------------------------

# A clock gate left where the placer put it, beside its enable logic, stood
# up to 310 um from the registers it clocks, and its gated tree then ended
# up to 0.7 ns after the others (flow run 19). Each gate moves to the free
# point nearest its registers' centre.
# A gate whose registers lie far apart drives a gated tree as wide as they
# are, and the registers at its far end come late: in flow run 59 seven
# persistence power registers on the s15 gate, about 400 um from their
# tree's buffers, set the core clock's late end after every ECO round, and
# at the tree stage the late end was the s12 gate's registers (whose
# registers lie up to 1,130 um from their centre). Such a gate's registers
# are split in halves along the wider side of their spread, again and
# again, until each group lies within gate_reach of its centre or a half
# would hold fewer than gate_min_group registers, and each group after the
# first gets a copy of the gate, with the same inputs; the copy belongs to
# the same enable and stands at its group's centre below.
set gate_reach     [um 300]
set gate_min_group 4

proc gate_groups {points} {
  global gate_reach gate_min_group
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy))}]
  }
  if {$reach <= $gate_reach || $count < 2 * $gate_min_group} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {$count / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [gate_groups [lrange $sorted $half end]]]
}

set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  set groups [gate_groups $points]
  for {set g 1} {$g < [llength $groups]} {incr g} {
    set name "[$inst getName]_copy_$g"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy_$g"]
    [$copy findITerm GCLK] connect $net
    foreach point [lindex $groups $g] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[lrange [lindex $groups $g 0] 1 2]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  if {[llength $groups] > 1} {
    puts [format "%s: %d registers in %d groups" [$inst getName] [llength $points] [llength $groups]]
  }
}
puts "clock gate copies: $gate_copies"

set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated == "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of [[$iterm getInst] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [free_point [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_gates
}
unset sum_x sum_y count
puts "clock gates moved to their sinks: $moved_gates"
detailed_placement -max_displacement {1000 1000}

# ------------------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------------------

# The trunk leaves the south-west pad northwards along the core edge, then
# runs east to the root, which stands at the free point nearest the core
# centre. Buffers sit every 500 um of the path.
set trunk_master sg13g2_buf_16
set trunk_step   [um 500]

lassign [centre_of [[$core_pad findITerm p2c] getBBox]] pad_x pad_y
lassign [free_point {*}[centre_of $core]] root_x root_y
lassign [free_point $pad_x [expr {[$core yMin] + [um 20]}]] start_x start_y

set path_points {}
set vertical [expr {abs($root_y - $start_y)}]
set horizontal [expr {abs($root_x - $start_x)}]
set length [expr {$vertical + $horizontal}]
set steps [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
for {set s 1} {$s <= $steps} {incr s} {
  set along [expr {$s * $length / $steps}]
  if {$along <= $vertical} {
    set point [list $start_x [expr {$start_y + ($root_y > $start_y ? $along : -$along)}]]
  } else {
    set rest [expr {$along - $vertical}]
    set point [list [expr {$start_x + ($root_x > $start_x ? $rest : -$rest)}] $root_y]
  }
  lappend path_points [free_point {*}$point]
}

set core_sinks [$core_clock_net getITerms]
set upstream $core_clock_net
set clock_rule_nets {}
set index 0
foreach point $path_points {
  set buffer [place_cell $block $trunk_master core_clock_trunk_buffer_$index {*}$point]
  [$buffer findITerm A] connect $upstream
  set upstream [odb::dbNet_create $block core_clock_trunk_$index]
  [$buffer findITerm X] connect $upstream
  lappend clock_rule_nets $upstream
  incr index
}
set root_net $upstream

# ------------------------------------------------------------------------------
# H-tree and quadrant taps
# ------------------------------------------------------------------------------

# Each sink of the core clock is given to the quadrant round the root that
# holds it. A tap stands at the free point nearest the centroid of its
# quadrant's sinks, and the two taps of a side share one branch buffer.
proc quadrant_of {x y} {
  global root_x root_y
  return [expr {($x >= $root_x ? 1 : 0) + ($y >= $root_y ? 2 : 0)}]
}

foreach quadrant {0 1 2 3} {
  set quadrant_sinks($quadrant) {}
  set sum_x($quadrant) 0.0
  set sum_y($quadrant) 0.0
}
foreach iterm $core_sinks {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [centre_of [$iterm getBBox]] x y
  set quadrant [quadrant_of $x $y]
  lappend quadrant_sinks($quadrant) $iterm
  set sum_x($quadrant) [expr {$sum_x($quadrant) + $x}]
  set sum_y($quadrant) [expr {$sum_y($quadrant) + $y}]
}

foreach quadrant {0 1 2 3} {
  set count [llength $quadrant_sinks($quadrant)]
  if {$count == 0} {
    set tap_point($quadrant) [free_point $root_x $root_y]
  } else {
    set tap_point($quadrant) [free_point [expr {round($sum_x($quadrant) / $count)}] \
                                         [expr {round($sum_y($quadrant) / $count)}]]
  }
}

# Clock wires keep off the macros. A vertical wire across a frame-store
# macro, where Metal4 is closed to signals, went round it: in flow run 22 the
# west branch net, drawn straight over two macros from a branch buffer in
# the channel, came to 0.75 pF and 1.2 ns, which placement parasitics did
# not show, and the west quadrants ended 0.8 ns after the east ones. Each
# branch buffer therefore stands in a column that no macro crosses between
# its taps, and a tap away from that column is fed through a corner buffer
# on the tap's own row, so that every wire of the H-tree is straight and
# clear of the macros.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The x nearest to x at which a vertical wire from y1 to y2 keeps 10 um
# off every macro.
proc clear_column {x y1 y2} {
  global macro_boxes core
  set margin [um 10]
  set low  [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set spans {}
  foreach box $macro_boxes {
    lassign $box x1 b1 x2 b2
    if {$b2 + $margin > $low && $b1 - $margin < $high} {
      lappend spans [list [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
    }
  }
  set candidates [list $x]
  foreach span $spans {
    lappend candidates [expr {[lindex $span 0] - [um 1]}] [expr {[lindex $span 1] + [um 1]}]
  }
  set best {}
  foreach candidate $candidates {
    if {$candidate < [$core xMin] + [um 20] || $candidate > [$core xMax] - [um 20]} {
      continue
    }
    set blocked 0
    foreach span $spans {
      if {$candidate > [lindex $span 0] && $candidate < [lindex $span 1]} {
        set blocked 1
      }
    }
    if {!$blocked && ($best == {} || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  if {$best == {}} {
    error "no column clear of the macros between [expr {$low / 1000.0}] and [expr {$high / 1000.0}] um"
  }
  return $best
}

# Whether a horizontal wire at y from x1 to x2 keeps 10 um off every macro.
proc clear_row {y x1 x2} {
  global macro_boxes
  set margin [um 10]
  foreach box $macro_boxes {
    lassign $box b1 y1 b2 y2
    if {$y > $y1 - $margin && $y < $y2 + $margin &&
        max($x1, $x2) > $b1 - $margin && min($x1, $x2) < $b2 + $margin} {
      return 0
    }
  }
  return 1
}

set branch_nets {}
foreach side {west east} quadrants {{0 2} {1 3}} {
  lassign $quadrants lower upper
  set branch_x [expr {([lindex $tap_point($lower) 0] + [lindex $tap_point($upper) 0]) / 2}]
  set branch_x [clear_column $branch_x [lindex $tap_point($lower) 1] [lindex $tap_point($upper) 1]]
  lassign [free_point $branch_x $root_y] x y
  if {![clear_row $root_y $root_x $x]} {
    puts "note: the wire from the root to the $side branch crosses a macro"
  }
  set branch [place_cell $block $trunk_master core_clock_branch_buffer_$side $x $y]
  [$branch findITerm A] connect $root_net
  set branch_net($side) [odb::dbNet_create $block core_clock_branch_$side]
  [$branch findITerm X] connect $branch_net($side)
  lappend clock_rule_nets $branch_net($side)
  puts [format "%s branch at %.1f %.1f um" $side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach quadrant $quadrants {
    set tap_side($quadrant) $side
    set quadrant_feed($quadrant) $branch_net($side)
    lassign $tap_point($quadrant) tap_x tap_y
    if {abs($tap_x - $x) <= [um 50]} {
      continue
    }
    if {![clear_row $tap_y $x $tap_x]} {
      puts "note: the wire from the $side branch to tap $quadrant crosses a macro"
    }
    lassign [free_point $x $tap_y] corner_x corner_y
    set corner [place_cell $block $trunk_master core_clock_corner_buffer_$quadrant $corner_x $corner_y]
    [$corner findITerm A] connect $branch_net($side)
    set quadrant_feed($quadrant) [odb::dbNet_create $block core_clock_corner_$quadrant]
    [$corner findITerm X] connect $quadrant_feed($quadrant)
    lappend clock_rule_nets $quadrant_feed($quadrant)
    puts [format "tap %d fed through a corner buffer at %.1f %.1f um" $quadrant \
      [expr {$corner_x / double($dbu)}] [expr {$corner_y / double($dbu)}]]
  }
}

set tap_nets {}
foreach quadrant {0 1 2 3} {
  set tap [place_cell $block $trunk_master core_clock_tap_buffer_$quadrant {*}$tap_point($quadrant)]
  [$tap findITerm A] connect $quadrant_feed($quadrant)
  set tap_net [odb::dbNet_create $block core_clock_tap_$quadrant]
  [$tap findITerm X] connect $tap_net
  lappend clock_rule_nets $tap_net
  lappend tap_nets $tap_net

  # Clock gates hang on a small tree of their own beside the tap, so that
  # their gated branches start early and end level with the ungated flops.
  # It is fed from the branch, because the tree builder would take a buffer
  # on the tap net for a sink.
  set gate_buffer [place_cell $block $trunk_master core_clock_gate_buffer_$quadrant {*}$tap_point($quadrant)]
  [$gate_buffer findITerm A] connect $quadrant_feed($quadrant)
  set gate_net($quadrant) [odb::dbNet_create $block core_clock_gates_$quadrant]
  [$gate_buffer findITerm X] connect $gate_net($quadrant)
  lappend clock_rule_nets $gate_net($quadrant)
  set gates 0
  foreach iterm $quadrant_sinks($quadrant) {
    $iterm disconnect
    if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $gate_net($quadrant)
      incr gates
    } else {
      $iterm connect $tap_net
    }
  }
  puts [format "tap %d at %.1f %.1f um, %d sinks, %d of them clock gates" $quadrant \
    [expr {[lindex $tap_point($quadrant) 0] / double($dbu)}] \
    [expr {[lindex $tap_point($quadrant) 1] / double($dbu)}] [llength $quadrant_sinks($quadrant)] $gates]
}

# ------------------------------------------------------------------------------
# Trunk wiring rule
# ------------------------------------------------------------------------------

set rule_widths {}
set rule_spacings {}
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend rule_widths   $layer_name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend rule_spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
foreach net $clock_rule_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement -max_displacement {1000 1000}
foreach net $clock_rule_nets {
  [[driver_of $net] getInst] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# Macro clock pins leave the tap nets before the tree is built, because the
# tree builder clocks macros on their own shallower branch. Each macro gets a
# buffer beside a leaf buffer of its tap after the tree is built.
set macro_pins {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] == "BLOCK"} {
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# Every net behind a clock gate or a clock mux needs its own entry, or it is
# left unbuffered. A net joins the list where it drives a clock pin.
proc drives_clock_pins {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact {CLK GATE_N} [[$iterm getMTerm] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach quadrant {0 1 2 3} {
  lappend tree_nets [$gate_net($quadrant) getName]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_IOPadIn { set pin p2c }
    sg13g2_*lgcp*  { set pin GCLK }
    sg13g2_mux2*   { set pin X }
    default        { continue }
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net != "NULL" && [lsearch -exact $tree_nets [$net getName]] < 0 && [drives_clock_pins $net]} {
    lappend tree_nets [$net getName]
  }
}
puts "clock tree nets: [llength $tree_nets]"

# Pad inputs leave the tree nets while the tree is built, because the tree
# builder clocks a pad as a macro and then crashes in its latency balancing
# (the forwarded transmit clock). They go back on their root nets after.
set pad_pins {}
foreach name $tree_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend pad_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}

# The names go as one plain string, since the tree builder looks up each
# word and a Tcl list would brace the escaped bus names.
estimate_parasitics -placement
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [join $tree_nets " "]

foreach entry $pad_pins {
  lassign $entry iterm net
  $iterm connect $net
  puts "pad pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on [$net getName]"
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Buffers below a net, down to the ones that drive sinks.
proc leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out == "NULL"} {
          continue
        }
        set feeds_buffer 0
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && [string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
            set feeds_buffer 1
          }
        }
        if {$feeds_buffer} {
          lappend next $out
        } else {
          lappend leaves $inst
        }
      }
    }
    set frontier $next
  }
  return $leaves
}

foreach entry $macro_pins {
  lassign $entry iterm net_name
  lappend pins_of([list [[$iterm getInst] getName] $net_name]) $iterm
}

set max_fanout 8
set macro_buffer 0
foreach key [lsort [array names pins_of]] {
  lassign $key macro_name net_name
  set pins $pins_of($key)
  set pin_sum_x 0
  set pin_sum_y 0
  foreach iterm $pins {
    lassign [centre_of [$iterm getBBox]] x y
    incr pin_sum_x $x
    incr pin_sum_y $y
  }
  set pin_x [expr {$pin_sum_x / [llength $pins]}]
  set pin_y [expr {$pin_sum_y / [llength $pins]}]

  set best {}
  set best_distance {}
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > $max_fanout} {
      continue
    }
    lassign [centre_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best == {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  if {$best == {}} {
    set target [$block findNet $net_name]
  } else {
    set name "macro_clock_$macro_buffer"
    incr macro_buffer
    set buffer [place_cell $block [[$best getMaster] getName] ${name}_buffer {*}[free_point $pin_x [expr {$pin_y - [um 15]}]]]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set target [odb::dbNet_create $block ${name}]
    [$buffer findITerm X] connect $target
  }
  foreach iterm $pins {
    $iterm connect $target
  }
  puts [format "%-48s %d clock pins on %s" $macro_name [llength $pins] [$target getName]]
}

# ------------------------------------------------------------------------------
# Spare flop clocks
# ------------------------------------------------------------------------------

# The tree builder clusters the spare flops with each other, one leaf net
# spanning up to three spare clusters (2,083 ps of clock slew in flow run
# 16). Each cluster's flops move instead to the nearest ungated leaf net that
# still has room for them under the limit of 8 sinks.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_sdfrbpq} [$inst getName]]} {
    lappend spare_flops_of([lindex [regexp -inline {^spare_(\d+)_} [$inst getName]] 1]) $inst
    [$inst findITerm CLK] disconnect
  }
}
set leaf_candidates {}
foreach quadrant {0 1 2 3} {
  foreach leaf [leaf_buffers [$block findNet core_clock_tap_$quadrant]] {
    set net [[$leaf findITerm X] getNet]
    lappend leaf_candidates [list $net {*}[centre_of [$leaf getBBox]]]
  }
}
set worst_spare_distance 0
foreach spare_cluster [lsort -integer [array names spare_flops_of]] {
  set flops $spare_flops_of($spare_cluster)
  lassign [centre_of [[lindex $flops 0] getBBox]] fx fy
  set best {}
  set best_distance {}
  foreach candidate $leaf_candidates {
    lassign $candidate net x y
    if {[sink_count $net] + [llength $flops] > $max_fanout} {
      continue
    }
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best == {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == {}} {
    error "no leaf net with room for the flops of spare cluster $spare_cluster"
  }
  foreach flop $flops {
    [$flop findITerm CLK] connect $best
  }
  set worst_spare_distance [expr {max($worst_spare_distance, $best_distance)}]
}
puts [format "spare flops: %d clusters on leaf nets, farthest leaf buffer %.1f um away" \
  [array size spare_flops_of] [expr {$worst_spare_distance / double($dbu)}]]

# Leaf nets that the spare flops left may have no sink now. Such a buffer
# goes, and so does a buffer above it that is left with no sink.
foreach candidate $leaf_candidates {
  set net [lindex $candidate 0]
  while {[sink_count $net] == 0} {
    set driver [driver_of $net]
    set buffer [$driver getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      break
    }
    set name [$buffer getName]
    set parent [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    $driver disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts "removed the clock buffer $name, which was left with no sink"
    set net $parent
  }
}

detailed_placement -max_displacement {1000 1000}

# ------------------------------------------------------------------------------
# Link clock tree
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/cts_link.tcl

# ------------------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------------------

# The constraints are read again once the tree exists, so that the port
# budgets count from the clock's mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

repair_clock_nets
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Ungated against gated branches
# ------------------------------------------------------------------------------

# The tree builder balances each listed net on its own, so the flops under
# the clock gates come later than those on the tap trees. Each tap gets a
# chain of delay buffers ahead of it that brings the median arrival of its
# own flops to that of the gated flops of its quadrant.
proc leaf_nets {net} {
  set nets {}
  foreach leaf [leaf_buffers $net] {
    lappend nets [[$leaf findITerm X] getNet]
  }
  return [expr {[llength $nets] > 0 ? $nets : [list $net]}]
}

proc sink_arrivals {net} {
  set arrivals {}
  foreach leaf_net [leaf_nets $net] {
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
        if {[llength $pin] == 1} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set delay_master sg13g2_buf_8
set delay_step   0.12
foreach quadrant {0 1 2 3} {
  set own [sink_arrivals [$block findNet core_clock_tap_$quadrant]]
  set gated {}
  foreach leaf_net [leaf_nets $gate_net($quadrant)] {
    foreach iterm [$leaf_net getITerms] {
      set gate [$iterm getInst]
      if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        lappend gated {*}[sink_arrivals [[$gate findITerm GCLK] getNet]]
      }
    }
  }
  if {[llength $own] == 0 || [llength $gated] == 0} {
    continue
  }
  set gap [expr {[median $gated] - [median $own]}]
  set count [expr {min(8, max(0, int(round($gap / $delay_step))))}]
  set tap [$block findInst core_clock_tap_buffer_$quadrant]
  lassign [$tap getLocation] x y
  set upstream [delay_chain [[$tap findITerm A] getNet] $x $y core_clock_delay_$quadrant $count]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $upstream
  puts [format "tap %d: own flops %.3f ns, gated flops %.3f ns, %d delay buffers" \
    $quadrant [median $own] [median $gated] $count]
}
estimate_parasitics -placement

# The taps above level each quadrant's own flops with its gated ones, but the
# quadrants differ: the north-west one, with the shortest path from the
# root, came 0.45 ns ahead of the rest (flow run 19). Every quadrant but the
# latest gets delay buffers on its branch feed, ahead of both its tap and
# its gate buffer.
set quadrant_median {}
foreach quadrant {0 1 2 3} {
  set all [sink_arrivals [$block findNet core_clock_tap_$quadrant]]
  foreach leaf_net [leaf_nets $gate_net($quadrant)] {
    foreach iterm [$leaf_net getITerms] {
      set gate [$iterm getInst]
      if {[string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        lappend all {*}[sink_arrivals [[$gate findITerm GCLK] getNet]]
      }
    }
  }
  if {[llength $all] > 0} {
    dict set quadrant_median $quadrant [median $all]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $quadrant_median]]
foreach quadrant [dict keys $quadrant_median] {
  set gap [expr {$latest - [dict get $quadrant_median $quadrant]}]
  set count [expr {min(8, max(0, int(round($gap / $delay_step))))}]
  puts [format "quadrant %d: median %.3f ns, %d delay buffers to %.3f ns" \
    $quadrant [dict get $quadrant_median $quadrant] $count $latest]
  if {$count == 0} {
    continue
  }
  set feed $quadrant_feed($quadrant)
  set heads {}
  foreach name [list core_clock_gate_buffer_$quadrant core_clock_delay_${quadrant}_buffer_0 core_clock_tap_buffer_$quadrant] {
    set inst [$block findInst $name]
    if {$inst != "NULL" && [[$inst findITerm A] getNet] == $feed} {
      lappend heads [$inst findITerm A]
    }
  }
  lassign [[$block findInst core_clock_tap_buffer_$quadrant] getLocation] x y
  set upstream [delay_chain $feed $x $y core_clock_level_$quadrant $count]
  foreach head $heads {
    $head disconnect
    $head connect $upstream
  }
}
estimate_parasitics -placement

# Gates with a shallow tree below them, a single register for some, end
# ahead of the rest. Each such gate gets delay buffers ahead of its clock
# pin that bring its registers' median to the latest quadrant's.
set levelled_gates 0
foreach quadrant {0 1 2 3} {
  foreach leaf_net [leaf_nets $gate_net($quadrant)] {
    foreach iterm [$leaf_net getITerms] {
      set gate [$iterm getInst]
      if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
      }
      set arrivals [sink_arrivals [[$gate findITerm GCLK] getNet]]
      if {[llength $arrivals] == 0} {
        continue
      }
      set count [expr {min(8, max(0, int(round(($latest - [median $arrivals]) / $delay_step))))}]
      if {$count == 0} {
        continue
      }
      lassign [$gate getLocation] x y
      set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
      set upstream [delay_chain $leaf_net $x $y ${name}_delay $count]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $upstream
      incr levelled_gates
    }
  }
}
puts "clock gates levelled: $levelled_gates"

# A leaf that the tree builder made for spare flops alone sits a level above
# the functional leaves and ends 0.4 ns early (flow run 19). Such leaves get
# delay buffers ahead of their buffer in the same way.
set levelled_leaves 0
foreach quadrant {0 1 2 3} {
  foreach leaf [leaf_buffers [$block findNet core_clock_tap_$quadrant]] {
    set arrivals [sink_arrivals [[$leaf findITerm X] getNet]]
    if {[llength $arrivals] == 0} {
      continue
    }
    set count [expr {min(8, max(0, int(round(($latest - [median $arrivals]) / $delay_step))))}]
    if {$count < 2} {
      continue
    }
    lassign [$leaf getLocation] x y
    set name [regsub -all {[^A-Za-z0-9_]} [$leaf getName] _]
    set upstream [delay_chain [[$leaf findITerm A] getNet] $x $y ${name}_delay $count]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upstream
    incr levelled_leaves
  }
}
puts "leaf nets levelled: $levelled_leaves"
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# With both corners loaded, the forwarded tx_clk takes one corner's latency
# at the other too (7.04 ns in place of about 2.5 at the fast corner), so the
# transmit outputs show false hold misses of about 4 ns and false setup
# misses of up to 0.9 ns. Repair here leaves those outputs alone, and
# sign-off times them one corner at a time.
set_false_path -setup -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]
set_false_path -hold -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20

detailed_placement -max_displacement {1000 1000}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
global_connect
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
}

save_design 4_cts.odb
