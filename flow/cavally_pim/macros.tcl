source $::env(BLOCK_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set rams {}
set parts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "pim_part"} {
    lappend parts $inst
  } else {
    lappend rams $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}

# partitions: u_partN takes slot N, north row west to east, then the south row
foreach inst [lsort -command $by_name $parts] {
  regexp {u_part(\d+)} [$inst getName] -> p
  set master [$inst getMaster]
  lassign [plan_partition $p [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# window SRAMs: upright in one row behind a 12 um strip for tx_ingress and the TX pins, mirrored so
# that their pins and pin channels face east, toward basis_gen
set x [expr {[$core xMin] / double($dbu) + 12.0}]
foreach inst [lsort -command $by_name $rams] {
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu - $height / 2.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set x [expr {$x + [$master getWidth] / double($dbu) + $::plan_ram_channel}]
}

# a 2 um keep-out around each SRAM, which global placement honours as well as the rows do
foreach inst $rams {
  set box [$inst getBBox]
  set keep [expr {round(2.0 * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}
