# the five register files stand upright in one row at the middle of the outer (north) long edge.
# Their pins are on one side edge (M4), so each faces the middle of the row and gets its own pin
# channel on that side, with the datapath along the open south side of the row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel 10.0

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams $inst
  }
}

# p_ram0 and p_ram1 west of the 64x64 (w_ram), p_ram2 and p_ram3 east of it
set p_rams {}
set w_rams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend w_rams $inst
  } else {
    lappend p_rams $inst
  }
}
set half [expr {[llength $p_rams] / 2}]
set order [concat [lrange $p_rams 0 [expr {$half - 1}]] $w_rams [lrange $p_rams $half end]]

set row_width 0.0
foreach inst $order {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x [expr {$core_middle - $row_width / 2.0}]
# place_macro snaps to the M4 pitch, so one pitch of margin keeps the row inside the core
set top [expr {[$core yMax] / double($dbu) - 0.048}]

set index 0
foreach inst $order {
  set master [$inst getMaster]
  set ram_width [expr {[$master getWidth] / double($dbu)}]
  set ram_height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$top - $ram_height}]
  if {$index < [llength $order] / 2} {
    # west half: mirrored, pins and channel on the east side
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $ram_width + $channel}]
  } else {
    # middle and east half: pins and channel on the west side
    set x [expr {$x + $channel}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $ram_width}]
  }
  incr index
}

# a 2 um keep-out around each file, which global placement honours as well as the rows do
foreach inst $order {
  set box [$inst getBBox]
  set keep [expr {round(2.0 * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}
