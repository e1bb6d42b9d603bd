# ==============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
# ==============================================================================

# The stage runs five times, in sessions of their own, because a session
# holds one constraint set and one round of routing:
#   ECO_MODE=shift  5_route.odb         -> 5_2_eco_shift.odb   hold in scan
#                                                              shift
#   ECO_MODE=func   5_2_eco_shift.odb   -> 5_2_eco_func.odb    clock fanout
#                                                              and reach, slew,
#                                                              setup and hold
#                                                              in operation,
#                                                              routing
#   ECO_MODE=second 5_2_eco_func.odb    -> 5_2_eco_second.odb  a second round
#                                                              of slew, setup
#                                                              and hold, and the
#                                                              link clock's
#                                                              transmit tap
#   ECO_MODE=third  5_2_eco_second.odb  -> 5_2_eco_third.odb   core clock
#                                                              levelling, and a
#                                                              third round of
#                                                              slew, setup and
#                                                              hold, and a
#                                                              closure round of
#                                                              spread, hold and
#                                                              fanout on its
#                                                              extracted result
#   ECO_MODE=scan   5_2_eco_third.odb   -> 5_eco.odb           hold in scan
#                                                              shift again, on
#                                                              the routed wires,
#                                                              routing, and a
#                                                              closure round of
#                                                              hold and fanout
#                                                              on its extracted
#                                                              result
# Each later round repairs on the routed wires of the round before it,
# because a round repairs its changed nets on placement parasitics: once
# routed, they lost 0.10 ns of setup and 0.19 ns of hold in flow run 28
# (from +0.05 to -0.05 ns, and from +0.05 to -0.14), 0.86 ns of setup after
# the first round of flow run 32 (+0.12 to -0.74 ns) and 0.36 ns after its
# second (+0.16 to -0.20 ns), where the third round was missing.
# Repair reads the routed wires' extracted parasitics, and nets that the
# repair changes take placement parasitics from then on. Global-route
# parasitics cannot serve: the global router does not route nets that keep
# their detailed wires (RSZ-0074), and inside an incremental global route
# the resizer stopped at its first new buffer (GRT-0703). With placement parasitics throughout, the ECO on run 22's
# database left setup at -1.42 ns (flow run 25): the worst path's long
# routed wires, 108 fF on a nor3_1, do not show in those estimates. Cells
# that a session adds or resizes lose the wires of their nets, and the
# sessions that route (all but the first) route every net without wires
# again, with the rest left in place. Each extracts its result for its
# closing report.
#
# The last session repairs hold in scan shift a second time. The first
# session's repair held at +0.05 ns on placement parasitics, and flow run 34
# still ended at -0.51 ns in shift: the functional rounds after it rebuilt
# the net from scan input rx_velocity[1] to the scan data pin of an atan2
# register (a sg13g2_buf_1 of 0.72 ns where the hold buffers stood, with
# one delay cell left), and the second round's delay ahead of the link
# clock's transmit tap moved the output FIFO's write-pointer synchronizers
# 0.6 ns later in shift (-0.41 ns). No session read shift after them.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/antenna_local.tcl

set mode $::env(ECO_MODE)

# Hold margins of each session's repair. The last functional round and the
# last scan session repair so that their routed and extracted result keeps
# the closure target of 0.05 ns below (flow runs 36 and 37 repaired to
# 0.05 ns and ended at +0.053 ns in operation and +0.035 ns in shift at the
# fast corner). The third round repairs to 0.15 ns: from 0.10 ns, flow runs
# 55 and 56, whose levelling adds 600 to 700 clock buffers, ended at
# +0.058 and +0.045 ns. The scan session repairs to 0.15 ns as well: from
# 0.10 ns, flow run 56's ended at +0.004 ns in shift at the fast corner.
array set hold_margin {shift 0.05 func 0.05 second 0.05 third 0.15 scan 0.15}

# Closure targets, checked on the routed and extracted result of the third
# round and of the scan session at the end of this file. Each of the two
# sessions writes every target, its figure and its bound to a closure
# report in the reports folder (5_2_eco_third_closure.txt and
# 5_2_eco_scan_closure.txt) and saves its result whether or not it met
# them, so that the flow goes on to sign-off; flow/checks/eco_closure.py,
# one of the own checks that make signoff runs, judges the reports and
# fails on any miss. The targets keep a margin to sign-off's limits (setup
# and hold 0, core clock skew 0.6 ns), so that sign-off does not hinge on a
# few picoseconds.
set closure_items {}

# One closure target: its name, the session's figure, the bound, and
# whether the figure must be at least (min) or at most (max) the bound.
proc closure_item {name figure bound kind {detail {}}} {
  global closure_items
  lappend closure_items [list $name $figure $bound $kind $detail]
}
array set closure_setup {third 0.03 scan 0.0}
array set closure_hold  {third 0.05 scan 0.05}
set closure_spread 0.50
# Clock pin slew at the slow corner. Sign-off holds clock pins to 150 ps at
# the typical corner, which these sessions do not load; flow run 57's clock
# pins read 0.71 to 0.85 times their slow-corner slew there, so that 0.22 ns
# at slow catches its misses (0.26 to 0.27 ns at slow) but not a pin
# between about 0.18 and 0.22 ns, which only sign-off then shows.
set closure_clock_slew 0.22

# The worst slack over all path groups and both loaded corners; no path
# at all stops the stage.
proc worst_slack_of {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack != "" && ($worst == {} || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst == {}} {
    error "closure: no $delay path to judge"
  }
  return $worst
}
array set eco_source {shift 5_route.odb func 5_2_eco_shift.odb second 5_2_eco_func.odb
                      third 5_2_eco_second.odb scan 5_2_eco_third.odb}
array set eco_result {shift 5_2_eco_shift.odb func 5_2_eco_func.odb second 5_2_eco_second.odb
                      third 5_2_eco_third.odb scan 5_eco.odb}
if {![info exists eco_source($mode)]} {
  error "ECO_MODE must be shift, func, second, third or scan, not $mode"
}
# The three functional sessions repair alike; they and the last scan
# session route.
set repairs [expr {$mode in {func second third}}]
set routes  [expr {$mode in {func second third scan}}]
if {$mode in {shift scan}} {
  set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] shift.sdc]
}
load_design $eco_source($mode)
puts "ECO in $mode mode on $eco_source($mode) with [file tail $::env(SDC_FILE)]"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The antenna repair names its diodes ANTENNA_<n>. Once in each session it
# sets its counter to the first free number from 1 and counts on from
# there without looking again; a later number already in use then yields no
# cell, and the repair fails on it. In flow run 44 the routing stage's
# DPL-0036 retry (flow/antenna_local.tcl) took out its pass's 36 diodes
# (ANTENNA_165 to ANTENNA_200) and placed new ones from ANTENNA_201 up; the
# first functional session then started its count at 165, needed more than
# 36 diodes for 34 nets, and ended with signal 11 in diode placement
# (grt::RepairAntennas::setDiodeLoc, dbInst::getBBox). Each session therefore
# numbers the diodes that it reads from 1 without a gap, in the order of
# their numbers, before anything else. Within one session the counter only
# rises, so the retry's own gaps do no harm until the next session, and the
# routing stage starts with no diodes.
proc renumber_diodes {} {
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  set renamed 0
  set index 0
  foreach entry $diodes {
    incr index
    lassign $entry number inst
    if {$number != $index} {
      if {![$inst rename ANTENNA_RENUMBER_$index]} {
        error "diode ANTENNA_$number could not be renamed"
      }
      incr renamed
    }
  }
  set index 0
  foreach entry $diodes {
    incr index
    set inst [lindex $entry 1]
    if {[string match ANTENNA_RENUMBER_* [$inst getName]]} {
      if {![$inst rename ANTENNA_$index]} {
        error "diode [$inst getName] could not be renamed ANTENNA_$index"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ANTENNA_RENUMBER_* [$inst getName]]} {
      error "diode [$inst getName] kept its temporary name"
    }
  }
  puts "antenna diodes: [llength $diodes], $renamed renumbered to close the gaps"
}
renumber_diodes
set_propagated_clock [all_clocks]

# Repair uses no buffer of the smallest size. A round sizes and places its
# buffers on placement parasitics, and its routed wires come later: in flow
# run 32 an sg13g2_buf_1 fanout buffer that the second round added drove
# 278 fF over 10 loads once routed, with 1.74 ns of slew, on the path that
# missed setup by 0.20 ns, and two others stood over their load limit.
set_dont_use [get_lib_cells sg13g2_buf_1]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction as in the finish stage: the kit's nominal rules, scaled by
# corner. It runs on a saved database in a session of its own
# (flow/eco_extract.tcl), and its SPEF is read here.
array set capacitance_scale {slow 1.12 fast 0.88}
set spef_dir $::env(OBJECTS_DIR)/eco_$mode
file mkdir $spef_dir

proc extract {odb} {
  global capacitance_scale spef_dir mode
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  set log $::env(LOG_DIR)/5_eco_extract_[file rootname $odb].log
  file delete -force $spef_dir/typ.spef
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef_dir/typ.spef \
    openroad -exit -no_init -threads $threads $::env(FLOW_DIR)/eco_extract.tcl >& $log
  if {![file exists $spef_dir/typ.spef]} {
    error "no SPEF from the extraction of $odb, see $log"
  }
  foreach corner {slow fast} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale($corner) PF/" \
      $spef_dir/typ.spef > $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  file delete $spef_dir/typ.spef
  if {$mode in {third scan}} {
    puts "nets without wires, estimated as placed after the extraction: [estimate_unwired]"
  }
}

# Placement parasitics for nets that have no wires. read_spef drops the
# parasitics of every net that its file does not name, the placement
# estimates that estimate_parasitics gave the nets without wires among
# them, so that after an extraction such a net reads as a bare pin load and
# its loads read their driver's own arrival. On flow run 46's first
# levelling pass that left 260 nets without any wire, and a leaf buffer's
# input 0.20 ns early against its net's placement estimate; routed, the
# pass's latest core register came 0.18 ns after the pass's reading
# (3.224 against 3.045 ns). The third round and the scan session therefore
# give these nets their placement estimate again after each extraction
# (the estimator needs estimate_parasitics to have run once in the
# session, which precedes every extraction here). The first two functional
# rounds keep the bare reading, so that their results stay those of flow
# runs 46 and 47; their routed successors read the real wires.
proc estimate_unwired {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {($type == "SIGNAL" || $type == "CLOCK") && [$net getWire] == "NULL"} {
      lappend nets $net
    }
  }
  estimate_wires $nets
  # No pin changed, so the timer has nothing to redo until told.
  sta::delays_invalid
  return [llength $nets]
}
# The same for the nets of a change: a connect or disconnect marks the
# timer's delays on the net for update, which then reads the new estimate.
proc estimate_wires {nets} {
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "net [$net getName] is not in the timer's netlist"
    }
    est::estimate_parasitic_net $sta_net
  }
}
# Global routing with the routing stage's layers; it routes only the nets
# that have no wires. CUGR left one such net, from a receive pad to a new
# hold buffer, without a guide (GRT-0076), and FastRoute is used instead.
proc route_globally {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -allow_congestion -verbose
}

# Both corners are loaded here, so the forwarded tx_clk takes one corner's
# latency at the other and the transmit outputs show false setup and hold
# misses. Repair leaves them to sign-off's own corners.
set_false_path -to [get_ports {tx_valid tx_sol tx_sof tx_rgb[*]}]

# ------------------------------------------------------------------------------
# Starting point
# ------------------------------------------------------------------------------

# Each net's pins and their cells' places and masters are recorded, so that
# only the nets the repair touches lose their wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

# The scan session's closure round records them again on its routed
# result (see the end of this file).
proc record_signatures {} {
  global block signature master_before moved_cells
  array unset signature
  array unset master_before
  foreach net [$block getNets] {
    if {[$net getSigType] == "SIGNAL" || [$net getSigType] == "CLOCK"} {
      set signature([$net getName]) [net_signature $net]
    }
  }
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  set moved_cells {}
}
set moved_cells {}
record_signatures

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers

# Only new and resized cells move, the rest stay where they were routed.
proc legalize {} {
  global block master_before moved_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [info exists master_before($name)] &&
        $master_before($name) == [[$inst getMaster] getName] && $name ni $moved_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 1000}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets that the router left shorted on Metal4 or Metal5 inside a
# macro's outline, read from a detailed-route violation report. Such a net
# runs on Metal5 over the macro and drops to Metal4 inside it, where the
# macro's supply columns are (46 shorts in flow run 22).
proc nets_shorted_on_macros {report} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set nets [dict create]
  set type ""
  set sources {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [regexp -all -inline {net:(\S+)} $text]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type != "Short" || $layer ni {Metal4 Metal5}} {
        continue
      }
      set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
      set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx1 || $x > $bx2 || $y < $by1 || $y > $by2} {
          continue
        }
        foreach {match name} $sources {
          set net [$block findNet $name]
          if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  close $file
  return [dict values $nets]
}

# A change of cells is followed by legal places. The resizer updates the
# parasitics of the nets that it changed; estimate_parasitics is not called
# again, since it would replace every extracted net.
proc settle {} {
  legalize
}

# ------------------------------------------------------------------------------
# Function: clock fanout
# ------------------------------------------------------------------------------

