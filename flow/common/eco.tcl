# ECO round on the routed database: slew, capacitance, setup and hold repaired against the flow's
# own extraction, then only the new and resized cells legalized, and the design routed again (below).
# env: the flow's, plus ECO_INPUT (the routed database's stem in RESULTS_DIR, with .odb, .sdc, .spef),
# and optionally ECO_SDC (constraints added to the flow's), ECO_EDIT_TCL (a level's own edits),
# ECO_MAX_WIRE_LENGTH (the repair's longest unbuffered wire, um), ECO_REROUTE_FILE (below) and
# ECO_KEEP_WIRES (1: only the changed nets lose their wires, below)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
# the flow's own stages bar these cells (weak x1p and xp cells, scan flops, clock gates); without the
# list the repair strung HB1xp67 and other barred cells on long wires (runs/21, 128 in the netlist)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# a level's additions to its implementation constraints, read once the tree is built
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
}

# the partitions' pins have no slew limit in their views, and a long wire to one of them went
# unbuffered (3.8 ns at a partition's scan input in runs/16), so the design's limit covers them
set_max_transition 320 [current_design]

puts "before the ECO"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# cells and masters before, so that only what the ECO adds or resizes moves afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# Signal nets lose their wires here and are routed again from scratch after the round, on the base's
# global routes, which the incremental global route below keeps (the changed nets get new ones). It
# would count wires still in place as obstructions of their tracks and then take the flow's layer
# adjustment off the rest: record 27 found 38 to 69 nets sent around u_part3 so. Clock nets keep
# their wires unless the round changes them, since the trees were balanced against their routed
# arrivals: in record 27's second round, which routed them again, core_clk skew across the block at
# FF rose from 97.8 to 104.1 ps and smp_w's from 111.6 to 133.2 ps.
# A round with ECO_KEEP_WIRES = 1 repairs the last misses of a routed layout on its own extraction and
# keeps every wire that it does not change, so that only the changed nets are routed again.
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES) eq "1"}]
set unwired 0
foreach net [$block getNets] {
  if {$keep_wires || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO: $unwired of [llength [$block getNets]] nets unwired"
global_route -start_incremental

# a level's own edits, inside the incremental global route so that their nets get new routes. An
# edit lists the cells that it moves in eco_moved_cells, which are legalized with the new ones, and
# the nets whose pins it changes without a new cell in eco_changed_nets.
set ::eco_moved_cells {}
set ::eco_changed_nets {}
set nets_before [dict create]
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# every net gets the placement estimate and then, where it has one, the extraction, which replaces
# it; the nets of the edits' new cells keep or get the estimate. The repair then estimates each net
# again from its placement as it changes it, where without an estimate its new nets had none and it
# saw them as ideal wires (EST-0027; runs/21: 1.09 ns of slew on the scan-enable root net's new
# buffers). The estimate comes after the edits, whose changes it would otherwise hold as pending
# (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { lappend added [$inst getName] }
}
set edited {}
if {[llength $added]} {
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $added]]] {
    est::estimate_parasitic_net $net
    lappend edited $net
  }
}
# A round that keeps its wires estimates again the nets whose pins its edits change (edit 14 of the
# top: clock and scan-enable pins moved to nearer nets), since their extraction no longer fits their
# pins. The rounds that route every signal net again keep the extraction on such nets: in record
# 32's second round the nets of the registers that edit 6 moved kept their short extraction, so its
# repair did not see their routed length.
if {$keep_wires} {
  foreach name [lsort -unique $::eco_changed_nets] {
    set net [get_nets $name]
    est::estimate_parasitic_net $net
    lappend edited $net
  }
}
puts "ECO: [llength $added] cells added by the edits, [llength $edited] of their nets estimated"
report_tns
report_wns
report_check_types -max_slew -max_capacitance -violators

# each cell's nets by pin before the repair, which can swap the nets on a cell's pins without
# resizing it (record 23: three such swaps in the first round that left the nets' wires on the old
# pins, since only new or resized cells' nets were routed again)
proc eco_pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set pin_nets [dict create]
foreach inst [$block getInsts] {
  dict set pin_nets [$inst getName] [eco_pin_nets $inst]
}

