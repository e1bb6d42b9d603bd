# ==============================================================================
# third_closure_trial.tcl
# Trial only, outside the build and CI: the third round's closure round of
# flow/eco.tcl on a saved routed third-round result
# ==============================================================================

# The closure round runs inside the third session (ECO_MODE=third). To try
# it without the session's first 1.6 hours, this script loads a routed
# third-round result saved as 5_2_eco_third_routed.odb in the results
# folder, sets what the session sets before the round (margins, targets,
# diode numbers, propagated clocks, the dont-use list, the transmit
# outputs' false path, net signatures, the core clock's sinks), extracts
# it, and then runs flow/eco.tcl from the line that starts the round to
# its end, with every proc of flow/eco.tcl defined. Flow run 60 ran it at
# 9b385a0 on run 59's third-round result (runs/60_closure.rst), with the
# environment of make (FLOW_DIR, RESULTS_DIR, ..., NUM_CORES threads).
# The values below copy flow/eco.tcl's at that commit.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antenna_local.tcl
set mode third
set routes 1
array set hold_margin {shift 0.05 func 0.05 second 0.05 third 0.15 scan 0.15}
array set closure_setup {third 0.03 scan 0.0}
array set closure_hold  {third 0.05 scan 0.05}
set closure_spread 0.50
set closure_clock_slew 0.22
set closure_items {}
array set eco_result {shift 5_2_eco_shift.odb func 5_2_eco_func.odb second 5_2_eco_second.odb
                      third 5_2_eco_third.odb scan 5_eco.odb}
set routed_result 5_2_eco_third_routed.odb
set max_fanout 8
set level_spread 0.40
array set capacitance_scale {slow 1.12 fast 0.88}
set spef_dir $::env(OBJECTS_DIR)/eco_$mode
file mkdir $spef_dir

set f [open $::env(FLOW_DIR)/eco.tcl]; set text [read $f]; close $f
set lines [split $text \n]
# every proc of eco.tcl
set i 0
set n [llength $lines]
set tail_start -1
while {$i < $n} {
  set l [lindex $lines $i]
  if {[regexp {^\s*proc (\S+) } $l -> name]} {
    set chunk $l
    while {![info complete $chunk]} { incr i; append chunk \n [lindex $lines $i] }
    eval $chunk
  } elseif {$l == "if \{\$mode in \{third scan\}\} \{"} {
    set tail_start $i
  }
  incr i
}
if {$tail_start < 0} { error "closure round start not found" }

load_design $routed_result
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
renumber_diodes
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells sg13g2_buf_1]
set_false_path -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]
set moved_cells {}
record_signatures
set core_names [dict create]
foreach pin [core_sinks] { dict set core_names [get_full_name $pin] 1 }
estimate_parasitics -placement
extract $routed_result
puts "trial: extracted routed third-round result"
report_worst_slack -max
report_worst_slack -min
eval [join [lrange $lines $tail_start end] \n]