# The tree builder drives up to 16 leaf buffers from the first buffer of some
# gated and read-clock trees, over the kit's fanout limit of 8. The loads of
# such a net are split into groups of at most 8 by position. The driver
# keeps the group nearest to it, and each other group gets a copy of the
# driver at its centre, on the driver's own input net, so that the loads
# keep their depth in the tree. Splitting under a new level of buffers
# instead moved a transmit register 0.53 ns off the link port registers'
# mean (flow run 25). Where the input net has no room for the copies, the
# groups hang under new buffers of the driver's size.
set max_fanout 8
set clock_splits 0

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of at most size, cut along the wider side at the median, recursively.
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [centre_of [[$iterm getInst] getBBox]] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Each group of loads but one gets a copy of the driver at its centre, on the
# driver's own input net, so that the loads keep their depth in the tree.
# The driver keeps the group whose centre is nearest to it, and with move set
# it goes to that centre when it stands more than max_reach away. Where the
# input net has no room for the copies, every group hangs under a new buffer
# of the driver's size.
#
# A clock gate drives its tree's first buffer from a cell of the smallest
# size (sg13g2_slgcp_1). A copy of that buffer at a group 250 um away loads
# the gate with the wire: 0.67 ns of slew and 0.60 ns of delay at the gate
# of the latest sinks in flow run 30, the self-test read registers of
# frame-store macro 3, where the plain buffer's sibling branches run at
# 0.1 ns. Before a copy goes on a net that a gate drives, the gate's loads
# move to a buffer of the driver's size beside the gate, and the copies hang
# on that buffer's net.
set max_reach [expr {150 * $dbu}]
set gate_buffers 0
proc buffer_gate_output {feed master prefix} {
  global block gate_buffers
  set gate [$feed getInst]
  set net [$feed getNet]
  set buffer [odb::dbInst_create $block $master ${prefix}_gate_buffer]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${prefix}_gate]
  $out setSigType CLOCK
  foreach iterm [loads_of $net] {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  incr gate_buffers
  return $out
}

proc hang_groups {net groups prefix move} {
  global block max_fanout max_reach moved_cells
  set driver_inst [[driver_of $net] getInst]
  set master [$driver_inst getMaster]
  set input_net [[$driver_inst findITerm A] getNet]
  set copies [expr {$input_net != "NULL" &&
                    [llength [loads_of $input_net]] + [llength $groups] - 1 <= $max_fanout}]
  if {$copies && [llength $groups] > 1} {
    set feed [driver_of $input_net]
    if {$feed != "NULL" && [string match sg13g2_*lgcp* [[[$feed getInst] getMaster] getName]]} {
      set input_net [buffer_gate_output $feed $master $prefix]
    }
  }

  lassign [centre_of [$driver_inst getBBox]] driver_x driver_y
  set kept 0
  set kept_distance {}
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [group_centre [lindex $groups $k]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$kept_distance == {} || $distance < $kept_distance} {
      set kept $k
      set kept_distance $distance
    }
  }

  set moved ""
  for {set k 0} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    if {$copies && $k == $kept} {
      if {$move && $kept_distance > $max_reach} {
        $driver_inst setLocation {*}[group_centre $group]
        lappend moved_cells [$driver_inst getName]
        set moved [format ", driver moved %.0f um to its group" \
                     [expr {$kept_distance / double([$block getDbUnitsPerMicron])}]]
      }
      continue
    }
    set name "${prefix}_$k"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    [$buffer findITerm A] connect [expr {$copies ? $input_net : $net}]
    [$buffer findITerm X] connect $out
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
  }
  return "[expr {$copies ? "copies of the driver" : "under new buffers"}]$moved"
}

if {$mode == "func"} {
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set driver [driver_of $net]
    if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A macro's clock pins stay on their own buffer beside the macro.
    set on_macro 0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] getType] == "BLOCK"} {
        set on_macro 1
      }
    }
    if {$on_macro} {
      continue
    }
    set groups [split_groups $loads $max_fanout]
    if {[llength $groups] > $max_fanout} {
      puts "clock net [$net getName]: [llength $loads] loads need more than one level, left"
      continue
    }
    puts "clock net [$net getName]: [llength $loads] loads in [llength $groups] groups,\
      [hang_groups $net $groups eco_clock_split_$clock_splits 0]"
    incr clock_splits
  }
  puts "clock nets split: $clock_splits; clock gates given an output buffer: $gate_buffers"

  # Scan lockup latches stand beside the last flop of the domain before them
  # (flow/scan_stitch.tcl), and their Q wire runs to the next domain's flop:
  # 628 um and 124 fF on a dllrq_1 in flow run 22, and -0.47 ns of setup in
  # operation at the SPI flop's scan data pin, which the resizer did not
  # mend. A latch whose load stands more than 100 um away moves beside it,
  # with its tie cell, and the D wire, which has a whole link clock cycle,
  # takes the distance instead.
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]] ||
        [[$inst getMaster] getName] != "sg13g2_dllrq_1"} {
      continue
    }
    lassign [$inst getLocation] x y
    set load {}
    foreach iterm [loads_of [[$inst findITerm Q] getNet]] {
      set load [$iterm getInst]
    }
    if {$load == {}} {
      continue
    }
    lassign [$load getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) <= 100 * $dbu} {
      continue
    }
    set tie [$block findInst [string map {scan_lockup_ scan_lockup_tie_} [$inst getName]]]
    foreach cell [list $inst $tie] {
      if {$cell != "NULL"} {
        $cell setLocation $load_x $load_y
        lappend moved_cells [$cell getName]
      }
    }
    puts [format "lockup latch %s moved %.0f um to its load" [$inst getName] \
      [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]]
  }
  global_connect
  # The new buffers get legal places before the global route reads them.
  legalize
}

# ------------------------------------------------------------------------------
# Shift: test-mode clocks
# ------------------------------------------------------------------------------

# In test mode core_clk reaches the link and SPI domains through their
# cfp_clock_mux. The tree stage feeds the link mux from the core tree's
# south-west tap, which the core tree reaches at about 1.9 ns (slow), and
# the link tree takes about 2 ns more to its transmit registers. In flow run
# 33 the link registers so arrived at up to 5.40 ns in shift against a mean
# of 2.92 ns over all registers: port skew 2.22 ns, and hold -2.16 ns on the
# FIFO pointer synchronizers and -1.67 ns on the transmit registers, where
# the core domain launches into the link domain.
#
# The link mux stands beside both the core_clk and the rx_clk pad, so its
# test-mode input joins the core_clk pad's own net: in shift the link tree
# then starts from core_clk as it starts from rx_clk in operation, and its
# registers arrive as they do in operation (3.56 ns at the latest at slow
# against a mean of about 3.03 ns, an estimate on run 33's parasitics with
# the new pin read at its driver).
#
# The SPI mux keeps its feed from the north-east tap, which brings the SPI
# registers to 3.42 ns in shift, 0.4 ns from the mean. In operation they
# took spi_sclk at 1.02 ns, and the spi_mosi input, whose hold in shift at
# 3.42 ns needs about 3 ns of delay (a 0 ns minimum input delay at the pin),
# had only 1.4 ns of setup to give in operation. The same number of delay
# cells goes ahead of the mux's functional input and ahead of every load of
# spi_mosi: the data then moves with its clock in operation, and the hold in
# shift gains the data's delay. Six cells of 0.55 to 0.62 ns at slow (0.24
# ns at fast) leave setup in operation and hold in shift positive at every
# corner on run 33's parasitics (estimate, new nets without wires); spi_miso,
# launched on the rising edge, keeps 12 ns of setup. Hold repair below adds
# what shift still needs.
set test_clock_delays 6
set test_clock_delay_master sg13g2_dlygate4sd3_1

proc port_pad_output {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "test-mode clocks: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "test-mode clocks: port $port has no pad cell"
}

# A chain of delay cells at x y from upstream; its last net is returned.
proc test_clock_chain {upstream x y prefix sig_type} {
  global block test_clock_delays test_clock_delay_master moved_cells
  set master [[ord::get_db] findMaster $test_clock_delay_master]
  for {set k 0} {$k < $test_clock_delays} {incr k} {
    set delay [odb::dbInst_create $block $master ${prefix}_$k]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend moved_cells [$delay getName]
    [$delay findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${prefix}_net_$k]
    $upstream setSigType $sig_type
    [$delay findITerm X] connect $upstream
  }
  return $upstream
}

if {$mode == "shift"} {
  set link_mux [$block findInst u_core/u_link_clock_mux/u_mux]
  set spi_mux  [$block findInst u_core/u_spi_clock_mux/u_mux]
  if {$link_mux == "NULL" || $spi_mux == "NULL"} {
    error "test-mode clocks: a clock mux is missing"
  }

  # Link mux: test-mode input on the core_clk pad's net
  set core_pad_net [port_pad_output core_clk]
  set old_net [[$link_mux findITerm A1] getNet]
  [$link_mux findITerm A1] disconnect
  [$link_mux findITerm A1] connect $core_pad_net
  puts "test-mode clocks: link mux A1 moved from [$old_net getName] to [$core_pad_net getName]"

  # SPI mux: delay cells ahead of the functional input
  set spi_pad_net [[$spi_mux findITerm A0] getNet]
  if {$spi_pad_net != [port_pad_output spi_sclk]} {
    error "test-mode clocks: the SPI mux's A0 is not on the spi_sclk pad's net"
  }
  lassign [$spi_mux getLocation] x y
  set end [test_clock_chain $spi_pad_net $x $y eco_shift_spi_clock_delay CLOCK]
  [$spi_mux findITerm A0] disconnect
  [$spi_mux findITerm A0] connect $end

  # spi_mosi: the same delay ahead of every load of its pad's net
  set mosi_net [port_pad_output spi_mosi]
  set mosi_loads {}
  foreach iterm [$mosi_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend mosi_loads $iterm
    }
  }
  if {[llength $mosi_loads] == 0} {
    error "test-mode clocks: spi_mosi's pad drives nothing"
  }
  lassign [[[lindex $mosi_loads 0] getInst] getLocation] x y
  set end [test_clock_chain $mosi_net $x $y eco_shift_spi_mosi_delay SIGNAL]
  foreach iterm $mosi_loads {
    $iterm disconnect
    $iterm connect $end
  }
  puts "test-mode clocks: $test_clock_delays $test_clock_delay_master on the SPI mux's A0 and before\
    [llength $mosi_loads] spi_mosi loads"
  legalize
}

# ------------------------------------------------------------------------------
# Timing before the repair
# ------------------------------------------------------------------------------

# Nets whose pins changed above lose their wires now, so that extraction
# reads only wires that still match their nets.
proc drop_changed_wires {} {
  global block signature
  set dropped 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK"} {
      continue
    }
    if {![info exists signature($name)] || $signature($name) != [net_signature $net]} {
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr dropped
    }
  }
  return $dropped
}
puts "nets without wires before the repair: [drop_changed_wires]"

# Every net first gets placement parasitics, which stay on the nets without
# wires and make them the resizer's source for the nets that it changes,
# and the extraction then replaces them on every routed net.
save_design 5_2_eco_${mode}_start.odb
estimate_parasitics -placement
extract 5_2_eco_${mode}_start.odb
puts "before the repair, extracted parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators


# ------------------------------------------------------------------------------
# Shift: hold
# ------------------------------------------------------------------------------