# the repair keeps every buffer: removing one merged two nets' global routes, and with the edits'
# nets not yet routed the merge found no segment at a pin (GRT-0703, on a round with the estimate,
# when the rounds routed incrementally)
set ::env(SKIP_BUFFER_REMOVAL) 1
# ECO_MAX_WIRE_LENGTH (um) also has the repair buffer every wire longer than that: record 23's
# second round missed setup by 20.7 ps on one cfg-to-basis path whose wire buffers stood far apart
# (140 to 251 ps of slew at their inputs), where the setup repair's rebuffering failed
# (makeBufferedNet failed); the round's layout had 117 nets with a load over 150 um from its driver
if {[info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) ne ""} {
  set design_args [list -verbose -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
  append_env_var design_args CAP_MARGIN -cap_margin 1
  append_env_var design_args SLEW_MARGIN -slew_margin 1
  append_env_var design_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design {*}$design_args
} else {
  repair_design_helper
}
repair_timing_helper -setup
repair_timing_helper -hold

# legalize only the new and resized cells around the others, which stay where they were routed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [lsearch -exact $::eco_moved_cells $name] < 0} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
puts "ECO: [llength $moved] new or resized cells"

# a new cell that abuts a routed one can take the only access point of its pin (DRT-1231), so new
# cells keep a site from their neighbours, which are locked
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# pins that an earlier attempt of this round left without access point (ECO_BLOCKED_FILE, one a
# line, written by eco_route.tcl when the router stopped on DRT-1231): the new or resized cells beside
# each such pin's cell (in its row or the next, within 5 um) move 4 um away from it and are
# legalized again with the others locked; the round starts again from its input for this.
set blocked_insts {}
if {[info exists ::env(ECO_BLOCKED_FILE)] && [file exists $::env(ECO_BLOCKED_FILE)]} {
  set fh [open $::env(ECO_BLOCKED_FILE)]
  set pins [split [string trim [read $fh]] "\n"]
  close $fh
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set step [expr {4 * [$block getDbUnitsPerMicron]}]
  foreach pin $pins {
    if {$pin eq ""} continue
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set cell [$block findInst $name]
    if {$cell eq "NULL"} { set cell [$block findInst [string map {\\ ""} $name]] }
    if {$cell eq "NULL"} { error "ECO: no cell $name for pin $pin from $::env(ECO_BLOCKED_FILE)" }
    lappend blocked_insts $cell
    set box [$cell getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set height [$box getDY]
    set beside {}
    foreach inst $moved {
      set other [$inst getBBox]
      if {abs([$other yMin] - [$box yMin]) > $height} continue
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
      lappend beside $inst
    }
    foreach inst [$block getInsts] {
      if {![$inst isFixed] && [lsearch -exact $beside $inst] < 0} { $inst setPlacementStatus LOCKED }
    }
    foreach inst $beside {
      lassign [$inst getLocation] x y
      set other [$inst getBBox]
      set x [expr {([$other xMin] + [$other xMax]) / 2 < $bx ? $x - $step : $x + $step}]
      $inst setLocation $x $y
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    puts "ECO: pin $pin without access point in an earlier attempt, [llength $beside] new cells beside it moved away"
  }
}

# nets of every new or resized cell lose their wires, so that both routers take them again; so do
# the nets that the repair moved to another pin of a cell that kept its master, and the nets that
# ECO_REROUTE_FILE names (one per line: nets whose wires an earlier round left on the wrong pins)
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach name $::eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name among the edits' changed nets" }
  dict set touched $name $net
}
foreach inst $blocked_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
set moved_names [dict create]
foreach inst $moved { dict set moved_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved_names $name] || ![dict exists $pin_nets $name]} continue
  set before [dict get $pin_nets $name]
  set after [eco_pin_nets $inst]
  if {$before eq $after} continue
  incr rewired
  foreach old $before new $after {
    if {$old eq $new} continue
    foreach netname [list $old $new] {
      if {$netname eq ""} continue
      set net [$block findNet $netname]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $netname $net }
    }
  }
}
puts "ECO: $rewired cells that kept their master with nets on other pins"
if {[info exists ::env(ECO_REROUTE_FILE)] && $::env(ECO_REROUTE_FILE) ne ""} {
  set fh [open $::env(ECO_REROUTE_FILE)]
  set names [split [string trim [read $fh]] "\n"]
  close $fh
  # a net that the edits removed has gone with its wires
  foreach netname $names {
    if {$netname eq ""} continue
    set net [$block findNet $netname]
    if {$net eq "NULL" && [dict exists $nets_before $netname]} {
      puts "ECO: net $netname from $::env(ECO_REROUTE_FILE) removed by the edits"
      continue
    }
    if {$net eq "NULL"} { error "ECO: no net $netname from $::env(ECO_REROUTE_FILE)" }
    dict set touched $netname $net
  }
  puts "ECO: [llength $names] nets from $::env(ECO_REROUTE_FILE) routed again"
}
puts "ECO: [dict size $touched] nets changed"

# changed clock nets lose their wires too, and the changed nets get new global routes
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# the router runs in a process of its own (flow/common/eco_route.tcl), which reads this database
set fh [open $::env(RESULTS_DIR)/6_eco_touched.txt w]
puts $fh [expr {[dict size $touched] + $unwired}]
close $fh
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
