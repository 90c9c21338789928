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
  # the cells fill a band at 40% density about the channel between the rows, which all their
  # connections to the partitions pass; a band over the whole height sent nets from its ends across
  # the last column of partitions, where the top has no east-west track. At half density (a band
  # 77 um high) every routing violation left after the 5th iteration of record 25's base run, and of
  # the first ECO round tried on it in record 26, lay in the band's lower half (x 900 to 940 um, y 60
  # to 100 um), where the register file, the status counters and the ranking table meet; that round's
  # detailed routing stalled there at 1,776 violations. At 40% the band is 96 um high and global
  # routing has no overflow (record 26's trial)
  lassign [east_box] x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach cell $cells {
    set master [[lindex $cell 0] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set margin [expr {round(1.0 * $dbu)}]
  set width [expr {$x1 - $x0 - 2 * $margin - $dbu}]
  set height [expr {min($y1 - $y0 - 2 * $margin - 300, round($area / 0.4 / ($width / double($dbu)) * $dbu))}]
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
  close $file
  utl::report "east region: $count cells moved in"
}
