# routing of an ECO round, in a process of its own: reads the database and list of new or resized
# cells that flow/common/eco.tcl wrote (6_eco_grt.odb, .sdc, 6_eco_moved.txt, 6_eco_touched.txt),
# routes, fills and writes 6_1_fill.odb. When a pin has no access point the router stops; the cells
# beside that pin then move (below), the database is written again with a file 6_eco_retry naming
# the pin, and the make target starts this script again in a new process, at most three times.
# env: the flow's
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete $::env(RESULTS_DIR)/6_eco_retry

set moved {}
set fh [open $::env(RESULTS_DIR)/6_eco_moved.txt]
foreach name [split [string trim [read $fh]] "\n"] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no cell $name from 6_eco_moved.txt" }
  lappend moved $inst
}
close $fh
set fh [open $::env(RESULTS_DIR)/6_eco_touched.txt]
set touched_count [string trim [read $fh]]
close $fh
if {![string is integer -strict $touched_count]} { error "ECO: 6_eco_touched.txt holds no count" }

# a pin that still has no access point stops the router (DRT-1231, whose error carries only its
# number, so the pin comes from the log's line). The new or resized cells beside that pin's cell
# (in its row or the next, within 5 um) move 4 um away from it, are legalized again with the others
# locked, and their nets and the pin cell's lose their wires; the router then starts again in a new
# process (the make target), at most three times. Record 22's second round instead routed the nets
# of all 272 cells beside new ones again, and the router stayed at 450 violations. A round that
# changed no cell has nothing to route, and its layout is its input's.
proc eco_blocked_pin {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log]} { error "ECO: no log $log to find the pin without access point in" }
  set fh [open $log]
  set text [read $fh]
  close $fh
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error "ECO: DRT-1231 without its pin in $log" }
  return [lindex $pins end]
}

proc eco_clear_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
if {!$touched_count} {
  puts "ECO: no cell or net changed, no routing"
  set fh [open $::env(REPORTS_DIR)/6_eco_drc.rpt w]
  close $fh
} elseif {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error "detailed_route: $message"
  }
  set pin [eco_blocked_pin]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set blocked [$block findInst $name]
  if {$blocked eq "NULL"} { set blocked [$block findInst [string map {\\ ""} $name]] }
  if {$blocked eq "NULL"} { error "ECO: no cell $name for pin $pin" }
  set box [$blocked getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set step [expr {4 * [$block getDbUnitsPerMicron]}]
  set height [$box getDY]
  set beside {}
  foreach inst $moved {
    set cell [$inst getBBox]
    if {abs([$cell yMin] - [$box yMin]) > $height} continue
    if {[$cell xMax] < [$box xMin] - $reach || [$cell xMin] > [$box xMax] + $reach} continue
    lappend beside $inst
  }
  # with no new cell beside it, the pin's own cell loses its wires and is routed again (a pin of a
  # cell that the round did not touch, record 25)
  global_route -start_incremental
  foreach inst $moved { $inst setPlacementStatus PLACED }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [lsearch -exact $beside $inst] < 0} { $inst setPlacementStatus LOCKED }
  }
  foreach inst $beside {
    eco_clear_wires $inst
    lassign [$inst getLocation] x y
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2 < $bx ? $x - $step : $x + $step}]
    $inst setLocation $x $y
  }
  eco_clear_wires $blocked
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  set fh [open $::env(RESULTS_DIR)/6_eco_retry w]
  puts $fh $pin
  close $fh
  puts "ECO: pin $pin without access point, [llength $beside] new cells beside it moved away,\
    routing again in a new process"
  exit 0
}

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the global routes of this process's own session are gone, so the figures here use the placement
# estimate; the flow's report after this stage extracts the routed wires
puts "after the ECO, with the placement estimate on every net"
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
