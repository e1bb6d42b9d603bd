# ==============================================================================
# handoff.tcl
# Hand-off netlists, abstract, pad table and timing views
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# Each corner runs in a session of its own that loads only that corner's
# Liberty files. With several corners loaded, write_timing_model gives every
# view the slow corner's clock-to-output, and the transmit ports, timed
# against tx_clk on its own output, show up to 3.4 ns of false miss.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  array set stdcell_lib {
    slow sg13g2_stdcell_slow_1p08V_125C   typ sg13g2_stdcell_typ_1p20V_25C   fast sg13g2_stdcell_fast_1p32V_m40C
  }
  array set io_lib {
    slow sg13g2_io_slow_1p08V_3p0V_125C   typ sg13g2_io_typ_1p2V_3p3V_25C    fast sg13g2_io_fast_1p32V_3p6V_m40C
  }
  array set sram_libs [list slow $::env(ADDITIONAL_SLOW_LIBS) typ $::env(ADDITIONAL_TYP_LIBS) fast $::env(ADDITIONAL_FAST_LIBS)]

  read_liberty $platform_dir/lib/$stdcell_lib($corner).lib
  read_liberty $platform_dir/lib/$io_lib($corner).lib
  foreach lib $sram_libs($corner) {
    read_liberty $lib
  }
  read_db $results_dir/final.odb
  # Operation as sign-off times it: func.sdc, then func_scan.sdc.
  read_constraints
  read_sdc [file dirname $::env(SDC_FILE)]/func_scan.sdc
  set_propagated_clock [all_clocks]
  read_spef $results_dir/final_$corner.spef

  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
  file copy -force $results_dir/final_$corner.spef $handoff_dir/${design}_$corner.spef

  # Port paths
  set report [open $handoff_dir/port_timing_$corner.txt w]
  puts $report "# Worst port paths of the functional mode at the $corner corner, in ns."
  puts $report [format "%-10s %-6s %9s  %s" "# ports" check slack endpoint]
  foreach {group direction names} {
    receive  -from {rx_valid rx_sol rx_sof rx_velocity[*] rx_power[*] rx_bmode[*]}
    transmit -to   {tx_valid tx_sol tx_sof tx_rgb[*]}
    spi_mosi -from spi_mosi
    spi_miso -to   spi_miso
  } {
    foreach {check path_delay} {setup max hold min} {
      set path [lindex [find_timing_paths $direction [get_ports $names] -path_delay $path_delay \
        -group_path_count 1 -sort_by_slack] 0]
      if {$path == ""} {
        error "no $check path $direction $names"
      }
      puts $report [format "%-10s %-6s %9.3f  %s" $group $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report
  exit
}

read_db $results_dir/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlists and abstract
# ------------------------------------------------------------------------------

# Both netlists leave out the cells that carry no logic, as the finish stage
# does for final.v.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
set physical_cells [lsort -unique $physical_cells]
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
write_verilog -remove_cells $physical_cells -include_pwr_gnd $handoff_dir/${design}_pg.v

write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# ------------------------------------------------------------------------------
# Pad table
# ------------------------------------------------------------------------------

# Each pad takes the side of the die edge nearest to its centre, and its
# signal from the net on its bond pad, so supply pads get their rail.
set die    [$block getDieArea]
set rows   {}
set faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set edge_distance [list \
    west  [expr {$x - [$die xMin] / double($dbu)}] \
    north [expr {[$die yMax] / double($dbu) - $y}] \
    east  [expr {[$die xMax] / double($dbu) - $x}] \
    south [expr {$y - [$die yMin] / double($dbu)}]]
  set side west
  foreach {name distance} $edge_distance {
    if {$distance < [dict get $edge_distance $side]} {
      set side $name
    }
  }

  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond == "NULL"} {
    lappend faults "[$inst getName] has no bond pad"
    continue
  }
  set bond_net [[lindex [$bond getITerms] 0] getNet]
  if {$bond_net == "NULL"} {
    lappend faults "bond pad of [$inst getName] is on no net"
    continue
  }
  set bond_box [$bond getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]

  # Clockwise from the south-west corner: west upwards, north eastwards,
  # east downwards, south westwards.
  set rank [lsearch {west north east south} $side]
  set along [dict get {west 1 north 1 east -1 south -1} $side]
  set key [expr {$along * ($side in {west east} ? $y : $x)}]
  lappend rows [list $rank $key $side [$bond_net getName] $master [$inst getName] $x $y $bond_x $bond_y]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set table_file [open $handoff_dir/pad_order.txt w]
puts $table_file "# Generated by flow/handoff.tcl from final.odb. Pad order clockwise from the south-west corner."
puts $table_file "# Coordinates are the I/O cell centres and the bond-pad centres on the die, in um."
puts $table_file [format "%-4s %-6s %-16s %-20s %-28s %9s %9s %9s %9s" "#" side signal master instance x y bond_x bond_y]
set number 1
foreach row $rows {
  lassign $row rank key side signal master inst_name x y bond_x bond_y
  puts $table_file [format "%-4d %-6s %-16s %-20s %-28s %9.1f %9.1f %9.1f %9.1f" \
    $number $side $signal $master $inst_name $x $y $bond_x $bond_y]
  set generated($number) [list $number $side $signal $master $inst_name \
    [format %.1f $x] [format %.1f $y]]
  incr number
}
close $table_file

# ------------------------------------------------------------------------------
# Pad table against the pad stage
# ------------------------------------------------------------------------------

# The committed file holds the first seven columns. A pad moved or swapped
# after the pad stage shows here as a row that differs.
set committed_file [open $::env(FLOW_DIR)/pad_order.txt r]
set committed_count 0
while {[gets $committed_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] == ""} {
    continue
  }
  incr committed_count
  set fields [regexp -all -inline {\S+} $line]
  set number [lindex $fields 0]
  if {![info exists generated($number)]} {
    lappend faults "pad $number of flow/pad_order.txt is not in the database"
  } elseif {[join $generated($number)] ne [join $fields]} {
    lappend faults "pad $number: flow/pad_order.txt has \"[join $fields]\", the database \"[join $generated($number)]\""
  }
}
close $committed_file

set pad_count [llength $rows]
if {$committed_count != $pad_count} {
  lappend faults "flow/pad_order.txt lists $committed_count pads, the database holds $pad_count"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set matches [lsearch -all -exact -index 3 $rows [$bterm getName]]
  if {[llength $matches] != 1} {
    lappend faults "port [$bterm getName] is on [llength $matches] pads"
  }
}

if {[llength $faults] > 0} {
  puts "FAIL: pad table"
  foreach fault $faults {
    puts "  $fault"
  }
  error "pad table differs from the database or flow/pad_order.txt"
}
puts "pad table: $pad_count pads, matches flow/pad_order.txt"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_file [open $handoff_dir/spare_cells.txt w]
puts $spare_file "# Generated by flow/handoff.tcl from final.odb. Spare cells by cluster."
puts $spare_file "# Coordinates are the cell centres on the die, in um."
puts $spare_file [format "%-9s %-28s %-18s %9s %9s" "# cluster" instance master x y]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    lappend spares [list $cluster [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {[llength $spares] == 0} {
  error "no spare cells in the database"
}
foreach spare [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]] {
  puts $spare_file [format "%-9d %-28s %-18s %9.2f %9.2f" {*}$spare]
}
close $spare_file
puts "spare cells: [llength $spares]"
