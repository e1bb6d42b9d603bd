# ==============================================================================
# image.tcl
# Layout picture for the run records
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_db $results_dir/$::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Cells are too small to see at this scale, so their density is shown.
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  $::env(IMAGE_FILE)