# In shift the core clock reaches every domain through its clock mux. The
# shifted paths are the scan paths into SCD and the lockup latches. The
# functional D inputs of the scan flops and the macro pins also show hold
# misses in shift, since the Liberty views keep their checks whatever the
# scan enable, and sign-off holds them too. In the core domain these are
# left out of this session's repair, with an exception that sign-off never
# reads: delay on them would cost setup in operation, where the core's own
# paths bind. The D inputs of the link and SPI registers, the registers below
# the two clock muxes, are repaired: in operation their paths from other
# domains are bounded crossings that ignore clock latency (8.5 ns and more
# of slack in flow run 33), and spi_mosi, their one port path that misses,
# moves with its clock (test-mode clocks above). Within the link and SPI
# domains, shift and operation time the same clock tree, so that a hold
# buffer goes only where operation crosses domains. The first session and
# the last (scan) repair alike; the last on the routed wires of the third
# round, with its new buffers on placement parasitics until they are routed
# below.
proc registers_below {net} {
  set cells [dict create]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$current == "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)|lgcp} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] == "CLK"} {
        # The database keeps the escapes of bracketed names; the timer does not.
        dict set cells [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $cells
}

if {$mode in {shift scan}} {
  set mux_registers [dict create]
  foreach mux {u_core/u_link_clock_mux/u_mux u_core/u_spi_clock_mux/u_mux} {
    set mux_registers [dict merge $mux_registers \
      [registers_below [[[$block findInst $mux] findITerm X] getNet]]]
  }
  if {[dict size $mux_registers] < 100} {
    error "shift: only [dict size $mux_registers] registers found below the link and SPI clock muxes"
  }
  set not_shifted {}
  set repaired_d 0
  foreach pin [all_registers -data_pins] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      lappend not_shifted $pin
    } elseif {[string match sg13g2_sdf* $cell] && [get_property $pin name] == "D"} {
      if {[dict exists $mux_registers [get_full_name $inst]]} {
        incr repaired_d
      } else {
        lappend not_shifted $pin
      }
    }
  }
  puts "shift: [dict size $mux_registers] registers below the link and SPI clock muxes, $repaired_d of their D pins repaired"
  puts "shift: [llength $not_shifted] functional and macro data pins left out of the hold repair"
  set_false_path -hold -to $not_shifted

  # In operation the receive inputs reach the core's registers only at
  # the scan data pins of the chains' first registers, and those paths are
  # bounded crossings from rx_clk to core_clk (func.sdc: the receive
  # inputs' delay, then a maximum delay that ignores clock latency). Shift
  # times the same paths from the tester's delay against the core clock's
  # latency, which is looser, so that hold buffers on them can break the
  # bound in operation: in a trial of this session on flow run 34's
  # database, rx_velocity[0] into a BIST register's scan data pin missed it
  # by 0.39 ns, and rx_velocity[2] and [3] by 0.23 and 0.14 ns. The bound is
  # carried into shift here, counted from the tester's delay, so that the
  # hold repair keeps it. In the first session the functional rounds that
  # follow read the bound themselves; after the last, none does.
  # Sign-off's functional mode also reads func_scan.sdc, which disables the
  # checks on the scan data pins of the registers that it names (their scan
  # enable is held at 0 in operation), so the bound is not carried to those
  # registers: in flow run 35 it left rx_velocity[2] and [3] short of hold
  # in shift at the fast corner (-0.054 and -0.009 ns) with 0.15 ns of the
  # bound to spare at the slow corner. The functional rounds read func.sdc
  # alone and so keep the bound on them.
  if {$mode == "scan"} {
    set sdc_dir [file dirname $::env(SDC_FILE)]
    set handle [open $sdc_dir/func.sdc]
    set func_text [read $handle]
    close $handle
    set handle [open $sdc_dir/shift.sdc]
    set shift_text [read $handle]
    close $handle
    if {![regexp {set rx_inputs \[get_ports \{([^\}]+)\}\]} $func_text -> rx_names] ||
        ![regexp {set_input_delay -clock rx_clk -max ([0-9.]+) \$rx_inputs} $func_text -> rx_delay] ||
        ![regexp {set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_clocks rx_clk\] -to \[get_clocks core_clk\]} \
            $func_text -> crossing_bound] ||
        ![regexp {set_input_delay -clock scan_clk -max ([0-9.]+) \$shift_inputs} $shift_text -> tester_delay]} {
      error "shift: the receive inputs' delays and bound were not found in func.sdc and shift.sdc"
    }
    set handle [open $sdc_dir/func_scan.sdc]
    set func_scan_text [read $handle]
    close $handle
    if {![regexp {set scan_heads \[get_cells \{([^\}]+)\}\]} $func_scan_text -> scan_head_names] ||
        ![regexp {set_disable_timing -from CLK -to SCD \$scan_heads} $func_scan_text]} {
      error "shift: the registers whose scan data checks operation disables were not found in func_scan.sdc"
    }
    # func_scan.sdc names the chains' first flops as stitched; a list that
    # names other registers disables the wrong checks in operation and
    # carries the bound onto the real first flops here, whose setup margin
    # under it then leaves no room for hold (flow run 46: three of the four
    # names were release 1.5's first flops, and the scan data pins of the
    # current first flops ended short of hold with RSZ-0064).
    set handle [open $::env(RESULTS_DIR)/scan_chains.txt]
    set stitched_heads {}
    set take_next 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^chain } $line]} {
        set take_next 1
      } elseif {$take_next && [regexp {^\s+flop\s+(\S+)} $line -> flop]} {
        lappend stitched_heads [string map {\\ {}} $flop]
        set take_next 0
      }
    }
    close $handle
    set named_heads {}
    foreach name $scan_head_names {
      lappend named_heads [string map {\\ {}} $name]
    }
    if {[llength $stitched_heads] == 0 || [lsort $stitched_heads] != [lsort $named_heads]} {
      error "shift: func_scan.sdc names the first flops {$named_heads}, but the chains as stitched begin at {$stitched_heads} (scan_chains.txt)"
    }
    puts "shift: func_scan.sdc names the [llength $stitched_heads] chains' first flops as stitched"
    set scan_heads {}
    foreach name $scan_head_names {
      set inst [get_cells $name]
      if {$inst == ""} {
        error "shift: func_scan.sdc names $name, which is not in the database"
      }
      dict set scan_heads [get_full_name $inst] 1
    }
    set core_registers {}
    foreach inst [all_registers -edge_triggered] {
      if {![dict exists $mux_registers [get_full_name $inst]] &&
          ![dict exists $scan_heads [get_full_name $inst]] &&
          ![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        lappend core_registers $inst
      }
    }
    set bound [expr {$crossing_bound - $rx_delay + $tester_delay}]
    set_max_delay $bound -ignore_clock_latency -from [get_ports $rx_names] -to $core_registers
    puts [format "shift: receive inputs to %d core registers bounded to %.3f ns from the tester's delay (%.3f - %.3f + %.3f), %d registers left out (func_scan.sdc)" \
      [llength $core_registers] $bound $crossing_bound $rx_delay $tester_delay [dict size $scan_heads]]

    # The receive inputs' paths to the link registers are port paths in
    # operation, where they bind setup; each takes a maximum delay here that
    # leaves it the slack that the third round found in operation (see the
    # end of this file). A probe bound of 50 ns gives each path's offset.
    set port_file $::env(RESULTS_DIR)/5_2_eco_third_port_setup.txt
    if {![file exists $port_file]} {
      error "shift: no $port_file from the third round"
    }
    set handle [open $port_file]
    set port_bounds {}
    while {[gets $handle line] >= 0} {
      if {[string trim $line] == ""} {
        continue
      }
      if {![regexp {^(\S+) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> port pin func_slack]} {
        error "shift: unread line in $port_file: $line"
      }
      if {[llength [get_ports -quiet $port]] != 1 || [llength [get_pins -quiet $pin]] != 1} {
        error "shift: $port or $pin from $port_file is not in the design"
      }
      lappend port_bounds [list $port $pin $func_slack]
    }
    close $handle
    if {[llength $port_bounds] == 0} {
      error "shift: $port_file lists no receive path"
    }
    foreach entry $port_bounds {
      lassign $entry port pin func_slack
      set_max_delay 50 -ignore_clock_latency -from [get_ports $port] -to [get_pins $pin]
    }
    set port_values {}
    foreach entry $port_bounds {
      lassign $entry port pin func_slack
      set path [find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay max]
      if {[llength $path] != 1} {
        error "shift: no path from $port to $pin"
      }
      set value [expr {50 - [get_property $path slack] + $func_slack}]
      set_max_delay $value -ignore_clock_latency -from [get_ports $port] -to [get_pins $pin]
      lappend port_values $value
    }
    foreach entry $port_bounds {
      lassign $entry port pin func_slack
      set path [find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay max]
      set slack [get_property $path slack]
      if {abs($slack - $func_slack) > 0.005} {
        error [format "shift: %s to %s reads %.3f ns of setup under its bound, not %.3f" $port $pin $slack $func_slack]
      }
    }
    puts [format "shift: %d receive paths to link registers bounded to their setup in operation (%.3f to %.3f ns)" \
      [llength $port_bounds] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
    report_worst_slack -max
  }
  # In the scan session the hold repair keeps 0.1 ns of setup, which the
  # bounds above make setup in operation on the receive paths.
  if {$mode == "scan"} {
    repair_timing -hold -hold_margin $hold_margin($mode) -setup_margin 0.1 -max_buffer_percent 5
  } else {
    repair_timing -hold -hold_margin $hold_margin($mode) -max_buffer_percent 5
  }
  settle
  # The last session must meet its hold margin by the repair alone: an
  # endpoint that the repair leaves short (RSZ-0064) is a closure miss,
  # which the delay cells below may still mend but do not excuse.
  if {$mode == "scan"} {
    set hold_after_repair [worst_slack_of min]
    puts [format "shift: worst hold after the repair %.3f ns (margin %.3f ns)" $hold_after_repair $hold_margin($mode)]
    closure_item hold_repair_ns [format %.4f $hold_after_repair] [format %.4f [expr {$hold_margin($mode) - 0.005}]] \
      min [format "the repair's margin %.3f ns, less 5 ps (RSZ-0064 where it falls short)" $hold_margin($mode)]
  }

  # Scan data pins that the repair leaves short get delay cells of their
  # own, in front of the pin and beside its register, one at a time while
  # hold is short at either corner and setup (in this session with the
  # bound above) keeps its margin; each step takes the largest of three
  # delay cells or a buffer that keeps it. In a trial of this session on flow run
  # 34's database with the bound, the repair left rx_velocity[1] into an
  # atan2 register's scan data pin at -0.51 ns (slow) and -0.42 ns (fast),
  # with 1.39 ns of the bound to spare at slow (RSZ-0064). A new cell's input
  # reads its net's driver until it is routed, so the wire from the driver
  # to the pin counts against both margins. Setup keeps 0.12 ns more: in
  # flow run 35 (first pass of this session, 0.05 ns kept) the routed
  # result read 0.03 to 0.11 ns less setup than the estimate less the wire
  # on three of the four pins, from the slower slew that the routed wire
  # gives the first cell's input, and rx_velocity[1]'s pin missed the bound
  # by 0.015 ns with four cells.
  if {$mode == "scan"} {
    set scan_data_delays 0
    set short_pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0.05] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin name] == "SCD"} {
        lappend short_pins [get_full_name $pin]
      } else {
        puts [format "shift: %s short of hold at %.3f ns, left to the repair" [get_full_name $pin] [get_property $path slack]]
      }
    }
    foreach name [lsort -unique $short_pins] {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm SCD]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        error "shift: $name has [llength $driver] driving pins"
      }
      set wire_min [expr {[get_property $pin arrival_min_rise] - [get_property $driver arrival_min_rise]}]
      set wire_max [expr {[get_property $pin arrival_max_fall] - [get_property $driver arrival_max_fall]}]
      set before [format "hold %.3f ns, setup %.3f ns" [get_property $pin slack_min] [get_property $pin slack_max]]
      set added 0
      while {$added < 6} {
        set target [expr {$added == 0 ? 0.05 : 0.05 - $wire_min}]
        if {[get_property [get_pins "[$inst getName]/SCD"] slack_min] >= $target} {
          break
        }
        set upstream [$iterm getNet]
        set kept 0
        foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
          # The cell and its net take different names: with one name for
          # both, the SPEF's pins of the cell read as pins of the net and
          # sign-off found the nets without parasitics (flow run 35).
          set cell_name eco_scan_scan_data_delay_$scan_data_delays
          set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cell_name}_cell]
          $cell setLocation {*}[$inst getLocation]
          $cell setPlacementStatus PLACED
          set net [odb::dbNet_create $block ${cell_name}_net]
          $net setSigType SIGNAL
          [$cell findITerm A] connect $upstream
          [$cell findITerm X] connect $net
          $iterm disconnect
          $iterm connect $net
          set scd [get_pins "[$inst getName]/SCD"]
          if {[get_property $scd slack_max] >= 0.17 + $wire_max} {
            set kept 1
            break
          }
          $iterm disconnect
          $iterm connect $upstream
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
        }
        if {!$kept} {
          break
        }
        incr scan_data_delays
        incr added
      }
      set scd [get_pins "[$inst getName]/SCD"]
      puts [format "shift: %s from %s to hold %.3f ns, setup %.3f ns (wire %.3f / %.3f ns) with %d delay cells" \
        $name $before [get_property $scd slack_min] [get_property $scd slack_max] $wire_min $wire_max $added]
    }
    puts "shift: delay cells ahead of scan data pins: $scan_data_delays"
    if {$scan_data_delays > 0} {
      settle
    }
  }
}

# ------------------------------------------------------------------------------
# Function: clock reach, slew, capacitance, setup and hold
# ------------------------------------------------------------------------------

# Pins over their slew or load limit, from the timer's own report with the
# extracted parasitics. Pins of the pad cells are left out: their outside
# pins carry the board's load, which sign-off holds to the pads' own tables.
# A line that names a violation and cannot be read stops the stage.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "unread line in the slew and load report: $line"
    }
    if {![string match *u_pad*/pad $name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Pins over their fanout limit (the kit's Liberty default of 8), from the
# timer's own report, for the closure report. Sign-off reads fanout in its
# own electrical check; the repairs here do not aim at it, so that a driver
# left over the limit is listed with its figure. A line that names a
# violation and cannot be read stops the stage.
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)(\s+-?[0-9]+)?\s+\(VIOLATED\)$} [string trim $line] -> name limit fanout]} {
      error "unread line in the fanout report: $line"
    }
    lappend pins "$name $fanout/$limit"
  }
  return [lsort -unique $pins]
}

# The resizer's repair_design reckons each net's wire from its placement,
# and left pins over their limits that the extracted wires show: in flow
# run 28, buffers of 2 and 4 drive 350 um across a frame-store macro to its
# write-data and address pins (0.95 ns of slew, 0.6 allowed), and the
# repair found nothing left to do. Here the driver of each net with a pin
# over is swapped for the next size of its own cell, with the same pins and
# the extracted wire, and the timer reads the result again, up to four
# times. Cells with no larger size are listed and left.
proc size_up_drivers {} {
  global block
  set db [ord::get_db]
  set swapped 0
  set unsized [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set pins [electrical_violators]
    set done [dict create]
    set left {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        # A port: its pad's core pin drives it, which has no size.
        lappend left $name
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} {
        lappend left $name
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists $done [$inst getName]]} {
        continue
      }
      dict set done [$inst getName] 1
      set master [[$inst getMaster] getName]
      set bigger NULL
      if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        foreach next {2 4 8 16} {
          if {$next > $size && [set bigger [$db findMaster ${family}_$next]] != "NULL"} {
            break
          }
        }
      }
      if {$bigger == "NULL"} {
        lappend left "$name ($master)"
        dict set unsized [$inst getName] [list $inst [sta::sta_to_db_net [get_nets -of_objects $driver]]]
        continue
      }
      $inst swapMaster $bigger
      incr swapped
      puts "size: [$inst getName] $master -> [$bigger getName] for $name"
    }
    if {[dict size $done] == 0 || [llength $left] == [llength $pins]} {
      break
    }
  }
  puts "drivers sized up: $swapped; pins left over a limit: [llength $left]"
  foreach name $left {
    puts "  left: $name"
  }

  # A driver that has no larger size gets a buffer of the largest size on
  # its output, which takes over all its loads (flow run 30 left a nand3_1 at
  # 2.55 ns of slew, a dlygate4sd3_1 at 351 fF and two sdfrbpq_2 write-data
  # registers at 632 fF). The buffer stands beside a driver that is a gate or
  # a register, so that the driver sees one pin; beside a buffer it stands
  # halfway to its loads, so that the wire is cut in two.
  global mode
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {name entry} $unsized {
    lassign $entry inst db_net
    set net [$db_net getName]
    lassign [centre_of [$inst getBBox]] x y
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [group_centre [loads_of $db_net]] load_x load_y
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_${mode}_drive_${inserted}_buffer -net_name eco_${mode}_drive_$inserted
    puts "drive: eco_${mode}_drive_${inserted}_buffer after $name ([[$inst getMaster] getName]) on $net"
    incr inserted
  }
  puts "buffers after drivers with no larger size: $inserted"
  return $inserted
}

