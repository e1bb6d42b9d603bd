# ==============================================================================
# pdn.tcl
# Core ring, straps and SRAM supply stripes
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 2_4_macros.odb

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal2 lines wider than 5 um need 5 um of space beside a parallel run of
# over 50 um (TM2.bR). The ring keeps 6 um between its lines, and the straps
# stand 37.8 um apart, so no TopMetal2 shapes come closer than that.
set ring_width   10.0
set ring_space   6.0
set ring_offset  4.0
set strap_pitch  75.6
set tm1_width    4.0
set tm2_width    10.0

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths [list $ring_width $ring_width] \
  -spacings [list $ring_space $ring_space] \
  -core_offsets [list $ring_offset $ring_offset]

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which the
# core grid never reaches. Metal5 stripes cross every column and join the
# TopMetal1 straps above.
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells $sram_cells \
  -halo {10 10 10 10} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Supply pad links
# ------------------------------------------------------------------------------

# The supply pads face the core with no pin that pdngen can reach (it takes
# only pins on the cell's inner edge), and its pad connection would tie the
# ring to every signal pad's bus. Each of the 12 core supply pads is instead
# joined to its own ring line by a 30 um bar from the pad's bus pin. A VDD
# pad's bus is reached on TopMetal2 (TopMetal1 carries vss above it), a VSS
# pad's on TopMetal1. A bar that must pass the other net's line, which lies
# outside, runs on the other layer from that line. Bars keep 5 um from the
# other net's strap ends. Depths are measured from the die edge, positions
# along the side from the die origin, all in database units.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_w   [$die dx]
set die_h   [$die dy]
set core    [$block getCoreArea]
set tm1     [$tech findLayer TopMetal1]
set tm2     [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set io_offset  [expr {round(140.0 * $dbu)}]
set link_width [expr {round(30.0 * $dbu)}]
set link_space [expr {round(5.0 * $dbu)}]
set via_pitch  [expr {round(2.0 * $dbu)}]

proc side_of {box} {
  global core
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMax] <= [$core yMin]} { return south }
  return north
}

proc die_box {side depth1 depth2 along1 along2} {
  global die_w die_h
  switch $side {
    west  { return [list $depth1 $along1 $depth2 $along2] }
    east  { return [list [expr {$die_w - $depth2}] $along1 [expr {$die_w - $depth1}] $along2] }
    south { return [list $along1 $depth1 $along2 $depth2] }
    north { return [list $along1 [expr {$die_h - $depth2}] $along2 [expr {$die_h - $depth1}]] }
  }
}

proc depth_range {side box} {
  global die_w die_h
  switch $side {
    west  { return [list [$box xMin] [$box xMax]] }
    east  { return [list [expr {$die_w - [$box xMax]}] [expr {$die_w - [$box xMin]}]] }
    south { return [list [$box yMin] [$box yMax]] }
    north { return [list [expr {$die_h - [$box yMax]}] [expr {$die_h - [$box yMin]}]] }
  }
}

proc along_range {side box} {
  if {$side == "west" || $side == "east"} {
    return [list [$box yMin] [$box yMax]]
  }
  return [list [$box xMin] [$box xMax]]
}

proc net_boxes {block net_name layer} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $layer} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

proc ring_line {block net_name side layer} {
  foreach sbox [net_boxes $block $net_name $layer] {
    if {[$sbox getWireShapeType] == "RING" && [side_of $sbox] == $side} {
      return [depth_range $side $sbox]
    }
  }
  error "no $net_name ring line on the $side side"
}

# Centre of a bar inside the pin's window, nearest the pad's centre, clear of
# the other net's shapes that the bar would pass.
proc bar_centre {block net_name layer side depth1 depth2 window centre} {
  global link_width link_space
  set half [expr {$link_width / 2}]
  set blocked {}
  foreach sbox [net_boxes $block $net_name $layer] {
    lassign [depth_range $side $sbox] d1 d2
    if {$d2 <= $depth1 || $d1 >= $depth2} {
      continue
    }
    lassign [along_range $side $sbox] a1 a2
    lappend blocked [list [expr {$a1 - $link_space - $half}] [expr {$a2 + $link_space + $half}]]
  }
  set candidates [list $centre]
  foreach range $blocked {
    lappend candidates {*}$range
  }
  set best {}
  foreach candidate $candidates {
    if {$candidate < [lindex $window 0] + $half || $candidate > [lindex $window 1] - $half} {
      continue
    }
    set clear 1
    foreach range $blocked {
      if {$candidate > [lindex $range 0] && $candidate < [lindex $range 1]} {
        set clear 0
      }
    }
    if {$clear && ($best == {} || abs($candidate - $centre) < abs($best - $centre))} {
      set best $candidate
    }
  }
  if {$best == {}} {
    error "no room for a $net_name bar on the $side side at $centre"
  }
  return $best
}

