# ==============================================================================
# macros.tcl
# SRAM placement, keep-outs and channel blockages
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 2_3_pads.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# ------------------------------------------------------------------------------
# Macro groups
# ------------------------------------------------------------------------------

proc macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set line_buffers [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set frame_store  [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set color_map    [macros_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]

if {[llength $line_buffers] != 2 || [llength $frame_store] != 6 || [llength $color_map] != 1} {
  error "expected 2, 6 and 1 macros, found [llength $line_buffers], [llength $frame_store] and [llength $color_map]"
}

proc width_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
}

proc height_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [$block getDbUnitsPerMicron]}]
}

# Positions are given in core coordinates and rounded to the 5 nm grid.
proc place_at {name x y orientation} {
  global core_x core_y
  set location [list [expr {round(($core_x + $x) * 200) / 200.0}] \
                     [expr {round(($core_y + $y) * 200) / 200.0}]]
  place_macro -macro_name $name -location $location -orientation $orientation -exact
}

# ------------------------------------------------------------------------------
# Line-buffer block
# ------------------------------------------------------------------------------

# One row of two macros in x 300 to 1,760 from y 100, mirrored so that their
# pins face up into the 320 um band of the phasor lanes.
set lb_width  [width_of $block [lindex $line_buffers 0]]
set lb_height [height_of $block [lindex $line_buffers 0]]
set lb_left   300.0
set lb_right  [expr {1760.0 - $lb_width}]
set lb_bottom 100.0

place_at [lindex $line_buffers 0] $lb_left  $lb_bottom MX
place_at [lindex $line_buffers 1] $lb_right $lb_bottom MX

# ------------------------------------------------------------------------------
# Frame store
# ------------------------------------------------------------------------------

# Three rows of two macros against the west and north edges, pins down, each
# row above a 150 um channel for its read registers. With 100 um channels the
# nets that come down the gap and turn into the channel below the middle row
# crowded Metal4 and Metal5 there (global-route overflow 684 on the placed
# database, and 503 shorts left by the detailed router in flow run 16); with
# 150 um the overflow on the placed database falls to 167. The 150 um gap between
# the columns carries the read data of the upper rows down to the read mux:
# with 60 um, 387 frame-store nets crossed the macros in global routing. At
# 150 um the top row's halo meets the color map's, so no sliver of rows is
# left between them without a supply strap.
# Macro 0 sits in the lowest row, nearest the persistence datapath.
set fs_width   [width_of $block [lindex $frame_store 0]]
set fs_height  [height_of $block [lindex $frame_store 0]]
set fs_channel 150.0
set fs_gap     150.0
set fs_pitch   [expr {$fs_height + $fs_channel}]
set fs_top_row [expr {$core_h - $fs_height}]

for {set i 0} {$i < 6} {incr i} {
  set row    [expr {$i / 2}]
  set column [expr {$i % 2}]
  set x [expr {$column * ($fs_width + $fs_gap)}]
  set y [expr {$fs_top_row - (2 - $row) * $fs_pitch}]
  place_at [lindex $frame_store $i] $x $y R0
}

# ------------------------------------------------------------------------------
# Color map
# ------------------------------------------------------------------------------

# North-east corner of the output region in the east strip, pins down towards
# the threshold and the output FIFO.
set cm_width  [width_of $block [lindex $color_map 0]]
set cm_height [height_of $block [lindex $color_map 0]]

place_at [lindex $color_map 0] [expr {$core_w - $cm_width}] [expr {$core_h - $cm_height}] R0

foreach name [concat $line_buffers $frame_store $color_map] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are cut 10 um round every macro. The gaps between macros side by side
# carry the vertical wiring through the stacks and get no cells.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

proc block_gap {x1 y1 x2 y2} {
  global core_x core_y
  create_blockage -region [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] \
                                [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
}

foreach row {0 1 2} {
  set y [expr {$fs_top_row - (2 - $row) * $fs_pitch}]
  block_gap $fs_width $y [expr {$fs_width + $fs_gap}] [expr {$y + $fs_height}]
}
block_gap [expr {$lb_left + $lb_width}] $lb_bottom $lb_right [expr {$lb_bottom + $lb_height}]

# The strip between the line buffers and the core's south edge gets no cells.
# Phasor-lane cells placed there drove loads in the band above the macros,
# and their nets went round the macros (2.6 ns on one lane net at global
# route).
block_gap $lb_left 0 [expr {$lb_right + $lb_width}] [expr {$lb_bottom - $halo}]

foreach name [concat $line_buffers $frame_store $color_map] {
  set box [[$block findInst $name] getBBox]
  puts [format "%-48s %-4s %9.2f %9.2f %9.2f %9.2f" $name [[$block findInst $name] getOrient] \
    [expr {[$box xMin] / double($dbu) - $core_x}] [expr {[$box yMin] / double($dbu) - $core_y}] \
    [expr {[$box xMax] / double($dbu) - $core_x}] [expr {[$box yMax] / double($dbu) - $core_y}]]
}

save_design 2_4_macros.odb