# Clock pins whose slew is over max_clock_slew at the slow corner. Sign-off
# allows 150 ps at typical, which is about 180 ps at slow on these nets
# (flow run 28: 292 and 349 ps on the same pins).
set max_clock_slew 0.16
proc slow_clock_nets {} {
  global max_clock_slew
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew != "" && $slew > $max_clock_slew} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Groups whose outline spans at most span, cut at the widest gap along the
# wider side, recursively.
proc span_groups {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($span_x <= $span && $span_y <= $span)} {
    return [list $loads]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [centre_of [[$iterm getInst] getBBox]] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cut 1
  set widest -1
  for {set k 1} {$k < [llength $keyed]} {incr k} {
    set gap [expr {[lindex $keyed $k 0] - [lindex $keyed [expr {$k - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  set first {}
  set second {}
  foreach entry [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend first [lindex $entry 1]
  }
  foreach entry [lrange $keyed $cut end] {
    lappend second [lindex $entry 1]
  }
  return [concat [span_groups $first $span] [span_groups $second $span]]
}

# Clock pins of registers and macros below a net, through buffers,
# inverters and clock gates
proc clock_pins_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$current == "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_|lgcp} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getSigType] == "CLOCK" ||
                [[$iterm getMTerm] getName] in {CLK GATE_N A_CLK B_CLK}} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# The latest clock arrival among pins: late arrival at the slow corner (max)
# or early arrival at the fast corner (min), both corners being loaded
proc latest_arrival {pins bound} {
  if {[llength $pins] == 0} {
    error "no clock pin to compare"
  }
  set latest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_${bound}_rise]
    if {$arrival == ""} {
      error "clock pin [get_full_name $pin] has no arrival"
    }
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# A buffer's loads go to its input net, and the buffer and its output net go.

if {$repairs} {
  # Clock leaves whose sinks stand far from their buffer or from each other
  # (flow run 28: a leaf buffer 800 um from its four flops, and leaves that
  # reach across a frame-store macro, up to 292 ps at typical on 24 pins).
  # Their loads are grouped by place, and each group gets a copy of the
  # buffer beside it, as for the fanout above.
  set clock_reach 0
  foreach net [slow_clock_nets] {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      puts "clock net [$net getName]: slew over, but no buffer drives it, left"
      continue
    }
    set groups [span_groups [loads_of $net] $max_reach]
    puts "clock net [$net getName]: [llength [loads_of $net]] loads in [llength $groups] groups by place,\
      [hang_groups $net $groups eco_${mode}_reach_$clock_reach 1]"
    incr clock_reach
  }
  puts "clock nets regrouped for slew: $clock_reach; clock gates given an output buffer: $gate_buffers"

  # Link port registers, in the second round. The tree stage balanced the
  # receive end against the transmit end at placement; with routed wires
  # the transmit registers came out 0.73 to 0.79 ns ahead of the receive
  # registers at slow (flow run 30), so that a transmit register stood
  # 0.66 ns from the port registers' mean (0.5 allowed). Buffers go ahead of
  # the transmit tap, one at a time, while the gap at the slow and the fast
  # corner both stay above half a buffer.
  #
  # The gap is taken between the latest register of each end, since a port
  # register's skew is its distance from the mean, and the tap stops 0.08 ns
  # short of balance at slow, which its routed wires make up. In flow run 34
  # (eight buffers, the gap read on the means) this session read the ends
  # balanced to 0.004 ns, and once routed the latest transmit register came
  # 0.08 ns after the latest receive register at slow (3.47 against
  # 3.39 ns), 0.12 ns after the link clock's mean in operation. In scan
  # shift the whole link tree comes 0.53 ns or more after the core
  # registers' mean, since it hangs below the core_clk pad through its clock
  # mux, so that the transmit register stood at 0.615 ns there (0.6 allowed)
  # and the receive registers at 0.53 to 0.55 ns. At the latest ends this
  # session reads the same gaps as at the means (0.729 against 0.725 ns at
  # slow before the first buffer).
  #
  # The tap also clocks the scan lockup latch that joins the link chain to
  # the SPI chain, whose output drives an SPI flop's scan data pin directly.
  # Delayed with the tap, that path missed setup in operation by 0.69 ns
  # (flow run 29, trial t2). The latch therefore first moves to a buffer of
  # its own on the tap's input net, ahead of the delay buffers. Its clock
  # then comes earlier than the transmit register that feeds it, which
  # widens the latch's hold margin; it opens half a cycle after that
  # register launches.
  set link_route_allowance 0.08
  set link_delays 0
  set link_trials 0
  set lockup_clocks 0
  if {$mode == "second"} {
    set north_buffer [$block findInst link_clock_north_buffer]
    if {$north_buffer == "NULL"} {
      error "link clock: no link_clock_north_buffer"
    }
    foreach pin [clock_pins_below [[$north_buffer findITerm X] getNet]] {
      set latch [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![string match scan_lockup_* [$latch getName]]} {
        continue
      }
      set buffer [odb::dbInst_create $block [$north_buffer getMaster] eco_${mode}_lockup_clock_buffer_$lockup_clocks]
      $buffer setLocation {*}[$north_buffer getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_${mode}_lockup_clock_$lockup_clocks]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$north_buffer findITerm A] getNet]
      [$buffer findITerm X] connect $net
      set gate [$latch findITerm [get_property $pin name]]
      $gate disconnect
      $gate connect $net
      puts "link clock: [$latch getName] clocked ahead of the transmit tap"
      incr lockup_clocks
    }
    set north_pins   [clock_pins_below [[$north_buffer findITerm X] getNet]]
    set receive_pins [concat [clock_pins_below [$block findNet link_clock_south]] \
                             [clock_pins_below [$block findNet link_clock_gates]]]
    while {$link_delays < 8} {
      set gap_slow [expr {[latest_arrival $receive_pins max] - [latest_arrival $north_pins max]}]
      set gap_fast [expr {[latest_arrival $receive_pins min] - [latest_arrival $north_pins min]}]
      puts [format "link clock: latest receive register %.3f ns (slow) and %.3f ns (fast) after the latest transmit register" \
        $gap_slow $gap_fast]
      set upstream [[$north_buffer findITerm A] getNet]
      set buffer [odb::dbInst_create $block [$north_buffer getMaster] eco_${mode}_link_delay_buffer_$link_delays]
      $buffer setLocation {*}[$north_buffer getLocation]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block eco_${mode}_link_delay_$link_delays]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $delayed
      [$north_buffer findITerm A] disconnect
      [$north_buffer findITerm A] connect $delayed
      incr link_trials
      set step_slow [expr {$gap_slow - ([latest_arrival $receive_pins max] - [latest_arrival $north_pins max])}]
      set step_fast [expr {$gap_fast - ([latest_arrival $receive_pins min] - [latest_arrival $north_pins min])}]
      if {$gap_slow < $step_slow / 2 + $link_route_allowance || $gap_fast < $step_fast / 2} {
        [$north_buffer findITerm A] disconnect
        [$north_buffer findITerm A] connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        break
      }
      incr link_delays
    }
    puts "link clock: delay buffers added ahead of the transmit tap: $link_delays"
  }

  # ----------------------------------------------------------------------------
  # Third round: core clock levelling on routed wires
  # ----------------------------------------------------------------------------

  # Flow run 32 ended with the core clock's sinks 0.67 ns apart at slow
  # (0.6 allowed; flow/checks/clock_tree.py). At the late end stood the read
  # registers of frame-store macro 3, persistence and BIST alike (up to
  # 3.28 ns), whose read gates took a delay buffer from the tree stage and
  # an output buffer from the first ECO round, and write-data registers on
  # copies of a leaf that the first round placed at them (3.26 ns); at the
  # early end stood the input FIFO's read-side registers on two leaves of
  # tap 0 (2.62 ns); and spare flops sat at both ends, on whatever leaf was
  # nearest. Here, on the second round's routed wires, the spread is
  # levelled in four steps, each judged at slow, where it is widest, and on
  # the core clock's own registers only:
  # - a gate whose registers come late loses the delay buffer ahead of its
  #   clock pin, when its enable keeps a setup margin of that buffer's delay
  #   and 0.1 ns more;
  # - a leaf whose registers or spare flops come late moves up one level,
  #   onto the input net of the buffer that feeds it, when that net has room
  #   under the fanout limit and the registers' inputs keep a setup margin
  #   of the level's delay and 0.1 ns more;
  # - spare flops outside the spread move to the nearest leaf of a tap,
  #   within 300 um, whose registers arrive inside it and that has room,
  #   or, late ones, up the tree from their own leaf to the first net with
  #   room inside the spread; a leaf left with no load goes;
  # - a leaf of a tap, or a gate, whose registers and spare flops all come
  #   early against the spread with the spare flops gets a delay buffer
  #   ahead of it, when the paths from those registers keep a setup margin
  #   of 0.2 ns (a buffer of the levelling's size and 0.1 ns more).
  # Each step gives the nets that it changes their placement estimate at
  # once (estimate_wires), so that its own tests read a changed net's
  # wire; routed, the wire comes out longer than the Steiner tree that the
  # estimate takes, so the figures after a step still read a little early
  # on the nets that it changed.
  # A trial on flow run 32's ECO database (trial g6) took the spread from
  # 2.622 to 3.282 ns to 2.622 to 3.132 ns before its repair. The setup and
  # hold repair below then reads the result.
  set levelled 0
  if {$mode == "third"} {
    # The levelling aims below the closure target of this session (0.50 ns
    # after routing, see the closure check at the end), since a changed
    # net reads its placement estimate until it is routed: in flow run 48
    # the routed latest register came 0.11 ns after the levelling's figure
    # (3.241 against 3.134 ns) and the earliest 0.002 ns.
    set level_spread 0.40
    set level_passes 4
    # Slew at a moved register's clock pin, and at every register clock pin
    # of the net that it joins, on that net's placement estimate at the
    # slow corner. Sign-off holds clock pins to 150 ps at the typical
    # corner; flow run 57's register clock pins read 0.71 to 0.85 times
    # their slow-corner slew there, and its moved nets' routed wires came
    # up to 1.6 times their estimate (a persistence tree net, 0.48 against
    # 0.30 pF in flow run 55). Its late-register moves, judged without a
    # slew rule, left 11 pins at 190 to 271 ps at slow and up to 229 ps at
    # typical once routed.
    set level_clock_slew 0.10
    set level_master sg13g2_buf_8

    # Clock pins of the registers that only the core clock reaches, as the
    # clock-tree check counts them, with the macros' clock pins.
    proc core_sinks {} {
      set foreign [dict create]
      foreach other [all_clocks] {
        if {[get_full_name $other] != "core_clk"} {
          foreach pin [all_registers -edge_triggered -clock $other -clock_pins] {
            dict set foreign [get_full_name $pin] 1
          }
        }
      }
      set sinks {}
      foreach pin [all_registers -edge_triggered -clock [get_clocks core_clk] -clock_pins] {
        if {![dict exists $foreign [get_full_name $pin]]} {
          lappend sinks $pin
        }
      }
      foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
        foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
          set pin [get_pins -quiet [get_full_name $cell]/$name]
          if {[llength $pin] == 1} {
            lappend sinks $pin
          }
        }
      }
      return $sinks
    }
    proc spread_of {sinks} {
      set lo {}
      set hi {}
      foreach pin $sinks {
        if {[string match spare_* [get_full_name $pin]]} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$lo == {} || $arrival < $lo} { set lo $arrival }
        if {$hi == {} || $arrival > $hi} { set hi $arrival }
      }
      return [list $lo $hi]
    }
    # The same, with the spare flops
    proc spread_with_spares {sinks} {
      set values {}
      foreach pin $sinks {
        lappend values [get_property $pin arrival_max_rise]
      }
      return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    proc arrivals_of {pins} {
      set values {}
      foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
      }
      return $values
    }
    # Worst setup slack of the paths that start at the registers of a set
    # of clock pins
    proc launch_slack {pins} {
      set worst {}
      foreach pin $pins {
        foreach q [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set slack [get_property $q slack_max]
          if {$slack != "" && $slack < 1e20 && ($worst == {} || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      return [expr {$worst == {} ? 1e30 : $worst}]
    }

    set sinks [core_sinks]
    set core_names [dict create]
    foreach pin $sinks {
      dict set core_names [get_full_name $pin] 1
    }
    # The core clock's registers among a set of clock pins, spare flops
    # aside; other domains' registers below a gate are left alone.
    proc core_only {pins} {
      upvar #0 core_names names
      set kept {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $names $name] && ![string match spare_* $name]} {
          lappend kept $pin
        }
      }
      return $kept
    }
    # The same, with the spare flops
    proc core_all {pins} {
      upvar #0 core_names names
      set kept {}
      foreach pin $pins {
        if {[dict exists $names [get_full_name $pin]]} {
          lappend kept $pin
        }
      }
      return $kept
    }
    lassign [spread_of $sinks] lo hi
    puts [format "core clock before levelling: %.3f to %.3f ns at slow, %d sinks" $lo $hi [llength $sinks]]

    # The steps repeat, each pass on the arrivals that the pass before left,
    # until the spread with the spare flops lies within level_spread or a
    # pass changes nothing, for at most level_passes passes. A single pass
    # left a rebuild of release 1.5 on another machine at 2.657 to 3.427 ns
    # (0.77 ns), its latest arrival unchanged from before the levelling,
    # after 38 leaves had moved up one level and 120 early leaves and gates
    # had taken one delay buffer each.
    # A lift or a spare move hangs pins on a new driver, with a routed wire
    # to them that the placement estimate reads short. It is taken only
    # onto a net that a buffer of the tree's list drives, within the tree's
    # buffer distance of 300 um. In flow run 40 lifts onto the outputs of two
    # persistence clock gates (sg13g2_slgcp_1) reached 400 to 660 um and,
    # routed, gave nets of 0.33 pF with 2.1 ns slews and a latest register
    # 1.95 ns later than its estimate.
    proc lift_refusal {net inst} {
      global dbu
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        return "its new net has no driver"
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {$master ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        return "its new driver [$source getName] is a $master"
      }
      lassign [centre_of [$source getBBox]] source_x source_y
      lassign [centre_of [$inst getBBox]] x y
      set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
      if {$distance > 300} {
        return [format "its new driver %s lies %.0f um away" [$source getName] $distance]
      }
      return ""
    }

    # Each pass is journaled, and a pass that widens the spread is undone.
    lassign [spread_with_spares $sinks] start_lo start_hi
    set last_spread [expr {$start_hi - $start_lo}]
    set bypassed 0
    set lifted 0
    set spares_moved 0
    set early_groups 0
    set delayed 0
    set moved_gates 0
    for {set pass 1} {$pass <= $level_passes} {incr pass} {
      set changes_before [expr {$bypassed + $moved_gates + $lifted + $delayed + $spares_moved + $early_groups}]
      set counts_before [list $bypassed $moved_gates $lifted $spares_moved $delayed $early_groups]
      odb::dbDatabase_beginEco $block
      lassign [spread_of $sinks] lo hi
      # Late gates
      foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} {
          continue
        }
        set pins [core_only [clock_pins_below [[$inst findITerm GCLK] getNet]]]
        if {[llength $pins] == 0} {
          continue
        }
        while {1} {
          set values [arrivals_of $pins]
          set early [tcl::mathfunc::min {*}$values]
          set late  [tcl::mathfunc::max {*}$values]
          if {$late <= $lo + $level_spread} {
            break
          }
          set chain [driver_of [[$inst findITerm CLK] getNet]]
          if {$chain == "NULL" || ![string match *_delay_buffer_* [[$chain getInst] getName]]} {
            break
          }
          set buffer [$chain getInst]
          set name [$buffer getName]
          set step [expr {[get_property [get_pins $name/X] arrival_max_rise] -
                          [get_property [get_pins $name/A] arrival_max_rise]}]
          set enable [get_property [get_pins "[$inst getName]/GATE"] slack_max]
          if {$early - $step < $lo || $enable < $step + 0.1} {
            puts [format "gate %s: late to %.3f ns, but a bypass of %.3f ns leaves %.3f ns at its enable, kept" \
              [$inst getName] $late $step [expr {$enable - $step}]]
            break
          }
          set upstream [[$buffer findITerm A] getNet]
          set output [[$buffer findITerm X] getNet]
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $upstream
          if {[llength [$output getITerms]] <= 1} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_wires [list $upstream]
          } else {
            estimate_wires [list $upstream $output]
          }
          puts [format "gate %s: registers %.3f to %.3f ns, delay buffer %s (%.3f ns) bypassed" \
            [$inst getName] $early $late $name $step]
          incr bypassed
        }
      }
      lassign [spread_of $sinks] lo hi
      puts [format "core clock after the late gates: %.3f to %.3f ns, %d delay buffers bypassed" $lo $hi $bypassed]

      # Leaf buffers below a net, through buffers
      proc leaf_buffers_below {net} {
        set leaves {}
        set frontier {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            lappend frontier [$iterm getInst]
          }
        }
        while {[llength $frontier] > 0} {
          set next {}
          foreach buffer $frontier {
            set out [[$buffer findITerm X] getNet]
            if {$out == "NULL"} {
              continue
            }
            set below {}
            foreach iterm [$out getITerms] {
              if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                lappend below [$iterm getInst]
              }
            }
            if {[llength $below] == 0} {
              lappend leaves $buffer
            } else {
              lappend next {*}$below
            }
          }
          set frontier $next
        }
        return $leaves
      }
      proc data_slack {pins} {
        set worst {}
        foreach pin $pins {
          foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            if {[get_full_name $input] == [get_full_name $pin]} {
              continue
            }
            set slack [get_property $input slack_max]
            if {$slack != "" && $slack < 1e20 && ($worst == {} || $slack < $worst)} {
              set worst $slack
            }
          }
        }
        return [expr {$worst == {} ? 1e30 : $worst}]
      }
      proc input_loads {net} {
        set count 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr count
          }
        }
        return $count
      }
      # The tree's leaves and gates, read again before each step that walks
      # them, since the steps before it remove buffers that are left with no
      # load: a handle kept from before points at a destroyed cell, whose
      # place the database gives to the next new cell (flow run 48's trial
      # stopped on a failed assertion in its second pass there).
      proc tree_units {} {
        global block
        set tap_leaves {}
        foreach quadrant {0 1 2 3} {
          set tap_net [$block findNet core_clock_tap_$quadrant]
          if {$tap_net != "NULL"} {
            lappend tap_leaves {*}[leaf_buffers_below $tap_net]
          }
        }
        set gates {}
        set gate_leaves {}
        foreach inst [$block getInsts] {
          if {[string match *lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated != "NULL"} {
              lappend gate_leaves {*}[leaf_buffers_below $gated]
            }
          }
        }
        return [list $tap_leaves $gate_leaves $gates]
      }
      lassign [tree_units] tap_leaves gate_leaves gates

      # Late gates, moved: a clock gate whose registers come late takes its
      # clock from an earlier net of the ungated core clock tree instead (a
      # net below a tap or a gate feed, reached through buffers alone),
      # within the lift's 300 um of a tree buffer and with room under the
      # fanout limit. Of the nets that arrive early enough to bring the
      # gate's latest register within the spread without taking its
      # earliest below the spread's start, the latest is taken; where none
      # does, the earliest that keeps that start. The gate's enable and its
      # registers' inputs must keep a setup margin of the move and 0.1 ns
      # more. On the second round's database of flow run 40 (trial lv1 of
      # flow run 46) the persistence write and s15 gates took their clock
      # from a reach buffer at the end of a 0.39 pF net, 0.54 ns after its
      # driver, 380 um from the gate tree, and their registers stood at the
      # late end (3.40 to 3.58 ns at slow against a start of 2.64 ns); no
      # lift reached them, since the nets above lay over 300 um away.
      proc ungated_core_nets {} {
        set block [ord::get_db_block]
        set nets {}
        set frontier {}
        foreach inst [$block getInsts] {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [$iterm isOutputSignal] &&
                [regexp {^core_clock_(tap|gates)_[0-9]+$} [$net getName]]} {
              lappend frontier $net
            }
          }
        }
        set seen [dict create]
        while {[llength $frontier] > 0} {
          set net [lindex $frontier 0]
          set frontier [lrange $frontier 1 end]
          if {[dict exists $seen [$net getName]]} {
            continue
          }
          dict set seen [$net getName] 1
          lappend nets $net
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] &&
                [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
              set out [[[$iterm getInst] findITerm X] getNet]
              if {$out != "NULL"} {
                lappend frontier $out
              }
            }
          }
        }
        return $nets
      }
      set feed_nets [ungated_core_nets]
      # The latest gate chooses first, and a net takes one moved gate in a
      # pass, since each brings a wire of up to 300 um that the estimate
      # before routing does not read.
      set by_late {}
      foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated == "NULL"} {
          continue
        }
        set all_pins [core_all [clock_pins_below $gated]]
        if {[llength $all_pins] == 0} {
          continue
        }
        lappend by_late [list [tcl::mathfunc::max {*}[arrivals_of $all_pins]] [$gate getName] $gate]
      }
      set taken_nets [dict create]
      foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $by_late]] {
        set gate [lindex $entry 2]
        set gated [[$gate findITerm GCLK] getNet]
        set clock_pin [$gate findITerm CLK]
        set current [$clock_pin getNet]
        if {$gated == "NULL" || $current == "NULL"} {
          continue
        }
        set pins [core_only [clock_pins_below $gated]]
        set all_pins [core_all [clock_pins_below $gated]]
        if {[llength $all_pins] == 0} {
          continue
        }
        set values [arrivals_of $all_pins]
        set early [tcl::mathfunc::min {*}$values]
        set late  [tcl::mathfunc::max {*}$values]
        if {$late <= $lo + $level_spread} {
          continue
        }
        set need [expr {$late - ($lo + $level_spread)}]
        set room [expr {$early - $lo}]
        set gate_name [$gate getName]
        set now [get_property [get_pins $gate_name/CLK] arrival_max_rise]
        set best {}
        set best_move 0
        foreach net $feed_nets {
          if {[$net getId] == [$current getId] || [input_loads $net] >= $max_fanout ||
              [dict exists $taken_nets [$net getName]]} {
            continue
          }
          set driver [driver_of $net]
          if {$driver == "NULL" || [lift_refusal $net $gate] != ""} {
            continue
          }
          set move [expr {$now - [get_property [get_pins "[[$driver getInst] getName]/X"] arrival_max_rise]}]
          if {$move < 0.05 || $move > $room} {
            continue
          }
          if {$best == {} ||
              ($move >= $need && ($best_move < $need || $move < $best_move)) ||
              ($move < $need && $best_move < $need && $move > $best_move)} {
            set best $net
            set best_move $move
          }
        }
        if {$best == {}} {
          puts [format "gate %s: registers late at %.3f ns, but no earlier ungated net lies within reach, left" $gate_name $late]
          continue
        }
        set enable [get_property [get_pins $gate_name/GATE] slack_max]
        set margin [data_slack $pins]
        if {$enable < $best_move + 0.1 || $margin < $best_move + 0.1} {
          puts [format "gate %s: registers late at %.3f ns, but a move of %.3f ns leaves %.3f ns at its enable and %.3f ns at its registers, left" \
            $gate_name $late $best_move [expr {$enable - $best_move}] [expr {$margin - $best_move}]]
          continue
        }
        # The move loads the new net with one more pin: it stands only where
        # the latest of that net's own registers comes no later than before,
        # or stays within the spread's aim.
        set existing [core_all [clock_pins_below $best]]
        set before_move [expr {[llength $existing] ? [tcl::mathfunc::max {*}[arrivals_of $existing]] : 0}]
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_wires [list $best $current]
        set after_move [expr {[llength $existing] ? [tcl::mathfunc::max {*}[arrivals_of $existing]] : 0}]
        if {$after_move > $before_move + 0.002 && $after_move > $lo + $level_spread} {
          $clock_pin disconnect
          $clock_pin connect $current
          estimate_wires [list $best $current]
          puts [format "gate %s: registers late at %.3f ns, but a move onto %s takes the latest below it from %.3f to %.3f ns, undone" \
            $gate_name $late [$best getName] $before_move $after_move]
          continue
        }
        set feeder [driver_of $current]
        if {[input_loads $current] == 0 && $feeder != "NULL" &&
            [string match sg13g2_buf* [[[$feeder getInst] getMaster] getName]]} {
          set feeder [$feeder getInst]
          set feed [[$feeder findITerm A] getNet]
          [$feeder findITerm A] disconnect
          [$feeder findITerm X] disconnect
          odb::dbInst_destroy $feeder
          odb::dbNet_destroy $current
          if {$feed != "NULL"} {
            estimate_wires [list $feed]
          }
        }
        dict set taken_nets [$best getName] 1
        set values [arrivals_of $all_pins]
        puts [format "gate %s: registers %.3f to %.3f ns, clock moved onto %s (%.3f ns earlier), now %.3f to %.3f ns" \
          $gate_name $early $late [$best getName] $best_move \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        incr moved_gates
      }
      lassign [spread_of $sinks] lo hi
      puts [format "core clock after the moved gates: %.3f to %.3f ns, %d gates moved" $lo $hi $moved_gates]

      # Late leaves: a leaf whose registers come late and that has no delay
      # buffer above it to lose moves up one level, onto the input net of
      # the buffer that feeds it, where that net has room under the fanout
      # limit and the registers' inputs keep a setup margin of the level's
      # delay and 0.1 ns more.
      lassign [tree_units] tap_leaves gate_leaves gates
      foreach leaf [concat $tap_leaves $gate_leaves] {
        set out [[$leaf findITerm X] getNet]
        if {$out == "NULL"} {
          continue
        }
        set below [clock_pins_below $out]
        set pins [core_only $below]
        set all_pins [core_all $below]
        if {[llength $all_pins] == 0} {
          continue
        }
        set values [arrivals_of $all_pins]
        set early [tcl::mathfunc::min {*}$values]
        set late  [tcl::mathfunc::max {*}$values]
        if {$late <= $lo + $level_spread} {
          continue
        }
        set input [$leaf findITerm A]
        set feed [$input getNet]
        if {$feed == "NULL"} {
          continue
        }
        set parent [driver_of $feed]
        if {$parent == "NULL" || ![string match sg13g2_buf* [[[$parent getInst] getMaster] getName]]} {
          continue
        }
        set parent [$parent getInst]
        set above [[$parent findITerm A] getNet]
        if {$above == "NULL"} {
          continue
        }
        set refusal [lift_refusal $above $leaf]
        if {$refusal != ""} {
          puts [format "%s: registers late at %.3f ns, but %s, left" [$leaf getName] $late $refusal]
          continue
        }
        set name [$parent getName]
        set step [expr {[get_property [get_pins $name/X] arrival_max_rise] -
                        [get_property [get_pins $name/A] arrival_max_rise]}]
        set margin [data_slack $pins]
        if {[input_loads $above] >= $max_fanout || $early - $step < $lo || $margin < $step + 0.1} {
          puts [format "%s: registers late at %.3f ns, but a lift of %.3f ns does not fit (%d loads above, %.3f ns of setup), left" \
            [$leaf getName] $late $step [input_loads $above] $margin]
          continue
        }
        # The lift loads the net above with one more pin, which slows every
        # branch on it. It stands only where the latest register below that
        # net comes no later than before, or stays within the spread's aim,
        # read with both nets' placement estimates; otherwise it is undone. In
        # trial s1 of flow run 39 (four passes without this test, on the
        # first ECO session's database) the lifts took the latest register
        # from 3.282 to 3.742 ns.
        set before_lift [tcl::mathfunc::max {*}[arrivals_of [core_all [clock_pins_below $above]]]]
        $input disconnect
        $input connect $above
        estimate_wires [list $above $feed]
        set after_lift [tcl::mathfunc::max {*}[arrivals_of [core_all [clock_pins_below $above]]]]
        if {$after_lift > $before_lift + 0.002 && $after_lift > $lo + $level_spread} {
          $input disconnect
          $input connect $feed
          estimate_wires [list $above $feed]
          puts [format "%s: registers late at %.3f ns, but a lift above %s takes the latest below it from %.3f to %.3f ns, undone" \
            [$leaf getName] $late $name $before_lift $after_lift]
          continue
        }
        if {[input_loads $feed] == 0} {
          [$parent findITerm A] disconnect
          [$parent findITerm X] disconnect
          odb::dbInst_destroy $parent
          odb::dbNet_destroy $feed
          estimate_wires [list $above]
        }
        puts [format "%s: registers %.3f to %.3f ns, lifted above %s (%.3f ns)" [$leaf getName] $early $late $name $step]
        incr lifted
      }
      lassign [spread_of $sinks] lo hi
      puts [format "core clock after the late leaves: %.3f to %.3f ns, %d leaves lifted" $lo $hi $lifted]

      # Late registers: a register that still comes late moves to an earlier
      # net of its own branch, that is a net that climbs through buffers
      # alone to the same net as its own (the same gate's output, or the
      # core clock's pad for the ungated tree), so that it keeps its clock
      # and enable. The net has a pin within the lift's 300 um, has room
      # under the fanout limit and arrives early enough for the register to
      # land inside the spread's aim with 0.05 ns for the new wire; of
      # those, the latest is taken. The register's inputs keep a setup
      # margin of the move and 0.1 ns more, and
      # the move is undone where the register or the new net's latest
      # register comes out past the aim, or where a register clock pin of
      # the new net reads more slew than level_clock_slew; a buffer left
      # with no load goes.
      # In flow run 48's trials the
      # latest register (a persistence register on a reach buffer of the
      # first round, 470 um from the next tree buffer up) stood 0.04 ns
      # after all others.
      # The worst slew at the slow corner among the register and macro
      # clock pins of a net; loads that are buffers are left out.
      proc register_clock_slew {net} {
        set worst 0.0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[regexp {^sg13g2_(buf|inv)_|lgcp} [[$inst getMaster] getName]]} {
            continue
          }
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          set slew [get_property $pin slew_max]
          if {$slew == ""} {
            error "clock pin [get_full_name $pin] has no slew"
          }
          if {$slew > $worst} {
            set worst $slew
          }
        }
        return $worst
      }
      proc branch_root {net} {
        set seen 0
        while {$net != "NULL" && $seen < 64} {
          set driver [driver_of $net]
          if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
          }
          set net [[[$driver getInst] findITerm A] getNet]
          incr seen
        }
        return ""
      }
      set clock_drivers {}
      foreach net [$block getNets] {
        if {[$net getSigType] != "CLOCK"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lappend clock_drivers [list [$net getName] [$driver getInst]]
      }
      set roots [dict create]
      set late_moves 0
      set late_pins {}
      foreach pin [core_only $sinks] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $lo + $level_spread} {
          lappend late_pins [list $arrival $pin]
        }
      }
      foreach entry [lsort -real -decreasing -index 0 $late_pins] {
        lassign $entry late pin
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
          continue
        }
        set clock_pin [$inst findITerm [get_property $pin name]]
        set current [$clock_pin getNet]
        if {$current == "NULL"} {
          continue
        }
        set root [branch_root $current]
        if {$root == ""} {
          continue
        }
        lassign [centre_of [$inst getBBox]] x y
        set aim [expr {$lo + $level_spread}]
        set best {}
        set best_arrival {}
        foreach candidate $clock_drivers {
          lassign $candidate name source
          if {$name == [$current getName]} {
            continue
          }
          lassign [centre_of [$source getBBox]] source_x source_y
          if {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu) > 1500} {
            continue
          }
          set net [$block findNet $name]
          if {$net == "NULL" || [input_loads $net] >= $max_fanout} {
            continue
          }
          # The new wire joins the net's nearest pin, which may be one of
          # its loads rather than its driver.
          set reach {}
          foreach iterm [$net getITerms] {
            lassign [centre_of [[$iterm getInst] getBBox]] pin_x pin_y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$reach == {} || $distance < $reach} {
              set reach $distance
            }
          }
          if {$reach > 300} {
            continue
          }
          set driver_arrival [get_property [get_pins "[$source getName]/X"] arrival_max_rise]
          if {$driver_arrival < $lo || $driver_arrival > $aim - 0.05} {
            continue
          }
          if {![dict exists $roots $name]} {
            dict set roots $name [branch_root $net]
          }
          if {[dict get $roots $name] != $root} {
            continue
          }
          if {$best == {} || $driver_arrival > $best_arrival} {
            set best $net
            set best_arrival $driver_arrival
          }
        }
        set name [get_full_name $pin]
        if {$best == {}} {
          puts [format "%s: late at %.3f ns, but no earlier net of its branch lies within reach, left" $name $late]
          continue
        }
        set margin [data_slack [list $pin]]
        if {$margin < $late - $best_arrival + 0.1} {
          puts [format "%s: late at %.3f ns, but a move onto %s leaves %.3f ns of setup, left" \
            $name $late [$best getName] [expr {$margin - ($late - $best_arrival)}]]
          continue
        }
        set existing [core_all [clock_pins_below $best]]
        set before_move [expr {[llength $existing] ? [tcl::mathfunc::max {*}[arrivals_of $existing]] : 0}]
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_wires [list $best $current]
        set after [get_property $pin arrival_max_rise]
        set after_move [expr {[llength $existing] ? [tcl::mathfunc::max {*}[arrivals_of $existing]] : 0}]
        set slew_move [register_clock_slew $best]
        if {$after > $aim || ($after_move > $before_move + 0.002 && $after_move > $aim) ||
            $slew_move > $level_clock_slew} {
          $clock_pin disconnect
          $clock_pin connect $current
          estimate_wires [list $best $current]
          puts [format "%s: late at %.3f ns, but a move onto %s gives %.3f ns, its latest register %.3f ns and a clock pin slew of %.3f ns, undone" \
            $name $late [$best getName] $after $after_move $slew_move]
          continue
        }
        puts [format "%s: late at %.3f ns, moved onto %s, now %.3f ns" $name $late [$best getName] $after]
        incr late_moves
        # A buffer left with no load goes, and so does one above it left
        # with none, as for the spare flops below.
        set net $current
        while {$net != "NULL" && [input_loads $net] == 0} {
          set driver [driver_of $net]
          if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set buffer [$driver getInst]
          set parent [[$buffer findITerm A] getNet]
          puts "clock buffer [$buffer getName] left with no load, removed"
          set clock_drivers [lsearch -all -inline -not -index 0 $clock_drivers [$net getName]]
          [$buffer findITerm A] disconnect
          [$buffer findITerm X] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          set net $parent
          if {$net != "NULL"} {
            estimate_wires [list $net]
          }
        }
      }
      incr lifted $late_moves
      lassign [spread_of $sinks] lo hi
      puts [format "core clock after the late registers: %.3f to %.3f ns, %d registers moved" $lo $hi $late_moves]

      # Spare flops
      set spare_lo [expr {$hi - $level_spread}]
      set spare_hi [expr {$lo + $level_spread}]
      set middle_lo [expr {$spare_lo + 0.03}]
      set middle_hi [expr {$spare_hi - 0.08}]
      set spare_clusters [dict create]
      foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_sdfrbpq} [$inst getName]]} {
          dict lappend spare_clusters [lindex [regexp -inline {^spare_(\d+)_} [$inst getName]] 1] $inst
        }
      }
      set candidates {}
      lassign [tree_units] tap_leaves gate_leaves gates
      foreach unit $tap_leaves {
        set out [[$unit findITerm X] getNet]
        if {$out == "NULL"} {
          continue
        }
        set count 0
        set clock_only 1
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            incr count
            if {[[$iterm getMTerm] getName] != "CLK"} {
              set clock_only 0
            }
          }
        }
        set pins [clock_pins_below $out]
        if {!$clock_only || [llength $pins] == 0} {
          continue
        }
        set values [arrivals_of $pins]
        lappend candidates [list $out $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                              {*}[centre_of [$unit getBBox]]]
      }
      set emptied {}
      dict for {cluster flops} $spare_clusters {
        set pins {}
        foreach flop $flops {
          lappend pins [get_pins "[$flop getName]/CLK"]
        }
        set values [arrivals_of $pins]
        if {[tcl::mathfunc::min {*}$values] >= $spare_lo && [tcl::mathfunc::max {*}$values] <= $spare_hi} {
          continue
        }
        lassign [centre_of [[lindex $flops 0] getBBox]] fx fy
        set best {}
        foreach candidate $candidates {
          lassign $candidate net count early late x y
          if {$count + [llength $flops] > $max_fanout || $early < $middle_lo || $late > $middle_hi} {
            continue
          }
          set distance [expr {abs($x - $fx) + abs($y - $fy)}]
          if {$distance <= 300 * $dbu && ($best == {} || $distance < $best_distance)} {
            set best $candidate
            set best_distance $distance
          }
        }
        set old_net [[[lindex $flops 0] findITerm CLK] getNet]
        if {$best == {}} {
          # No leaf has room: late flops move up the tree from their own leaf
          # to the first net that has room and whose arrival lies inside the
          # spread.
          set target NULL
          set net $old_net
          while {[tcl::mathfunc::max {*}$values] > $spare_hi && $net != "NULL"} {
            set driver [driver_of $net]
            if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
              break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            if {$net == "NULL"} {
              break
            }
            # The driver's own arrival bounds the flops' arrival on its net
            # from below.
            set up_driver [driver_of $net]
            if {$up_driver == "NULL"} {
              break
            }
            set up_name "[[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]"
            set up_arrival [get_property [get_pins $up_name] arrival_max_rise]
            if {$up_arrival < $lo + 0.02} {
              break
            }
            if {$up_arrival <= $spare_hi && [input_loads $net] + [llength $flops] <= $max_fanout &&
                [lift_refusal $net [lindex $flops 0]] == ""} {
              set target $net
              break
            }
          }
          if {$target != "NULL"} {
            foreach flop $flops {
              set clk [$flop findITerm CLK]
              $clk disconnect
              $clk connect $target
            }
            estimate_wires [list $target $old_net]
            lappend emptied [$old_net getName]
            puts [format "spare cluster %s: from %.3f ns up to %s, to %.3f ns" $cluster \
              [tcl::mathfunc::max {*}$values] [$target getName] \
              [tcl::mathfunc::max {*}[arrivals_of $pins]]]
            incr spares_moved
            continue
          }
          puts [format "spare cluster %s at %.3f to %.3f ns: no leaf in the middle within 300 um, left" \
            $cluster [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
          continue
        }
        lappend emptied [$old_net getName]
        set net [lindex $best 0]
        foreach flop $flops {
          set clk [$flop findITerm CLK]
          $clk disconnect
          $clk connect $net
        }
        estimate_wires [list $net $old_net]
        set index [lsearch -exact $candidates $best]
        lset candidates $index 1 [expr {[lindex $best 1] + [llength $flops]}]
        puts [format "spare cluster %s: from %.3f ns to leaf %s (%.3f to %.3f ns), %.0f um away" $cluster \
          [tcl::mathfunc::max {*}$values] [$net getName] [lindex $best 2] [lindex $best 3] \
          [expr {$best_distance / double($dbu)}]]
        incr spares_moved
      }
      # A leaf left with no load goes, and so does a buffer above it that is
      # left with none: the detailed router stops on a driver pin with no
      # guide (DRT-0222), which the global router gives no net of one pin.
      foreach name [lsort -unique $emptied] {
        set net [$block findNet $name]
        while {$net != "NULL" && [input_loads $net] == 0} {
          set driver [driver_of $net]
          if {$driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set buffer [$driver getInst]
          set parent [[$buffer findITerm A] getNet]
          puts "clock buffer [$buffer getName] left with no load, removed"
          [$buffer findITerm A] disconnect
          [$buffer findITerm X] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          set net $parent
          if {$net != "NULL"} {
            estimate_wires [list $net]
          }
        }
      }
      # Early leaves and gates, against the spread with the spare flops
      set spare_arrivals {}
      foreach pin $sinks {
        if {[string match spare_* [get_full_name $pin]]} {
          lappend spare_arrivals [get_property $pin arrival_max_rise]
        }
      }
      set hi [tcl::mathfunc::max $hi {*}$spare_arrivals]
      lassign [tree_units] tap_leaves gate_leaves gates
      set leaves [concat $tap_leaves $gate_leaves $gates]
      foreach unit $leaves {
        set is_gate [string match *lgcp* [[$unit getMaster] getName]]
        set out [[$unit findITerm [expr {$is_gate ? "GCLK" : "X"}]] getNet]
        if {$out == "NULL"} {
          continue
        }
        set pins [core_all [clock_pins_below $out]]
        if {[llength $pins] == 0} {
          continue
        }
        set late [tcl::mathfunc::max {*}[arrivals_of $pins]]
        if {$late >= $hi - $level_spread} {
          continue
        }
        set margin [launch_slack $pins]
        if {$margin < 0.2} {
          puts [format "%s: registers early at %.3f ns, but their paths keep only %.3f ns, left" \
            [$unit getName] $late $margin]
          continue
        }
        set input [$unit findITerm [expr {$is_gate ? "CLK" : "A"}]]
        set upstream [$input getNet]
        if {$upstream == "NULL"} {
          continue
        }
        set name eco_${mode}_level_$delayed
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $level_master] ${name}_buffer]
        $buffer setLocation {*}[$unit getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
        estimate_wires [list $upstream $net]
        set after [tcl::mathfunc::max {*}[arrivals_of $pins]]
        puts [format "%s: registers early at %.3f ns, delayed to %.3f ns" [$unit getName] $late $after]
        incr delayed
      }
      # Early registers on a tree buffer's net whose other loads are not
      # early registers (later registers, or buffers further down): the
      # early ones hang, in groups of at most eight by place, on a buffer of
      # the levelling's size at their centre, fed from that net, when the
      # paths from them keep a setup margin of 0.2 ns. In flow run 48's
      # first levelling the earliest registers (a reset release register at
      # 2.484 ns, an output-FIFO pointer synchronizer at 2.511 ns) stood on
      # such nets, beside registers at 2.7 ns and later or below a buffer
      # that also drives leaves, so that no leaf could take a delay buffer.
      set early_nets [dict create]
      foreach pin $sinks {
        if {[get_property $pin arrival_max_rise] >= $hi - $level_spread} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [get_property $pin name]] getNet]
        if {$net == "NULL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver != "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
          dict set early_nets [$net getName] [$driver getInst]
        }
      }
      foreach net_name [lsort [dict keys $early_nets]] {
        set leaf [dict get $early_nets $net_name]
        set out [$block findNet $net_name]
        if {$out == "NULL"} {
          continue
        }
        set early_loads {}
        set others 0
        foreach iterm [loads_of $out] {
          set inst [$iterm getInst]
          if {![string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr others
            continue
          }
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {[llength [core_all $pin]] == 0} {
            incr others
            continue
          }
          if {[get_property $pin arrival_max_rise] < $hi - $level_spread} {
            lappend early_loads $iterm
          } else {
            incr others
          }
        }
        if {[llength $early_loads] == 0 || $others == 0} {
          continue
        }
        set pins {}
        foreach iterm $early_loads {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set margin [launch_slack $pins]
        set late [tcl::mathfunc::max {*}[arrivals_of $pins]]
        if {$margin < 0.2} {
          puts [format "%s: %d registers early at up to %.3f ns, but their paths keep only %.3f ns, left" \
            [$leaf getName] [llength $pins] $late $margin]
          continue
        }
        foreach group [split_groups $early_loads 8] {
          set name eco_${mode}_level_group_$early_groups
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $level_master] ${name}_buffer]
          lassign [group_centre $group] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set net [odb::dbNet_create $block $name]
          $net setSigType CLOCK
          [$buffer findITerm A] connect $out
          [$buffer findITerm X] connect $net
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
          }
          estimate_wires [list $out $net]
          incr early_groups
        }
        puts [format "%s: %d registers early at up to %.3f ns, now %.3f to %.3f ns on buffers of their own" \
          [$leaf getName] [llength $pins] $late \
          [tcl::mathfunc::min {*}[arrivals_of $pins]] [tcl::mathfunc::max {*}[arrivals_of $pins]]]
      }
      lassign [spread_of $sinks] lo hi
      puts [format "core clock after the early leaves: %.3f to %.3f ns without spares, %d delay buffers added, %d early groups" $lo $hi $delayed $early_groups]
      # Each pass is judged, and the next one starts, on parasitics read
      # again: the changed nets lose their wires and take placement
      # parasitics, and the rest are extracted. In trial s2 of flow run 39
      # a second pass on the first pass's own figures took the latest
      # register from 3.226 to 3.492 ns.
      puts "nets without wires after levelling pass $pass: [drop_changed_wires]"
      save_design 5_2_eco_${mode}_level_$pass.odb
      estimate_parasitics -placement
      extract 5_2_eco_${mode}_level_$pass.odb
      lassign [spread_with_spares $sinks] all_lo all_hi
      set changes [expr {$bypassed + $moved_gates + $lifted + $delayed + $spares_moved + $early_groups - $changes_before}]
      puts [format "levelling pass %d: %d changes, core clock %.3f to %.3f ns with the spare flops (%.3f ns)" \
        $pass $changes $all_lo $all_hi [expr {$all_hi - $all_lo}]]
      # A pass that widens the spread is undone, and one that does not
      # narrow it ends the levelling. In flow run 40 the second pass took
      # the estimate from 0.845 to 0.901 ns and was kept.
      if {$all_hi - $all_lo > $last_spread + 0.005} {
        odb::dbDatabase_undoEco $block
        lassign $counts_before bypassed moved_gates lifted spares_moved delayed early_groups
        puts "nets without wires after undoing levelling pass $pass: [drop_changed_wires]"
        save_design 5_2_eco_${mode}_level_${pass}_undone.odb
        estimate_parasitics -placement
        extract 5_2_eco_${mode}_level_${pass}_undone.odb
        lassign [spread_with_spares $sinks] undone_lo undone_hi
        puts [format "levelling: pass %d widened the spread to %.3f ns against %.3f ns before it, undone (%.3f to %.3f ns)" \
          $pass [expr {$all_hi - $all_lo}] $last_spread $undone_lo $undone_hi]
        break
      }
      odb::dbDatabase_endEco $block
      if {$all_hi - $all_lo <= $level_spread || $changes == 0} {
        break
      }
      if {$pass > 1 && $all_hi - $all_lo > $last_spread - 0.005} {
        puts [format "levelling: pass %d left the spread at %.3f ns against %.3f ns before it, stopped" \
          $pass [expr {$all_hi - $all_lo}] $last_spread]
        break
      }
      set last_spread [expr {$all_hi - $all_lo}]
    }

    lassign [spread_of $sinks] lo hi
    set spare_arrivals {}
    foreach pin $sinks {
      if {[string match spare_* [get_full_name $pin]]} {
        lappend spare_arrivals [get_property $pin arrival_max_rise]
      }
    }
    puts [format "core clock after levelling: %.3f to %.3f ns without spares, %.3f to %.3f ns with them; %d spare clusters moved" \
      $lo $hi [tcl::mathfunc::min $lo {*}$spare_arrivals] [tcl::mathfunc::max $hi {*}$spare_arrivals] $spares_moved]
    set levelled [expr {$bypassed + $moved_gates + $lifted + $delayed + $spares_moved + $early_groups}]
  }
  global_connect
  settle
  # The resizer stops on nets that were made after the extracted
  # parasitics were read (EST-0104), so the changed nets lose their wires
  # and the saved result is extracted again. A delay buffer that was tried
  # and taken out again counts too: with none kept, the resizer stopped on
  # its net (a repeated second round on flow run 32's database, trial g4).
  if {$clock_reach + $link_trials + $lockup_clocks + $levelled > 0} {
    puts "nets without wires after the regrouping: [drop_changed_wires]"
    save_design 5_2_eco_${mode}_regrouped.odb
    estimate_parasitics -placement
    extract 5_2_eco_${mode}_regrouped.odb
    puts "after the regrouping, extracted parasitics:"
    report_worst_slack -max
    report_worst_slack -min
  }

  # The functional constraints hold test_mode low, on the port and on the
  # pad's core pin, which makes the test_mode net a constant that repair
  # skips (3.08 ns of slew at the pad's core pin in flow run 16). The case
  # is lifted for the slew and load repair only.
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_pins u_pad_test_mode/p2c]
  repair_design -slew_margin 10 -cap_margin 10
  set drive_buffers [size_up_drivers]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
  settle
  # As after the regrouping: the nets that the buffers cut lose their wires,
  # and the saved result is extracted again before the timing repair.
  if {$drive_buffers > 0} {
    puts "nets without wires after the drive buffers: [drop_changed_wires]"
    save_design 5_2_eco_${mode}_driven.odb
    estimate_parasitics -placement
    extract 5_2_eco_${mode}_driven.odb
    puts "after the drive buffers, extracted parasitics:"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
  }

  # A round's changed nets are routed after its repair, on placement
  # parasitics until then. They cost the frame-store read path 0.19 ns in
  # trial g2 of flow run 31 (+0.05 ns after the repair, -0.14 ns
  # extracted), where a word-select nand3_1 with no larger size drives
  # 59 fF, and the second round of flow run 32 0.36 ns. The second round
  # therefore repairs to a margin of 0.15 ns, and the third, which changes
  # only what the second round's routed wires still show, to 0.10 ns; the
  # first round repairs to 0.02 ns, since two rounds follow it.
  array set setup_margin {func 0.02 second 0.15 third 0.10}
  repair_timing -setup -setup_margin $setup_margin($mode) -repair_tns 100
  settle
  repair_timing -hold -hold_margin $hold_margin($mode) -max_buffer_percent 5
  settle
}

