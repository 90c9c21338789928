# the die, every placed instance and every signal pin of a database, as lines of text for the layout
# picture. env: DATABASE, OUT
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master isBlock] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
