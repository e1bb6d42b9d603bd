# ==============================================================================
# antenna_local.tcl
# Diodes after detailed routing, with decap and fill opened only round them
# ==============================================================================

# Sourced by the routing stage and the ECO stage after their detailed route.
#
# Nets still over the antenna ratio after routing get diodes, and the router
# repairs the wiring round them. Decap and fill leave no room for a diode,
# so they come out within 8 um of each gate on those nets and go back after.
# Taking all of them out made the router start its first passes again over
# the whole die: 159 violations became 298 in flow run 22, against 139 with
# the local holes on the same database (flow run 23).
#
# prefix names the reports: PREFIX_antenna_first.rpt before the pass,
# PREFIX_antenna.rpt after it, and PREFIX_drc.rpt from the router.
# The antenna repair routes the nets that it changes again, and marks their
# guides as congested wherever overflow is left; the detailed router then
# refuses them (DRT-0352 in flow run 26, once after the global antenna
# repair and once in this pass). Such nets are routed again incrementally
# with congestion allowed, which saves their guides unmarked: each is
# touched by reconnecting one of its pins inside an incremental route.
proc congested_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc unmark_congested_guides {} {
  set marked [congested_nets]
  puts "nets with guides marked congested: [llength $marked]"
  if {[llength $marked] == 0} {
    return
  }
  global_route -start_incremental
  foreach net $marked {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm == ""} {
      error "net [$net getName] has congested guides and no instance pin"
    }
    # Spare cells are dont_touch, which refuses the reconnection.
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  global_route -end_incremental -allow_congestion
  set marked [congested_nets]
  if {[llength $marked] > 0} {
    error "[llength $marked] nets still have guides marked congested"
  }
}

proc repair_antennas_locally {prefix} {
  global reports_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set antenna_report $reports_dir/${prefix}_antenna_first.rpt
  set violations [check_antennas -report_file $antenna_report]
  puts "antenna nets after the detailed route: $violations"
  if {$violations > 0} {
    set holes {}
    set window [expr {8 * $dbu}]
    set report [open $antenna_report]
    while {[gets $report line] >= 0} {
      if {![regexp {^Net: (\S+)} $line -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "antenna report names an unknown net $name"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend holes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                              [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
        }
      }
    }
    close $report
    if {[llength $holes] == 0} {
      error "antenna report $antenna_report lists $violations nets but no gate was read from it"
    }

    set removed 0
    foreach inst [$block getInsts] {
      if {![string match DECAP_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          odb::dbInst_destroy $inst
          incr removed
          break
        }
      }
    }
    puts "antenna repair: [llength $holes] gates, $removed decap and fill cells taken out"

    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    unmark_congested_guides
    filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route \
      -output_drc $reports_dir/${prefix}_drc.rpt \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -verbose 1
  }
  return [check_antennas -report_file $reports_dir/${prefix}_antenna.rpt]
}

# Diodes of the local antenna repair go beside their gates, in the holes
# that it opens in the decap and fill within 8 um of the gates of the listed
# nets. In the second round of flow run 34 one diode of six found no free
# site there (DPL-0036 on ANTENNA_311), and so did one after the routing
# stage's detailed route in flow run 43 (ANTENNA_190). When the repair stops
# so, this pass's diodes are taken out again, the cells get back the
# placement status that the repair changed, the holes widen to 40 um round
# every gate of the listed nets, and the repair runs once more; a second
# stop ends the stage.
rename repair_antennas repair_antennas_once
proc repair_antennas {args} {
  global reports_dir
  set block [ord::get_db_block]
  set status_before [dict create]
  foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
  }
  if {![catch {repair_antennas_once {*}$args} message]} {
    return
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  set taken 0
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status_before $name]} {
      odb::dbInst_destroy $inst
      incr taken
    } elseif {[$inst getPlacementStatus] != [dict get $status_before $name]} {
      $inst setPlacementStatus [dict get $status_before $name]
      incr restored
    }
  }
  set report $reports_dir/antenna_retry.rpt
  set violations [check_antennas -report_file $report]
  set window [expr {40 * [$block getDbUnitsPerMicron]}]
  set holes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^Net: (\S+)} $line -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "antenna report names an unknown net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend holes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                            [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
      }
    }
  }
  close $file
  if {[llength $holes] == 0} {
    error "antenna repair stopped ($message) and $report lists no gate"
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "antenna repair stopped ($message): $taken diodes taken out, $restored cells restored,\
    $violations nets, $removed more decap and fill cells taken out within 40 um of [llength $holes] gates"
  repair_antennas_once {*}$args
}
