# ==============================================================================
# scan_stitch.tcl
# Four scan chains stitched by location and clock domain
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_design 3_1_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

proc pad_cell {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "port $port is missing"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad cell"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# A clock pin is traced back to its pad through buffers, inverters, clock
# gates and the test-mode clock muxes (functional input A0). The result is
# the port and whether the edge is inverted on the way.
proc clock_source {net} {
  global clock_source_of
  set name [$net getName]
  if {[info exists clock_source_of($name)]} {
    return $clock_source_of($name)
  }
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    error "clock net $name has no driver"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_IOPadIn {
      set pad_net [[$inst findITerm pad] getNet]
      set result [list [[lindex [$pad_net getBTerms] 0] getName] 0]
    }
    sg13g2_*lgcp* {
      set result [clock_source [[$inst findITerm CLK] getNet]]
    }
    sg13g2_mux2* {
      set result [clock_source [[$inst findITerm A0] getNet]]
    }
    sg13g2_buf* - sg13g2_dlygate* {
      set result [clock_source [[$inst findITerm A] getNet]]
    }
    sg13g2_inv* {
      lassign [clock_source [[$inst findITerm A] getNet]] port inverted
      set result [list $port [expr {!$inverted}]]
    }
    default {
      error "clock net $name is driven by [$inst getName] ($master)"
    }
  }
  set clock_source_of($name) $result
  return $result
}

array set domain_of_port {core_clk core rx_clk link spi_sclk spi}
set domain_order {core link spi}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

foreach domain $domain_order {
  set flops($domain) {}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL"} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  if {![info exists domain_of_port($port)]} {
    error "[$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops($domain_of_port($port)) [list $inst $x $y $inverted]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each domain is walked in serpentine bands of 40 um, falling-edge flops
# ahead of rising-edge ones, so every flop shifts once per scan clock.
set band [expr {40 * $dbu}]

proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y inverted
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {!$inverted}] $row $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 2 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set result {}
  foreach item $ordered {
    lappend result [lindex $item 3]
  }
  return $result
}

set sequence {}
foreach domain $domain_order {
  foreach entry [serpentine $flops($domain) $band] {
    lappend sequence [list $domain {*}$entry]
  }
}

set total [llength $sequence]
if {$total == 0} {
  error "no scan flops found"
}
set chain_count 4
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last  [expr {($c + 1) * $total / $chain_count - 1}]
  set chain($c) [lrange $sequence $first $last]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A chain that ends on a synchronizer's first stage fails the crossing check,
# so such a flop trades places with the nearest earlier flop of its domain
# that is no first stage.
proc first_stage {inst} {
  set q_net [[$inst findITerm Q] getNet]
  set names [list [$inst getName]]
  if {$q_net != "NULL"} {
    lappend names [$q_net getName]
  }
  foreach name $names {
    if {[string match *sync_stage1* $name]} {
      return 1
    }
  }
  return 0
}

for {set c 0} {$c < $chain_count} {incr c} {
  set end [expr {[llength $chain($c)] - 1}]
  set tail [lindex $chain($c) $end]
  if {![first_stage [lindex $tail 1]]} {
    continue
  }
  for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
    set other [lindex $chain($c) $k]
    if {[lindex $other 0] == [lindex $tail 0] && ![first_stage [lindex $other 1]]} {
      lset chain($c) $k $tail
      lset chain($c) $end $other
      break
    }
  }
  if {[first_stage [lindex [lindex $chain($c) end] 1]]} {
    error "chain $c ends on a synchronizer first stage"
  }
}

# ------------------------------------------------------------------------------
# Scan enable, inputs and outputs
# ------------------------------------------------------------------------------

# The flops take the net that already drives the clock gates' test enables,
# or the scan_en pad's output where there are no gates.
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net != "NULL" && [lsearch -exact $enable_nets [$net getName]] < 0} {
      lappend enable_nets [$net getName]
    }
  }
}
if {[llength $enable_nets] == 1} {
  set scan_enable [$block findNet [lindex $enable_nets 0]]
} elseif {[llength $enable_nets] == 0} {
  set scan_enable [[[pad_cell $block scan_en] findITerm p2c] getNet]
} else {
  error "clock gates take their test enable from several nets: $enable_nets"
}