puts "after the repair, extracted parasitics on unchanged nets:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

puts "nets without wires after the repair: [drop_changed_wires]"

# In operation mode, the nets that the routing stage left shorted inside a
# macro lose their wires too, and are routed again round the macros below.
set shorted_nets {}
if {$mode == "func"} {
  set shorted_nets [nets_shorted_on_macros $reports_dir/5_route_drc.rpt]
  foreach net $shorted_nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets shorted inside a macro, routed again: [llength $shorted_nets]"

}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The routing of a session's changes, with the prefix of its reports: the
# last detailed route's violation report and the antenna nets left go to
# drc_report and antenna_left.
proc route_changes {prefix} {
  global block reports_dir mode drc_report antenna_left
  # The global router routes the nets that have no wires, and the detailed
  # router keeps the wires that are there. Decap and fill go back before
  # detailed routing, where decap stays clean of Metal1 spacing.
  #
  # Metal5 over the macros is closed while the global router runs, so that
  # the nets it routes keep off the macros, where only Metal5 runs and any
  # turn needs Metal4 inside the macro. The obstructions go before detailed
  # routing, whose other nets keep their Metal5 wires over the macros.
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set closed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      lappend closed [odb::dbObstruction_create $block $metal5 \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  route_globally

  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }

  # The clock nets with the tree's non-default rule are routed again from
  # scratch. Kept, their wires were rewritten by the ECO's detailed route,
  # which left 17 of them open in flow run 26 (1 with the rules cleared,
  # trial eco8 of run 27); routed again, none was open (trial eco9). They
  # lose their wires only now, after the global route, so that the detailed
  # router follows the guides that the routing stage gave them, with Metal5
  # open over the macros. Routed again by the ECO's global route, with
  # Metal5 closed there, the link clock's trunk moved a transmit register
  # 0.59 ns ahead of the link port registers' mean (flow run 28, 0.5
  # allowed). A net whose pins changed above has been routed globally
  # already and has no wires here.
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] == "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has a non-default rule and wires, but no guide to route it again"
    }
    odb::dbWire_destroy $wire
    incr rule_nets
  }
  puts "nets with a non-default rule, routed again on their guides: $rule_nets"

  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5
  detailed_route \
    -output_drc $reports_dir/${prefix}_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -verbose 1
  # Rerouted nets can break the antenna ratio again: 11 nets in flow run 25.
  # One pass left a frame-store read register's net over the ratio in flow
  # run 30 (326 at Metal2, 200 allowed), so a net left over gets a second
  # pass.
  # The last detailed route's violation report is the one that the
  # closure check reads: the antenna pass routes again when it places
  # diodes, each later pass into a report of its own. Flow run 56's third
  # round left one net over the ratio after two passes, so a third pass
  # follows in the third round and the scan session, whose closure checks
  # count them; the first two rounds leave theirs to the next round.
  set drc_report $reports_dir/${prefix}_drc.rpt
  set antenna_left [repair_antennas_locally $prefix]
  set passes [expr {$mode in {third scan} ? {second third} : {second}}]
  foreach pass $passes {
    if {$antenna_left == 0} {
      break
    }
    set antenna_left [repair_antennas_locally ${prefix}_$pass]
    set drc_report $reports_dir/${prefix}_${pass}_drc.rpt
  }
}

