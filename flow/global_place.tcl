# ==============================================================================
# global_place.tcl
# Macro interface registers and timing-driven global placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 2_5_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro interface registers
# ------------------------------------------------------------------------------

# Every register that takes a macro output straight into D, the read
# register and the self-test capture register alike, and every register
# that drives a macro input from Q and no other macro, is placed by script
# in a band along the macro's pin edge, under its pin. Left to the placer,
# 74 read registers of the lowest frame-store row stood across the macro
# from its pins (flow run 18), with read nets of up to 462 fF, the Metal4
# crossings where the router's shorts lay, and the latest arrivals of the
# core clock; and with the read registers bound, each lowest-row macro
# still had all 64 of its self-test capture nets across it (flow run 20).
# A clock gate that clocks only one macro's registers is placed in the
# band's middle. The cells are fixed for global placement, which then builds
# the logic round them, and freed again for legalization.
set band_gap [expr {round(12 * $dbu)}]
set band_rows 6

proc register_pin {inst name} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfr} $master]} {
    return ""
  }
  return [$inst findITerm $name]
}

proc macro_bound {macro} {
  set bound {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set flops {}
    set macros 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getType] == "BLOCK"} {
        incr macros
        continue
      }
      set pin [[$other getMTerm] getName]
      if {[$iterm isOutputSignal] && $pin == "D" && [register_pin $inst D] != ""} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && $pin == "Q" && [register_pin $inst Q] != ""} {
        lappend flops $inst
      }
    }
    set single [expr {[$iterm isOutputSignal] || [llength $flops] == 1}]
    if {[llength $flops] > 0 && $single && $macros == 1} {
      set box [$iterm getBBox]
      foreach flop $flops {
        lappend bound [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $bound
}

# Row segments by height, for the rows outside the macros' cut
set row_height 0
set site_width 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  lappend segments($y) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}

proc segment_at {y x width} {
  global segments
  if {![info exists segments($y)]} {
    return ""
  }
  foreach segment $segments($y) {
    lassign $segment low high orient
    if {$x >= $low && $x + $width <= $high} {
      return $segment
    }
  }
  return ""
}

set bound_cells 0
set bound_gates 0
set fixed {}
set interface_list [open $results_dir/macro_interface.txt w]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] != "BLOCK"} {
    continue
  }
  set outline [$macro getBBox]
  set bound [macro_bound $macro]
  if {[llength $bound] == 0} {
    continue
  }

  set pin_y [lindex $bound 0 2]
  set below [expr {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y}]

  # Band rows, nearest first
  set rows {}
  set origin [[lindex [$block getRows] 0] getOrigin]
  set row_y0 [lindex $origin 1]
  if {$below} {
    set top [expr {[$outline yMin] - $band_gap}]
    set y [expr {$row_y0 + (($top - $row_y0) / $row_height) * $row_height - $row_height}]
    for {set index 0} {$index < $band_rows} {incr index} {
      lappend rows [expr {$y - $index * $row_height}]
    }
  } else {
    set bottom [expr {[$outline yMax] + $band_gap}]
    set y [expr {$row_y0 + (($bottom - $row_y0 + $row_height - 1) / $row_height) * $row_height}]
    for {set index 0} {$index < $band_rows} {incr index} {
      lappend rows [expr {$y + $index * $row_height}]
    }
  }

  # Registers in pin order, each into the row that leaves it nearest its pin
  foreach row_y $rows {
    set row_end($row_y) [$outline xMin]
  }
  set flops {}
  foreach entry [lsort -integer -index 1 $bound] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_y $rows {
      set x [expr {max($target - $width / 2, $row_end($row_y))}]
      set x [expr {(($x + $site_width - 1) / $site_width) * $site_width}]
      set segment [segment_at $row_y $x $width]
      if {$segment == ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target)}]
      if {$best == "" || $cost < [lindex $best 0] - 5 * $dbu} {
        set best [list $cost $row_y $x [lindex $segment 2]]
      }
    }
    if {$best == ""} {
      error "no band row left for [$inst getName] at [$macro getName]"
    }
    lassign $best cost row_y x orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set row_end($row_y) [expr {$x + $width}]
    lappend flops $inst
    lappend fixed $inst
    puts $interface_list "[$macro getName] [$inst getName] [expr {$below ? "below" : "above"}]"
    incr bound_cells
  }

  # The clock gate of these registers alone. The gates are taken in the
  # order of their names: sorted as database handles, whose text holds a
  # memory address, their order, and so their places in the band row,
  # changed from one run to the next (flow run 38).
  set gate_names {}
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    foreach other [$clock getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_*lgcp* [[[$other getInst] getMaster] getName]]} {
        lappend gate_names [[$other getInst] getName]
      }
    }
  }
  foreach gate_name [lsort -unique $gate_names] {
    set gate [$block findInst $gate_name]
    set sinks 0
    set own 1
    set clock [[$gate findITerm GCLK] getNet]
    foreach other [$clock getITerms] {
      if {[$other isInputSignal]} {
        incr sinks
        if {[lsearch -exact $flops [$other getInst]] < 0} {
          set own 0
        }
      }
    }
    if {!$own} {
      continue
    }
    set row_y [lindex $rows end]
    set width [[$gate getMaster] getWidth]
    set x [expr {(([$outline xMin] + [$outline xMax]) / 2 / $site_width) * $site_width}]
    set x [expr {max($x, $row_end($row_y))}]
    set segment [segment_at $row_y $x $width]
    if {$segment == ""} {
      error "no band row left for [$gate getName] at [$macro getName]"
    }
    $gate setOrient [lindex $segment 2]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    set row_end($row_y) [expr {$x + $width}]
    lappend fixed $gate
    incr bound_gates
  }
  puts [format "%-60s %3d registers in %d band rows %s" [$macro getName] [llength $flops] \
    $band_rows [expr {$below ? "below" : "above"}]]
}
close $interface_list
puts "macro interface: $bound_cells registers and $bound_gates clock gates placed"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement

# New buffers need their supply pins on the nets.
global_connect

report_design_area
report_worst_slack -max
report_tns

save_design 3_1_global_place.odb
