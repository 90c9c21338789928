# The burst trackers of a column's north and south partitions (u_rank g_tracker[c] and [c+4]) both
# sit by their partitions' result pins, which face each other across the channel between the rows,
# so global placement puts the two on the same stretch of the channel. In record 29's base the
# trackers of column 1 (about 1,050 cells) lay on x 331 to 366 um, where the global router's overflow
# after its 20th pass stood, and the router cleared it by sending the core_clk trunk that crosses
# that stretch round by the south strip. This moves the tracker that lies further west
# further west and the other one east, each by its own width (the middle 80% of its cells' x, about
# 17 to 20 um after the first global placement), so that the pair and the cells between them take
# about three times the stretch.
#
# Like the east region, the move is made after the first global placement (pass first, before the
# chains are stitched), and the same places are restored after the second (pass second).
source $::env(BLOCK_DIR)/plan.tcl

# the channel between the rows, in database units
proc tracker_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set part [[ord::get_db] findMaster pim_part]
  set y0 [expr {round(($::plan_strip) * $dbu) + [$part getHeight]}]
  return [list $y0 [expr {$y0 + round($::plan_channel * $dbu)}]]
}

proc spread_trackers {pass} {
  set block [ord::get_db_block]
  set saved [file join $::env(OBJECTS_DIR) tracker_places.txt]
  if {$pass ne "first"} {
    if {![file exists $saved]} {
      utl::error FLW 132 "no $saved from the first placement"
    }
    set file [open $saved]
    set restored 0
    set gone 0
    foreach line [split [read $file] \n] {
      if {[llength $line] != 3} {
        continue
      }
      set inst [$block findInst [lindex $line 0]]
      if {$inst eq "NULL"} {
        incr gone
        continue
      }
      $inst setLocation {*}[lrange $line 1 2]
      incr restored
    }
    close $file
    utl::report "trackers: $restored cells back at their first places, $gone no longer in the design"
    return
  }
  lassign [tracker_channel] cy0 cy1
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![regexp {^u_rank/g_tracker\\?\[([0-9]+)\\?\]} [$inst getName] -> t]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $cy0 || $y > $cy1} {
      continue
    }
    dict lappend cells $t [list $inst $x $y]
  }
  if {[dict size $cells] != 8} {
    utl::error FLW 134 "trackers in the channel: [lsort [dict keys $cells]], expected 0 to 7"
  }
  set file [open $saved w]
  set moved 0
  foreach column {0 1 2 3} {
    # each tracker's width is the middle 80% of its cells' x; the one whose median lies further west
    # moves west
    set pair [list $column [expr {$column + 4}]]
    foreach t $pair {
      set xs($t) [lsort -integer [lmap cell [dict get $cells $t] {lindex $cell 1}]]
      set median($t) [lindex $xs($t) [expr {[llength $xs($t)] / 2}]]
    }
    set signs [expr {$median($column) <= $median([expr {$column + 4}]) ? {-1 1} : {1 -1}}]
    foreach t $pair sign $signs {
      set n [llength $xs($t)]
      set width [expr {[lindex $xs($t) [expr {9 * $n / 10}]] - [lindex $xs($t) [expr {$n / 10}]]}]
      set shift [expr {$sign * $width}]
      foreach cell [dict get $cells $t] {
        lassign $cell inst x y
        set x [expr {$x + $shift}]
        $inst setLocation $x $y
        puts $file [list [$inst getName] $x $y]
        incr moved
      }
      utl::report [format "trackers: g_tracker\[%d\] %d cells moved %+.1f um" $t $n \
        [expr {$shift / double([$block getDbUnitsPerMicron])}]]
    }
  }
  close $file
  utl::report "trackers: $moved cells moved"
}
