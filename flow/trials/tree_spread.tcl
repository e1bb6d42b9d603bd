# ==============================================================================
# tree_spread.tcl
# Trial only, outside the build and CI: the core clock's sink arrivals on a
# saved database, at the slow corner on placement parasitics
# ==============================================================================

# Loads the database named by PROBE_ODB from the results folder with the
# functional constraints, propagated clocks and sign-off's 5% derates,
# estimates the wires from placement and prints the core clock's earliest
# and latest sinks (registers that only core_clk reaches, spare flops
# aside, and the macros' clock pins, as the ECO's spread counts them),
# percentiles, the count of sinks more than 0.35 to 0.50 ns after the
# earliest, and the leaf nets of the 100 latest sinks. Run it in the
# environment of make (FLOW_DIR, RESULTS_DIR, SDC_FILE and the kit views),
# for example on 4_cts.odb after the tree stage. Flow run 61 ran it at
# 8b74726 on the tree stage's results with and without the gate copies.

source $::env(FLOW_DIR)/setup.tcl
load_design $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_ocv
estimate_parasitics -placement

set foreign [dict create]
foreach other [all_clocks] {
  if {[get_full_name $other] != "core_clk"} {
    foreach pin [all_registers -edge_triggered -clock $other -clock_pins] {
      dict set foreign [get_full_name $pin] 1
    }
  }
}
set rows {}
foreach pin [all_registers -edge_triggered -clock [get_clocks core_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $foreign $name] || [string match spare_* $name]} {
    continue
  }
  lappend rows [list [get_property $pin arrival_max_rise] $name]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] == 1} {
      lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}
if {[llength $rows] == 0} {
  error "no core clock sink found"
}
set rows [lsort -real -index 0 $rows]
set n [llength $rows]
set lo [lindex $rows 0 0]
set hi [lindex $rows end 0]
puts [format "SPREAD %.3f to %.3f = %.3f ns over %d sinks" $lo $hi [expr {$hi - $lo}] $n]
foreach row [lrange $rows 0 9] {
  puts [format "EARLY %.3f %s" {*}$row]
}
foreach row [lrange $rows end-24 end] {
  puts [format "LATE %.3f %s" {*}$row]
}
foreach q {0.01 0.05 0.5 0.95 0.99} {
  puts [format "PCT %.2f %.3f" $q [lindex $rows [expr {int($q * ($n - 1))}] 0]]
}
foreach window {0.35 0.40 0.45 0.50} {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] > $lo + $window} {
      incr count
    }
  }
  puts [format "OVER lo+%.2f: %d" $window $count]
}
set leaf_nets [dict create]
foreach row [lrange $rows end-99 end] {
  dict incr leaf_nets [get_full_name [get_nets -of_objects [get_pins [lindex $row 1]]]]
}
dict for {net count} $leaf_nets {
  puts "LATENET $count $net"
}