# The placeholder for scan output c is the net tied low in the fan-in of the
# tx_rgb[c] pad, within a few cells of it.
proc tied_placeholder {block port} {
  set frontier [list [[[pad_cell $block $port] findITerm c2p] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver == "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] == "sg13g2_tielo"} {
        return $net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  error "no tied scan output placeholder behind $port"
}

proc scan_output_net {block c} {
  foreach net [$block getNets] {
    set plain [string map {"\\" ""} [$net getName]]
    if {![string match "*scan_out\\\[$c\\\]" $plain]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
  }
  return [tied_placeholder $block "tx_rgb\[$c\]"]
}

proc drop_driver {net} {
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set report [open $results_dir/scan_chains.txt w]
puts $report [format "%-6s %-16s %-12s %7s %8s" "# chain" scan_in scan_out flops lockups]

for {set c 0} {$c < $chain_count} {incr c} {
  set in_port  "rx_velocity\[$c\]"
  set out_port "tx_rgb\[$c\]"
  set previous_net [[[pad_cell $block $in_port] findITerm p2c] getNet]
  set previous_domain {}
  set previous_clock  {}
  set lockups 0
  set lines {}

  foreach entry $chain($c) {
    lassign $entry domain inst x y inverted
    if {$previous_domain != {} && $domain != $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$lockups"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${c}_$lockups"]
      place_near $latch $previous_x $previous_y
      place_near $tie $previous_x $previous_y
      set tie_net [new_net $block "scan_lockup_high_${c}_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set previous_net [new_net $block "scan_lockup_q_${c}_$lockups"]
      [$latch findITerm Q] connect $previous_net
      lappend lines [format "  lockup %-60s %s to %s" [$latch getName] $previous_domain $domain]
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net == "NULL"} {
      set q_net [new_net $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q_net
    }
    lappend lines [format "  flop   %-60s %-4s %s" [$inst getName] $domain [expr {$inverted ? "fall" : "rise"}]]
    set previous_net    $q_net
    set previous_domain $domain
    set previous_clock  [[$inst findITerm CLK] getNet]
    set previous_x      $x
    set previous_y      $y
  }

  # The last flop's output drives the placeholder in place of its tie.
  set out_net [scan_output_net $block $c]
  drop_driver $out_net
  set last_q [[lindex [lindex $chain($c) end] 1] findITerm Q]
  set out_driver_net [$last_q getNet]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $out_driver_net
  }
  odb::dbNet_destroy $out_net

  set count [llength $chain($c)]
  puts $report [format "chain %-2d %-16s %-12s %7d %8d" $c $in_port $out_port $count $lockups]
  foreach line $lines {
    puts $report $line
  }
  puts [format "chain %d: %s to %s, %d flops, %d lockup latches" $c $in_port $out_port $count $lockups]
}
close $report

# ------------------------------------------------------------------------------
# Scan enable and test mode trees
# ------------------------------------------------------------------------------

# The placement repair leaves the enable of every flop on one net, so the
# stitch buffers it: loads are taken in the serpentine order in groups of
# at most 8, the kit's fanout limit, each behind a buffer at its centre,
# level by level up to the original driver. The test_mode net gets the same
# tree, because every mode but one holds it constant and repair skips it
# (2.69 ns of slew at its pad pin in flow run 18).
proc buffer_tree {net prefix} {
  global block db band
  set master sg13g2_buf_4
  set fanout 8
  set level 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
    }
  }
  while {[llength $loads] > $fanout} {
    set ordered [serpentine $loads $band]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name "${prefix}_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
      place_near $buffer $x $y
      set branch [new_net $block $name]
      [$buffer findITerm X] connect $branch
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend next [list [$buffer findITerm A] $x $y 0]
    }
    set loads $next
    incr level
  }
  foreach entry $loads {
    [lindex $entry 0] connect $net
  }
  puts "$prefix: $level levels of $master"
}

buffer_tree $scan_enable scan_enable
buffer_tree [[[pad_cell $block test_mode] findITerm p2c] getNet] test_mode

save_design 3_1_scan_stitch.odb
