# ==============================================================================
# image_units.tcl
# Placed picture coloured by unit
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_db $results_dir/$::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight groups 0 to 5: green, yellow, cyan, magenta, red, dark green
set group 0
foreach unit {u_filter u_persist u_color_map u_input_fifo u_output_fifo u_mbist} {
  select -type Inst -name u_core/$unit/* -highlight $group
  incr group
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  $::env(IMAGE_FILE)
