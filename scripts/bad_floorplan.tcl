# writes a copy of a placed database with faults that the checks must catch: a turned and
# overlapping macro, a port on the wrong edge, a supply pin cut off and a tenth of the cells removed
read_db $::env(DATABASE)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$first setPlacementStatus PLACED
$first setOrient R90
$first setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]
$first setPlacementStatus FIRM

set port [$block findBTerm [lindex $::env(WRONG_EDGE_PORT) 0]]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 0 $width $height

set removed 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} continue
  if {[incr count] % 10 == 0} {
    if {!$removed} {
      # the first victim keeps its place, with its supply cut instead
      [$inst findITerm VDD] disconnect
      incr removed
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_db $::env(BAD)