if {$routes} {
  route_changes [file rootname $eco_result($mode)]
} else {
  global_connect
}

# The third round's and the scan session's first routed results are saved
# under names of their own, and their final results after the closure
# round below.
set routed_result [expr {$mode in {third scan} ? "5_2_eco_${mode}_routed.odb" : $eco_result($mode)}]
report_design_area
save_design $routed_result

# Sign-off extracts on its own; the extracted figures here are the
# session's closure check.
if {$routes} {
  extract $routed_result
  puts "after the ECO, extracted:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ------------------------------------------------------------------------------
# Closure round of the third round and the scan session
# ------------------------------------------------------------------------------

# Both sessions reckon each net that they change from its placement, and
# its routed wire can differ: in flow run 58 the scan session's delay cell
# for chain 1's first scan data pin stood halfway between the fork and the
# register, met the repair's margin of 0.15 ns on its placement estimate,
# and once routed and extracted read -0.111 ns at the fast corner; the
# third round's levelling stopped at 0.495 ns on its estimates and read
# 0.595 ns routed. Where the routed and extracted result misses the hold
# target, has a driver over its fanout limit, or (third round) misses the
# core clock's spread, the session therefore changes its result once more
# on the extracted wires, routes the changed nets and extracts again; the
# closure check then judges that result. The round runs once: a miss after
# it is a closure miss.
#
# Each changed net takes its placement estimate at once (estimate_wires),
# for the steps' own readings. The repair that follows starts from a new
# extraction instead: on run 59's third-round result, the hold repair
# stopped with EST-0104 (inconsistent parasitics state) after diodes had
# been disconnected from an extracted net, with or without the estimate.
#
# Drivers over the fanout limit (the timer counts every input pin, antenna
# diodes among them; flow run 59's were all of that kind):
# - a net's diodes from the antenna repairs (ANTENNA_<n>) go, and with them
#   its wires; the route and the antenna passes below give it what its new
#   wires need. Each earlier route of such a net added diodes beside its
#   gates and kept the old ones: a frame-store read register's net held 7;
# - a buffer still over the limit gets a copy beside it, on its own input
#   net, which takes every load that is neither a diode nor a macro pin, so
#   that those loads keep their depth in the tree (flow run 59: the spare
#   flops and a levelling buffer on two macro clock buffers, beside the
#   macros' own diodes, which stay). A copy that would put its input net
#   over the limit is not made, and the driver is left as a miss.
proc split_fanout {} {
  global block max_fanout
  set removed_diodes 0
  set copies 0
  set left 0
  foreach entry [fanout_violators] {
    set name [lindex $entry 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "fanout: $entry is not a cell's pin, left"
      incr left
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin name]] getNet]
    foreach load [loads_of $net] {
      set diode [$load getInst]
      if {[regexp {^ANTENNA_[0-9]+$} [$diode getName]]} {
        $load disconnect
        odb::dbInst_destroy $diode
        incr removed_diodes
      }
    }
    estimate_wires [list $net]
    set loads [loads_of $net]
    if {[llength $loads] <= $max_fanout} {
      puts "fanout: $entry, [llength $loads] loads once its repair diodes are gone"
      continue
    }
    set others {}
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {[$master getName] != "sg13g2_antennanp" && [$master getType] != "BLOCK"} {
        lappend others $load
      }
    }
    set input [$inst findITerm A]
    set input_net [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || $input_net == "NULL" ||
        [llength $others] == 0 || [llength $loads] - [llength $others] > $max_fanout ||
        [llength $others] > $max_fanout || [llength [loads_of $input_net]] + 1 > $max_fanout} {
      puts "fanout: $entry, [llength $loads] loads ([llength $others] neither diodes nor macro pins), left"
      incr left
      continue
    }
    set copy_name eco_scan_fanout_$copies
    set copy [odb::dbInst_create $block [$inst getMaster] ${copy_name}_buffer]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set out [odb::dbNet_create $block $copy_name]
    $out setSigType [$net getSigType]
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $out
    foreach load $others {
      $load disconnect
      $load connect $out
    }
    estimate_wires [list $input_net $net $out]
    puts "fanout: $entry, [llength $others] of its [llength $loads] loads moved to a copy of its driver"
    incr copies
  }
  # The removed diodes leave gaps in the diodes' numbers, and the antenna
  # repair takes the first free number once in a session and counts on:
  # in a trial of the third round's closure round in a session of its own,
  # where no antenna repair had run before it, it took a gap and stopped
  # with signal 11 in diode placement (see renumber_diodes), as a session
  # whose first route places no diode would. The numbers close up again
  # here.
  if {$removed_diodes > 0} {
    renumber_diodes
  }
  if {$removed_diodes + $copies > 0} {
    global_connect
  }
  puts "fanout: $removed_diodes repair diodes removed, $copies drivers copied, $left drivers left"
}


