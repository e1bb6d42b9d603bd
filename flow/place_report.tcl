# ==============================================================================
# place_report.tcl
# Placed timing at the slow corner and utilization per region
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 3_place.odb

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set timing_file $reports_dir/3_place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $timing_file
report_checks -scenes fast -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -digits 3 >> $timing_file

proc worst_slack {scene delay args} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack \
    -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "      none"
  }
  return [format "%10.3f ns" [get_property [lindex $paths 0] slack]]
}

set summary [open $reports_dir/3_place_summary.txt w]
puts $summary [format "%-24s %s" "setup WNS slow" [worst_slack slow max]]
puts $summary [format "%-24s %s" "hold WNS slow" [worst_slack slow min]]
puts $summary [format "%-24s %s" "hold WNS fast" [worst_slack fast min]]
foreach group {core_clk rx_clk tx_clk spi_sclk} {
  puts $summary [format "%-24s %s" "setup WNS $group" [worst_slack slow max -path_group $group]]
}
close $summary
report_tns -max >> $reports_dir/3_place_summary.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_drv.rpt

# ------------------------------------------------------------------------------
# Utilization per region
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set S      [expr {double([$core dx]) / $dbu}]
set stack  [expr {$S - 1309}]

# Regions in core coordinates (um), S being the core side, and the units that
# belong in each. A unit's share is the part of its cell area that landed
# inside its region.
set regions [subst {
  receive          0      0    300    300 {u_core/u_rx_link/* u_core/u_input_fifo/*}
  line_buffer    300    100   1760    560 {u_core/u_filter/u_line_buffer/* u_core/u_filter/g_lane*}
  frame_store      0 $stack   1719     $S {u_core/u_persist/u_frame_store/g_macro* u_core/u_mbist/u_frame_group/*}
  persistence    500    570   1200 $stack {u_core/u_persist/*}
  filter_back   1690      0     $S    800 {u_core/u_filter/u_kernel_sum/* u_core/u_filter/u_atan2/*
                                          u_core/u_filter/u_power_avg/*}
  control       1690    800     $S   1100 {u_core/u_spi_slave/* u_core/u_regs/* u_core/u_mbist/*}
  output        1730   1100     $S     $S {u_core/u_threshold/* u_core/u_color_map/* u_core/u_output_fifo/*
                                          u_core/u_tx_link/*}
}]

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}

proc unit_of {name regions} {
  foreach {region x1 y1 x2 y2 patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return {}
}

# The read registers and the BIST group stage of the frame store sit under
# other units' hierarchy, so a name takes the first region that matches.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {double([$master getWidth]) * [$master getHeight]}] [unit_of [$inst getName] $regions]]
}

set scale [expr {double($dbu) * $dbu}]
set region_file [open $reports_dir/3_place_regions.txt w]
puts $region_file [format "%-14s %10s %10s %8s %10s %8s" region "sites um2" "cells um2" "util %" \
  "units um2" "inside %"]
foreach {name x1 y1 x2 y2 patterns} $regions {
  set rx1 [expr {$core_x + round($x1 * $dbu)}]
  set ry1 [expr {$core_y + round($y1 * $dbu)}]
  set rx2 [expr {$core_x + round($x2 * $dbu)}]
  set ry2 [expr {$core_y + round($y2 * $dbu)}]

  set site_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([overlap [$box xMin] [$box xMax] $rx1 $rx2]) * [overlap [$box yMin] [$box yMax] $ry1 $ry2]}]
    foreach blocked $hard_blockages {
      set bx1 [expr {max([$box xMin], [$blocked xMin])}]
      set bx2 [expr {min([$box xMax], [$blocked xMax])}]
      set by1 [expr {max([$box yMin], [$blocked yMin])}]
      set by2 [expr {min([$box yMax], [$blocked yMax])}]
      if {$bx2 > $bx1 && $by2 > $by1} {
        set area [expr {$area - double([overlap $bx1 $bx2 $rx1 $rx2]) * [overlap $by1 $by2 $ry1 $ry2]}]
      }
    }
    set site_area [expr {$site_area + $area}]
  }

  set cell_area 0.0
  set own_area 0.0
  set own_inside 0.0
  foreach cell $cells {
    lassign $cell x y area unit
    set in [expr {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2}]
    if {$in} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {$unit == $name} {
      set own_area [expr {$own_area + $area}]
      if {$in} {
        set own_inside [expr {$own_inside + $area}]
      }
    }
  }

  set util   [expr {$site_area > 0 ? 100.0 * $cell_area / $site_area : 0.0}]
  set inside [expr {$own_area > 0 ? 100.0 * $own_inside / $own_area : 0.0}]
  puts $region_file [format "%-14s %10.0f %10.0f %8.1f %10.0f %8.1f" $name [expr {$site_area / $scale}] \
    [expr {$cell_area / $scale}] $util [expr {$own_area / $scale}] $inside]
}
close $region_file

report_design_area
