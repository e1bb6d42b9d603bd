# ==============================================================================
# resize.tcl
# Electrical and setup repair after global placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 3_1_scan_stitch.odb

# ------------------------------------------------------------------------------
# Output drivers at their pads
# ------------------------------------------------------------------------------

# The global placer leaves some output registers and scan-out muxes hundreds
# of microns from their pads, and the wire then eats the 1.4 ns that the
# transmit budget leaves beside the pad. Each pad's driver, and behind a
# scan-out mux the register that feeds it, is moved to the core edge next to
# the pad before repair and legalization. Output registers get the stronger
# scan flop, since they also drive their scan successor.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {8 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc move_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[[$inst getMaster] getName] == "sg13g2_sdfrbpq_1"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
  }
}

set db    [ord::get_db]
set moved 0
set scan_fed {}
foreach pad [$block getInsts] {
  if {[[$pad getMaster] getName] != "sg13g2_IOPadOut16mA"} {
    continue
  }
  set net [[$pad findITerm c2p] getNet]
  if {$net == "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver == "" || [[$driver getMaster] getType] != "CORE"} {
    continue
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  move_near $driver $x $y
  incr moved
  if {[string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
    $driver swapMaster [$db findMaster sg13g2_mux2_2]
    set data [[$driver findITerm A0] getNet]
    set register [driver_of $data]
    if {$register != "" && [[$register getMaster] getType] == "CORE"} {
      move_near $register $x $y
      lappend scan_fed [list $register $data $driver $x $y]
      incr moved
    }
  }
}
puts "moved $moved output drivers to their pads"

# A register moved to its pad keeps its scan successor wherever the chain put
# it. A buffer beside the register takes that load, so the long scan wire no
# longer slows the functional output.
set isolated 0
foreach entry $scan_fed {
  lassign $entry register data mux x y
  set far_pins {}
  foreach iterm [$data getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != $mux} {
      lappend far_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $far_pins] == 0} {
    continue
  }
  set name "[$register getName]_scan"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$data getName] -load_pins $far_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  incr isolated
}
puts "isolated the scan loads of $isolated output registers"

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# Functional mode holds test_mode low, on the port and on the pad's core
# pin, which makes the test_mode and scan-enable trees constants that repair
# skips, so their slew and load misses would stay. Both are released for
# this repair only.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_pad_test_mode/p2c]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Only sizing and pin swaps are used. Buffering strung chains of 20 and more
# rebuffer cells on side paths of the CORDIC, which lost 0.7 ns once placed
# legally, and with cloning the first pass had not ended after ten minutes.
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap"

global_connect

report_design_area
report_worst_slack -max
report_tns

save_design 3_2_resize.odb