# TopVia2 shapes that the grid itself laid, as boxes. Where a bar meets a ring
# line at a strap end, the grid's via array already stands there, and a cut
# of the bar's own array beside it would break the TopVia2 spacing (TV2.b,
# 520 markers in flow run 16).
proc grid_top_vias {block} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via == "NULL"} {
          set via [$sbox getBlockVia]
        }
        set top 0
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer != "NULL" && [$layer getName] == "TopVia2"} {
            set top 1
          }
        }
        if {$top} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

set grid_vias  [grid_top_vias $block]
set via_clear  [expr {round((0.45 + 1.06 + 0.1) * $dbu)}]
set skipped_cuts 0

# Cuts on a 2 um pitch inside the box, except where a grid via stands within
# the TopVia2 spacing of the cut.
proc via_array {swire box} {
  global top_via via_pitch grid_vias via_clear skipped_cuts
  lassign $box x1 y1 x2 y2
  set near {}
  foreach via $grid_vias {
    lassign $via vx1 vy1 vx2 vy2
    if {$vx2 + $via_clear > $x1 && $vx1 - $via_clear < $x2 && $vy2 + $via_clear > $y1 && $vy1 - $via_clear < $y2} {
      lappend near $via
    }
  }
  for {set x [expr {$x1 + $via_pitch}]} {$x <= $x2 - $via_pitch} {incr x $via_pitch} {
    for {set y [expr {$y1 + $via_pitch}]} {$y <= $y2 - $via_pitch} {incr y $via_pitch} {
      set clear 1
      foreach via $near {
        lassign $via vx1 vy1 vx2 vy2
        if {$x + $via_clear > $vx1 && $x - $via_clear < $vx2 && $y + $via_clear > $vy1 && $y - $via_clear < $vy2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $top_via $x $y STRIPE
      } else {
        incr skipped_cuts
      }
    }
  }
}

array set pad_net   {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
array set other_net {VDD VSS VSS VDD}
array set pin_layer [list VDD $tm2 VSS $tm1]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists pad_net([$master getName])]} {
    continue
  }
  set net  $pad_net([$master getName])
  set box  [$inst getBBox]
  set side [side_of $box]
  set ring_layer  [expr {$side == "west" || $side == "east" ? $tm1 : $tm2}]
  set cross_layer [expr {$ring_layer == $tm1 ? $tm2 : $tm1}]
  lassign [along_range $side $box] pad_start pad_end

  set pin_depth {}
  foreach mpin [[$master findMTerm [string tolower $net]] getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if {[$pin_box getTechLayer] == $pin_layer($net) && [$pin_box yMax] > [lindex $pin_depth 1]} {
        set pin_depth [list [expr {$io_offset + [$pin_box yMin]}] [expr {$io_offset + [$pin_box yMax]}]]
        set window    [list [expr {$pad_start + [$pin_box xMin]}] [expr {$pad_start + [$pin_box xMax]}]]
      }
    }
  }

  set own_line   [ring_line $block $net $side $ring_layer]
  set other_line [ring_line $block $other_net($net) $side $ring_layer]
  set crossing   [expr {[lindex $other_line 0] < [lindex $own_line 0]}]
  set link_layer [expr {$crossing ? $cross_layer : $pin_layer($net)}]

  set centre [bar_centre $block $other_net($net) $link_layer $side \
    [lindex $pin_depth 0] [lindex $own_line 1] $window [expr {($pad_start + $pad_end) / 2}]]
  set along1 [expr {$centre - $link_width / 2}]
  set along2 [expr {$centre + $link_width / 2}]

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $link_layer \
    {*}[die_box $side [lindex $pin_depth 0] [lindex $own_line 1] $along1 $along2] STRIPE
  if {$link_layer != $pin_layer($net)} {
    via_array $swire [die_box $side {*}$pin_depth $along1 $along2]
  }
  if {$link_layer != $ring_layer} {
    via_array $swire [die_box $side {*}$own_line $along1 $along2]
  }
  puts [format "%-28s %-5s %-3s %-5s on %-9s at %8.1f" [$inst getName] $side $net \
    [expr {$crossing ? "over" : "into"}] [$link_layer getName] [expr {double($centre) / $dbu}]]
}

puts "supply pad links: $skipped_cuts TopVia2 cuts left out beside the grid's own vias"

check_power_grid -net VDD
check_power_grid -net VSS

save_design 2_5_pdn.odb