# The third round's late core sinks, on the extracted wires. Run 59's late
# end was seven persistence power registers at 3.20 to 3.25 ns against an
# earliest sink at 2.656 ns: six of them hang on four clock-reach buffers
# from the first round, about 400 um from the tree buffer that drives them
# (0.20 to 0.22 ns of routed wire, slews of 0.40 to 0.45 ns at their
# inputs, on a net of 0.47 pF), and the seventh on a chain of two buffers
# that each drive one buffer or register. Two steps act on the clock path
# of each sink later than the earliest by more than level_spread, each
# judged at slow on the extracted wires and the changes' estimates:
# - a buffer on the path that drives one load, itself a buffer, is
#   bypassed, where the sinks below it keep clear of the earliest sink;
# - then, for each sink still late, the hop of the path with the longest
#   wire delay (0.1 ns at least) has its late loads moved to a copy of its
#   driver at their centre, on the driver's own input net where that has
#   room under the fanout limit, so that the loads keep their depth in the
#   tree and the long wire runs once, to the copy.
proc clock_path_up {pin} {
  set hops {}
  set load $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend hops [list $driver $load]
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf* [get_property $cell ref_name]]} {
      break
    }
    set load [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $hops
}

proc db_iterm_of {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin name]]
}

proc late_core_sinks {aim} {
  set late {}
  foreach pin [core_sinks] {
    if {[get_property $pin arrival_max_rise] > $aim} {
      lappend late $pin
    }
  }
  return $late
}

