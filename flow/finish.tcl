# ==============================================================================
# finish.tcl
# Final database, GDS with fill and seal ring, hand-off views
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set objects_dir $::env(OBJECTS_DIR)
set rcx_rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit's extraction rules are nominal. The slow and fast views scale the
# capacitance by the spread of the kit's minimum and maximum rule sets.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

set source_odb [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_eco.odb"}]
load_design $source_odb
set_propagated_clock [all_clocks]

write_def     $results_dir/final.def
# The database is saved before extraction, which drops the router's patches
# (127,580 in flow run 28). Saved after it, final.odb showed the router's
# checker 7 Metal2 notches and 19,289 minimum-area pads that the DEF and the
# GDS do not have. Sign-off and the own checks read the SPEF files for
# parasitics. It is saved under a working name and takes its own name only
# once the GDS is written (end of this script), so that a stage stopped part
# way leaves no final.odb for make to take as finished.
save_design final_unfinished.odb
# The netlist leaves out the cells that carry no logic.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $results_dir/final.v
write_sdc     $results_dir/final.sdc
write_abstract_lef -bloat_occupied_layers $results_dir/final.lef

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/final_typ.spef
foreach corner {slow fast} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale($corner) PF/" \
    $results_dir/final_typ.spef > $results_dir/final_$corner.spef
}

foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# GDS stream
# ------------------------------------------------------------------------------

# The .lyt finds its LEF files relative to the DEF's folder, so its run-time
# copy is generated for the results folder. A GDS streamed from elsewhere
# loses its vias with only a warning.
file mkdir $objects_dir
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
                    $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef \
                    {*}$::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform_dir/sg13g2.lyt \
  --output        $objects_dir/klayout.lyt \
  --lef-files     {*}$lef_files \
  --reference-dir $results_dir \
  --map-files     $platform_dir/sg13g2.map
file copy -force $platform_dir/sg13g2.lyp $objects_dir/klayout.lyp

set sram_gds {}
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend sram_gds [file join [file dirname [file dirname $lef]] gds [file rootname [file tail $lef]].gds]
}
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
                    $platform_dir/gds/bondpad_70x70.gds {*}$sram_gds]

# The SRAM layouts reference bit-cell kit cells that are empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec $::env(KLAYOUT) -zz \
  -rd design_name=$design \
  -rd in_def=$results_dir/final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$objects_dir/final_streamed.gds \
  -rd tech_file=$objects_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Seal ring, fill and pins
# ------------------------------------------------------------------------------

set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_dir
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# The seal ring goes into the design's own top cell, and the kit's filler
# fills only inside it.
exec $::env(KLAYOUT) -n sg13g2 -zz -r $klayout_dir/tech/scripts/sealring.py \
  -rd width=[expr {[$die dx] / double($dbu)}] \
  -rd height=[expr {[$die dy] / double($dbu)}] \
  -rd input=$objects_dir/final_streamed.gds \
  -rd output=$objects_dir/final_sealed.gds >@ stdout 2>@ stderr

# The kit's filler fills the metals. Its Activ and GatPoly step runs for
# hours on a die of this size, so those layers get an own tiled fill outside
# the cell outlines.
exec $::env(KLAYOUT) -n sg13g2 -zz -r $klayout_dir/tech/scripts/filler.py \
  -rd output_file=$objects_dir/final_metal_fill.gds -rd no_activ \
  $objects_dir/final_sealed.gds >@ stdout 2>@ stderr

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/gds_finish.py \
  --input  $objects_dir/final_metal_fill.gds \
  --top    $design \
  --output $results_dir/final.gds >@ stdout 2>@ stderr

file rename -force $results_dir/final_unfinished.odb $results_dir/final.odb
