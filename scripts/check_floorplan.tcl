# holds a placed database and its flow settings to the floorplan and scan targets of its level.
# env: LEVEL (pim_part or cavally_pim), DATABASE, CONFIG (the level's config.mk)

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "floorplan ok: $message"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# flow settings
set config [read [open $::env(CONFIG)]]
proc setting {name} {
  global config
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $config -> value]} {
    return ""
  }
  return [string trim $value]
}

set top_layer [dict get {pim_part M6 cavally_pim M7} $level]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $top_layer"
} else {
  pass "routing layers up to $top_layer"
}

# core and utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core %.1f x %.1f um, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $utilization]

if {$level eq "pim_part"} {
  # 52% at placement, with two points for the buffers that placement repair adds
  if {$utilization < 50.0 || $utilization > 54.0} {
    fail [format "utilization %.1f%% is outside 52 +- 2%%" $utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
  set ratio [expr {double([$core dy]) / [$core dx]}]
  if {abs($ratio - 0.5) > 0.01} {
    fail [format "core aspect %.3f, not 1:2" $ratio]
  } else {
    pass [format "core aspect %.3f" $ratio]
  }
}

# macros: upright, with a free pin channel, and no cell inside their keep-out
set halo 2.0
set before $failures
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name is turned ($orient)"
  }
  set box [$inst getBBox]
  if {$level eq "pim_part"} {
    # register file pins are on the west edge in R0, the east edge in MY
    set pins_east [expr {$orient in {MY R180}}]
    set x0 [expr {$pins_east ? [$box xMax] : [$box xMin] - round(10.0 * $dbu)}]
    set x1 [expr {$pins_east ? [$box xMax] + round(10.0 * $dbu) : [$box xMin]}]
    foreach other $macros {
      if {$other eq $inst} continue
      set q [$other getBBox]
      if {[$q xMin] < $x1 && $x0 < [$q xMax] && [$q yMin] < [$box yMax] && [$box yMin] < [$q yMax]} {
        fail "macro [$other getName] blocks the pin channel of $name"
      }
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 1.0} {
      fail "macro $name does not stand at the outer (north) edge"
    }
  }
  if {[[$inst getMaster] getName] eq "pim_part"} continue
  set x0 [expr {[$box xMin] - round($halo * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($halo * $dbu) - 1}]
  set y0 [expr {[$box yMin] - round($halo * $dbu) + 1}]
  set y1 [expr {[$box yMax] + round($halo * $dbu) - 1}]
  set inside 0
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells inside the ${halo} um keep-out of $name"
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros upright, with free channels and keep-outs"
}

# pin sides
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  return $best
}

if {$level eq "pim_part"} {
  set sides {
    north {rx_* smp_w smp_d}
    south {bas_* res_* sts_* core_clk scan_clk}
    east {core_rst_n smp_rst_n smp_sel test_mode scan_en scan_in* scan_out*}
  }
} else {
  set sides {
    west {tx_*}
    north {rx0_* rx1_* rx2_* rx3_* core_clk cfg_clk smp_w smp_d}
    south {rx4_* rx5_* rx6_* rx7_*}
    east {s_axil_* irq scan_* core_rst_n cfg_rst_n smp_rst_n smp_sel test_mode}
  }
}
set wrong 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  incr counted
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
  } elseif {[side $bterm] ne $expected} {
    incr wrong
    if {$wrong <= 10} {
      fail "port $name is on the [side $bterm] edge, not $expected"
    }
  }
}
if {!$wrong} {
  pass "$counted ports on their planned edges"
}

# clock pins at the middle of their edge, at the top at the mouth of the channel between u_part1 and u_part2
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {$level eq "cavally_pim"} {
  set west [$block findInst u_part1]
  set east [$block findInst u_part2]
  if {$west eq "NULL" || $east eq "NULL"} {
    fail "no u_part1 or u_part2 to place the clock pins between"
  } else {
    set middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  }
}
set clock_pins [dict get {pim_part {core_clk smp_w smp_d} cavally_pim {core_clk cfg_clk smp_w smp_d}} $level]
set before $failures
foreach name $clock_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no clock port $name"
    continue
  }
  set box [$bterm getBBox]
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - $middle}]]
  if {abs($offset) > 6.0} {
    fail [format "clock pin %s is %.1f um from its place" $name $offset]
  }
}
if {$failures == $before} {
  pass "clock pins at their places"
}

# top: channels between partitions at most 12 um
if {$level eq "cavally_pim"} {
  set parts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pim_part"} {
      lappend parts $inst
    }
  }
  if {[llength $parts] != 8} {
    fail "[llength $parts] partitions placed, not 8"
  }
  set widest 0.0
  set before $failures
  foreach a $parts {
    set p [$a getBBox]
    set nearest ""
    foreach b $parts {
      if {$a eq $b} continue
      set q [$b getBBox]
      set gap_x [um [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]]
      set gap_y [um [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]]
      # neighbours in a row overlap in y, across the channel they overlap in x
      if {$gap_y < 0 && $gap_x >= 0} {
        set gap $gap_x
      } elseif {$gap_x < 0 && $gap_y >= 0} {
        set gap $gap_y
      } else {
        continue
      }
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne "" && $nearest > $widest} {
      set widest $nearest
    }
    if {$nearest ne "" && $nearest > 12.0} {
      fail [format "partition %s is %.1f um from its nearest neighbour" [$a getName] $nearest]
    }
  }
  if {$failures == $before} {
    pass [format "widest channel between partitions %.1f um" $widest]
  }
}

# scan: flops swapped
set plain 0
set scan 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {[string match SDFH* $master]} { incr scan }
}

# chains: walked back from each scan_out through scan flops, lockup latches and port buffers
proc walk_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set last ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
      return [list $flops $last [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    switch -glob $master {
      SDFH* {
        incr flops
        if {$last eq ""} { set last [$driver getName] }
        set net [[$driver findITerm SI] getNet]
      }
      DLL* { set net [[$driver findITerm D] getNet] }
      BUF* - INV* { set net [[$driver findITerm A] getNet] }
      default { break }
    }
  }
  return [list $flops $last ""]
}

set base [dict get {pim_part 0 cavally_pim 32} $level]
set chains 0
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set port "scan_out\[[expr {$base + $chain}]\]"
  lassign [walk_chain $block $port] flops last start
  if {$start eq ""} {
    fail "$port does not lead back to a scan_in through a chain"
    continue
  }
  incr chains
  incr chained $flops
  if {[string match *stage1* $last]} {
    fail "chain $port ends on the synchronizer stage $last"
  }
  puts "scan: $start to $port through $flops flops, ending on $last"
}
puts "scan: $scan scan flops, $plain plain flops, $chained in $chains chains"
if {$chains != 4} {
  fail "$chains scan chains, not 4"
} elseif {$chained != $scan} {
  fail "[expr {$scan - $chained}] scan flops are on no chain"
} else {
  pass "4 scan chains hold all $scan scan flops"
}

puts "floorplan check of $level: $failures failures"
if {$failures} {
  exit 1
}