proc level_late_paths {} {
  global block max_fanout level_spread
  set sinks [core_sinks]
  lassign [spread_with_spares $sinks] lo hi
  set aim [expr {$lo + $level_spread}]
  puts [format "closure round: core clock %.3f to %.3f ns at slow, %d sinks later than %.3f ns" \
    $lo $hi [llength [late_core_sinks $aim]] $aim]

  # Single-load buffers on late paths
  set bypassed [dict create]
  foreach sink [late_core_sinks $aim] {
    foreach hop [clock_path_up $sink] {
      lassign $hop driver load
      set cell [get_cells -of_objects $driver]
      if {![string match sg13g2_buf* [get_property $cell ref_name]] ||
          ![string match sg13g2_buf* [get_property [get_cells -of_objects $load] ref_name]]} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $bypassed [$inst getName]]} {
        break
      }
      set out [[$inst findITerm X] getNet]
      set input_net [[$inst findITerm A] getNet]
      if {[llength [loads_of $out]] != 1 || $input_net == "NULL"} {
        continue
      }
      set step [expr {[get_property $load arrival_max_rise] -
                      [get_property [get_pins -of_objects $cell -filter "direction==input"] arrival_max_rise]}]
      set below [core_all [clock_pins_below [[db_iterm_of $load] getNet]]]
      if {[llength $below] == 0} {
        break
      }
      set early [tcl::mathfunc::min {*}[arrivals_of $below]]
      if {$early - $step < $lo} {
        puts [format "closure round: %s (%.3f ns) would take sinks below %.3f ns, kept" [$inst getName] $step $lo]
        break
      }
      set next [db_iterm_of $load]
      $next disconnect
      $next connect $input_net
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      dict set bypassed [$inst getName] 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      estimate_wires [list $input_net]
      puts [format "closure round: buffer %s with a single buffer load bypassed (%.3f ns)" [dict keys $bypassed] $step]
      break
    }
  }

  # Long wires on late paths
  set longest [dict create]
  foreach sink [late_core_sinks $aim] {
    set best {}
    set best_wire 0.1
    foreach hop [clock_path_up $sink] {
      lassign $hop driver load
      set wire [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
      if {$wire >= $best_wire} {
        set best $hop
        set best_wire $wire
      }
    }
    if {$best != {}} {
      lassign $best driver load
      dict lappend longest [get_full_name $driver] [get_full_name $load]
    }
  }
  set copies 0
  dict for {driver_name load_names} $longest {
    set driver [get_pins $driver_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set net [[$inst findITerm [get_property $driver name]] getNet]
    set input [$inst findITerm A]
    set input_net [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    set group {}
    foreach name [lsort -unique $load_names] {
      lappend group [db_iterm_of [get_pins $name]]
    }
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || $input_net == "NULL" ||
        [llength [loads_of $input_net]] + 1 > $max_fanout ||
        [llength $group] >= [llength [loads_of $net]]} {
      puts "closure round: the long wire from $driver_name to [llength $group] late loads, left"
      continue
    }
    set name eco_third_closure_copy_$copies
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_buffer]
    $copy setLocation {*}[group_centre $group]
    $copy setPlacementStatus PLACED
    set out [odb::dbNet_create $block $name]
    $out setSigType [$net getSigType]
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $out
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    estimate_wires [list $input_net $net $out]
    puts "closure round: [llength $group] late loads of $driver_name moved to a copy of its driver at their centre"
    incr copies
  }
  global_connect
  lassign [spread_with_spares [core_sinks]] lo hi
  puts [format "closure round: core clock %.3f to %.3f ns at slow on the estimates, spread %.3f ns" $lo $hi [expr {$hi - $lo}]]
}

if {$mode in {third scan}} {
  set round_hold [worst_slack_of min]
  set round_fanout [fanout_violators]
  set round_spread 0.0
  if {$mode == "third"} {
    lassign [spread_with_spares [core_sinks]] lo hi
    set round_spread [expr {$hi - $lo}]
  }
  puts [format "closure round: hold %.3f ns (target %.3f), %d pins over their fanout limit, spread %.3f ns" \
    $round_hold $closure_hold($mode) [llength $round_fanout] $round_spread]
  if {$round_hold < $closure_hold($mode) || [llength $round_fanout] > 0 || $round_spread > $closure_spread} {
    record_signatures
    remove_fillers
    split_fanout
    if {$round_spread > $closure_spread} {
      level_late_paths
    }
    # The changed nets lose their wires, and the whole result is extracted
    # again, as at the start of a session.
    puts "closure round: nets without wires after its changes: [drop_changed_wires]"
    save_design 5_2_eco_${mode}_closure_start.odb
    estimate_parasitics -placement
    extract 5_2_eco_${mode}_closure_start.odb
    if {$mode == "scan"} {
      repair_timing -hold -hold_margin $hold_margin($mode) -setup_margin 0.1 -max_buffer_percent 5
    } else {
      repair_timing -hold -hold_margin $hold_margin($mode) -max_buffer_percent 5
    }
    settle
    puts [format "closure round: worst hold after the repair %.3f ns on the extracted wires and the changes' estimates" \
      [worst_slack_of min]]
    puts "closure round: nets without wires: [drop_changed_wires]"
    route_changes [file rootname $eco_result($mode)]_closure_round
    report_design_area
    save_design $eco_result($mode)
    extract $eco_result($mode)
    puts "after the closure round, extracted:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  } else {
    save_design $eco_result($mode)
  }
}

# Setup in operation of the receive inputs' paths to the link registers,
# for the scan session: shift times the same paths from the tester's delay
# against the scan clock, 9.3 ns looser at slow (flow run 57's third round:
# 9.320 ns on each of the 33 paths), so that its hold repair, which reads
# setup only in the loaded mode, put three delay cells on the stem from
# rx_velocity[1]'s pad, which also leads to a chain's first scan data pin,
# and left 1.509 ns of setup in operation at -0.959 ns at sign-off. The
# scan session bounds each path to the slack listed here.
if {$mode == "third"} {
  set handle [open [file dirname $::env(SDC_FILE)]/func.sdc]
  set func_text [read $handle]
  close $handle
  if {![regexp {set rx_inputs \[get_ports \{([^\}]+)\}\]} $func_text -> rx_names]} {
    error "third: the receive inputs were not found in func.sdc"
  }
  set link_registers [registers_below [[[$block findInst u_core/u_link_clock_mux/u_mux] findITerm X] getNet]]
  set port_lines {}
  foreach path [find_timing_paths -from [get_ports $rx_names] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin name] != "D" ||
        ![dict exists $link_registers [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    lappend port_lines [format "%s %s %.4f" [get_full_name [get_property $path startpoint]] \
      [get_full_name $pin] [get_property $path slack]]
  }
  if {[llength $port_lines] < [llength [get_ports $rx_names]]} {
    error "third: [llength $port_lines] receive paths to link registers found for [llength [get_ports $rx_names]] receive inputs"
  }
  set handle [open $::env(RESULTS_DIR)/5_2_eco_third_port_setup.txt w]
  puts $handle [join [lsort $port_lines] \n]
  close $handle
  puts "third: setup in operation of [llength $port_lines] receive paths to link registers written for the scan session"
}

# ------------------------------------------------------------------------------
# Closure check
# ------------------------------------------------------------------------------

# The last functional round and the last scan session end with no router
# violation and no antenna net left (an earlier round's leftovers go to the
# next round's route and diode passes: flow run 34's second round left 3
# antenna nets), and meet the setup and hold targets above at both corners
# on their extracted result; the third round also brings the core clock's
# sinks, spare flops included, within closure_spread at the slow corner, as
# the clock-tree check counts them. Every target goes to the session's
# closure report with its figure, met or missed (see the closure targets
# above); a check that cannot be read, such as a missing router report or
# no path to time, still stops the stage with an error.
# The worst slew at the slow corner among the clock pins of the registers,
# latches and macros, and its pin.
proc worst_clock_pin_slew {} {
  set worst 0.0
  set where {}
  set pins [all_registers -clock_pins]
  if {[llength $pins] < 1000} {
    error "closure: only [llength $pins] register clock pins found"
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew == ""} {
      error "closure: clock pin [get_full_name $pin] has no slew"
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc router_violations {report} {
  if {![file exists $report]} {
    error "closure: no router report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

if {$routes && [info exists closure_setup($mode)]} {
  set violations [router_violations $drc_report]
  puts "closure: router violations $violations, antenna nets left $antenna_left"
  closure_item router_violations $violations 0 max [file tail $drc_report]
  closure_item antenna_nets $antenna_left 0 max
  set setup [worst_slack_of max]
  set hold  [worst_slack_of min]
  puts [format "closure: setup %.3f ns (target %.3f), hold %.3f ns (target %.3f)" \
    $setup $closure_setup($mode) $hold $closure_hold($mode)]
  closure_item setup_ns [format %.4f $setup] [format %.4f $closure_setup($mode)] min "worst of both loaded corners"
  closure_item hold_ns [format %.4f $hold] [format %.4f $closure_hold($mode)] min "worst of both loaded corners"
  set electrical [electrical_violators]
  puts "closure: [llength $electrical] pins over their slew or load limit at either corner"
  closure_item electrical_pins [llength $electrical] 0 max [lrange $electrical 0 4]
  set fanout [fanout_violators]
  puts "closure: [llength $fanout] pins over their fanout limit ([lrange $fanout 0 4])"
  closure_item fanout_pins [llength $fanout] 0 max [join [lrange $fanout 0 4] {, }]
  lassign [worst_clock_pin_slew] clock_slew clock_slew_pin
  puts [format "closure: worst clock pin slew %.3f ns at slow, %s (target %.3f)" \
    $clock_slew $clock_slew_pin $closure_clock_slew]
  closure_item clock_pin_slew_ns [format %.4f $clock_slew] [format %.4f $closure_clock_slew] max "slow, $clock_slew_pin"
  if {$mode == "third"} {
    lassign [spread_with_spares [core_sinks]] lo hi
    puts [format "closure: core clock %.3f to %.3f ns at slow, spread %.3f ns (target %.3f)" \
      $lo $hi [expr {$hi - $lo}] $closure_spread]
    closure_item core_clock_spread_ns [format %.4f [expr {$hi - $lo}]] [format %.4f $closure_spread] max \
      [format "slow, %.3f to %.3f ns, spare flops included" $lo $hi]
  }
}

# The closure report: a header naming the session, one tab-separated line
# per target (name, figure, bound, min or max, detail), and an end line.
# The session's result is saved above, met or missed.
if {[info exists closure_setup($mode)]} {
  set closure_report $reports_dir/5_2_eco_${mode}_closure.txt
  set handle [open $closure_report w]
  puts $handle "# ECO closure report of the $mode session (flow/eco.tcl), on its routed and extracted result"
  puts $handle "mode\t$mode"
  set missed {}
  foreach item $closure_items {
    lassign $item name figure bound kind detail
    puts $handle [join [list $name $figure $bound $kind $detail] \t]
    if {($kind == "min" && $figure < $bound) || ($kind == "max" && $figure > $bound)} {
      lappend missed "$name $figure (bound $bound, $kind)"
    }
  }
  puts $handle "end"
  close $handle
  if {[llength $missed] > 0} {
    puts "closure: the $mode session MISSED [join $missed {; }]; its result is saved, and flow/checks/eco_closure.py fails on $closure_report"
  } else {
    puts "closure: the $mode session met its targets ($closure_report)"
  }
}

