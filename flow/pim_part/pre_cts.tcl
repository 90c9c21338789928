source $::env(COMMON_DIR)/pre_cts.tcl

# the clock muxes' clock paths stand at their clock pins: where the placer put them, the sample mux
# stood 137 um from the sample clock pins and smp_w insertion missed its target (runs/07). Only the
# legs' clock gates and the output gate move; the legs' counters and synchronizers stay.
proc pin_centre {names inward} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sx 0
  set sy 0
  foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $names]
  return [list [expr {$sx / $count}] [expr {$sy / $count + round($inward * $dbu)}]]
}

proc move_to {pattern xy} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation {*}$xy
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::report "clock: $moved cells of $pattern moved to ([join $xy {, }])"
}

# the outer edge is the north one, the inner edge the south one
set sample_pins [pin_centre {smp_w smp_d} -1.5]
move_to u_smp_clk_mux/u_leg_w/u_gate/* $sample_pins
move_to u_smp_clk_mux/u_leg_d/u_gate/* $sample_pins
move_to u_smp_clk_mux/_* $sample_pins
move_to u_smp_test_mux/* $sample_pins
move_to u_core_clk_mux/* [pin_centre {core_clk} 1.5]
detailed_placement
