# the east region takes the ranking unit, the register file and the status counters
source $::env(BLOCK_DIR)/plan.tcl

set ::east_patterns {u_rank/* u_regs/* u_status/*}
# the burst trackers stay by their partitions' result pins and reach the table over a narrow link
set ::east_exempt {u_rank/g_tracker*}

proc east_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set part [[ord::get_db] findMaster pim_part]
  set core [$block getCoreArea]
  lassign [plan_east_x [expr {[$part getWidth] / double($dbu)}] [expr {[$part getHeight] / double($dbu)}]] x0 x1
  return [list [expr {round($x0 * $dbu)}] [$core yMin] [expr {min(round($x1 * $dbu), [$core xMax])}] [$core yMax]]
}

# Global placement diverged with these cells fenced (GPL-0307, the fence stuck at 214% overflow), and
# the legalizer could not place fenced cells at the fence's corners (DPL-0017). So the cells move into
# the region after the first global placement (pass first, before the chains are stitched) with
# their order kept, and back to the same places after the second (pass second). No fence holds them
# afterwards, since legalization and repair move cells only locally. The placement's x order becomes
# the region's y order and its y order the region's x order, because the unit lay along the channel
# and the region stands upright.
proc place_east {pass} {
  set block [ord::get_db_block]
  # the buffers that timing-driven placement inserted stay where the moved cells were, so they go,
  # and the repair after placement buffers the moved nets anew. They are taken out in the database,
  # because remove_buffers stops here on the placement's parasitics (EST-0104).
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)place[0-9]+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} {
      continue
    }
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    lappend buffers [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  utl::report "east region: [llength $buffers] placement buffers removed"
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set exempt 0
    foreach pattern $::east_exempt {
      if {[string match $pattern $name]} {
        set exempt 1
      }
    }
    if {$exempt} {
      continue
    }
    foreach pattern $::east_patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend cells [list $inst $x $y]
        break
      }
    }
  }
  set count [llength $cells]
  if {!$count} {
    utl::error FLW 130 "no instance matches $::east_patterns"
  }
  # the cells fill a band at half density about the channel between the rows, which all their
  # connections to the partitions pass; a band over the whole height sent nets from its ends across
  # the last column of partitions, where the top has no east-west track
  lassign [east_box] x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach cell $cells {
    set master [[lindex $cell 0] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set margin [expr {round(1.0 * $dbu)}]
  set width [expr {$x1 - $x0 - 2 * $margin - $dbu}]
  set height [expr {min($y1 - $y0 - 2 * $margin - 300, round($area / 0.5 / ($width / double($dbu)) * $dbu))}]
  set ymid [expr {($y0 + $y1) / 2}]
  set y0 [expr {$ymid - $height / 2 - $margin}]
  utl::report [format "east region: %.0f um2 of cells in a band %.1f um high" $area [expr {$height / double($dbu)}]]
  set i 0
  foreach cell [lsort -integer -index 1 $cells] {
    set along([lindex $cell 0]) [expr {$i / double($count)}]
    incr i
  }
  # the scan chains are stitched on the first placement's places, so the second placement's move
  # puts every cell back where the first one put it
  set saved [file join $::env(OBJECTS_DIR) east_places.txt]
  if {$pass ne "first"} {
    if {![file exists $saved]} {
      utl::error FLW 131 "no $saved from the first placement"
    }
    set file [open $saved]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 3} {
        set place([lindex $line 0]) [lrange $line 1 2]
      }
    }
    close $file
    set restored 0
    foreach cell $cells {
      set inst [lindex $cell 0]
      if {[info exists place([$inst getName])]} {
        $inst setLocation {*}$place([$inst getName])
        incr restored
      } else {
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      }
    }
    utl::report "east region: $restored of $count cells back at their first places"
    return
  }
  # the registers that the core domain reads go out toward their readers (far_register), from the
  # loads' places of the first placement, before any east cell moves
  set targets {}
  foreach cell $cells {
    set inst [lindex $cell 0]
    if {[string match $::far_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [far_loads $inst] loads followers
      lappend targets $inst [list $loads [concat $followers [own_logic $inst]]]
    }
  }
  set file [open $saved w]
  set i 0
  foreach cell [lsort -integer -index 2 $cells] {
    set inst [lindex $cell 0]
    set across [expr {$i / double($count)}]
    set x [expr {$x0 + $margin + round($across * $width)}]
    set y [expr {$y0 + $margin + round($along($inst) * $height)}]
    $inst setLocation $x $y
    puts $file [list [$inst getName] $x $y]
    incr i
  }
  set moved 0
  foreach {inst trace} $targets {
    lassign $trace loads followers
    set place [far_place $inst $loads]
    if {[llength $place]} {
      # the inverters and buffers between the register and its outside loads, and its own
      # next-state logic, go with it
      foreach cell [concat [list $inst] $followers] {
        $cell setLocation {*}$place
        puts $file [list [$cell getName] {*}$place]
      }
      incr moved
    }
  }
  close $file
  utl::report "east region: $count cells moved in, $moved registers of $::far_pattern out toward their readers"
}

# The register file's configuration registers (cfg_clk) are written from the AXI4-Lite ports, with
# 45% of the cfg_clk period outside, and read by the round logic of u_basis_tx (core_clk) in the
# channel by the SRAM window, across the die: one core period between aligned edges for that read,
# where a register in the east band left its comparator and adder behind about 600 um of wire
# (records 23 and 24 missed setup there by 20.7 and 30.8 ps). Such a register goes
# far_share of the way from its band place to the centroid of its loads outside the east set, with
# the inverters and buffers that lead there (record 25's first placement trial left them behind) and
# the logic that feeds only its D input (the second trial left CTRL's restart and step logic behind,
# so that restart_taken crossed the die and came back), so that the longer wire falls on its write
# path (about 1.1 ns from the port, with the byte merge and address decode) and its read back (a full
# cfg_clk period). Only registers whose outside loads lie more than far_distance um away move.
set ::far_pattern u_regs/*
set ::far_share 0.65
set ::far_distance 150.0

proc east_member {name} {
  foreach pattern $::east_exempt {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern $::east_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# places of the loads outside the east set of a register's outputs, followed through the inverters
# and buffers of the east set (a scan flop has QN only, so its value leaves through an inverter),
# and those inverters and buffers: {places cells}
proc far_loads {inst {depth 0}} {
  set places {}
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {![east_member [$other getName]]} {
        lappend places [$other getLocation]
      } elseif {$depth < 3 && [single_input [$other getMaster]]} {
        lassign [far_loads $other [expr {$depth + 1}]] more followers
        if {[llength $more]} {
          lappend places {*}$more
          lappend cells $other {*}$followers
        }
      }
    }
  }
  return [list $places $cells]
}

# the combinational cells of the east set that feed only a register's D input, directly or through
# one another: the register's own next-state logic
proc own_logic {inst} {
  set cells {}
  set front {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  set owners [list $inst]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [lsearch -exact $owners $driver] >= 0 || ![east_member [$driver getName]] ||
          [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      }
      set own 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $owners [$iterm getInst]] < 0} {
          set own 0
        }
      }
      if {!$own} {
        continue
      }
      lappend cells $driver
      lappend owners $driver
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $cells
}

# a combinational cell of one signal input: an inverter or a buffer
proc single_input {master} {
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

# the place of a register from its band place and its outside loads, or none where they are near
proc far_place {inst loads} {
  if {![llength $loads]} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach xy $loads {
    set sx [expr {$sx + [lindex $xy 0]}]
    set sy [expr {$sy + [lindex $xy 1]}]
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {hypot($cx - $x, $cy - $y) / $dbu <= $::far_distance} {
    return {}
  }
  return [list [expr {round($x + $::far_share * ($cx - $x))}] [expr {round($y + $::far_share * ($cy - $y))}]]
}
