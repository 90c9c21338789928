# routing of an ECO round, in a process of its own: reads the database (globally routed) and the
# number of changed nets that flow/common/eco.tcl wrote (6_eco_grt.odb, .sdc, and 6_eco_touched.txt with that count),
# routes, fills and writes 6_1_fill.odb. When a pin has no access point the router stops; the pin
# is added to 6_eco_blocked.txt, a file 6_eco_retry names it, and the make target starts the round
# again from its input (eco.tcl, which moves the new cells beside the pins of that list, then this
# script), at most four attempts in all.
# env: the flow's
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete $::env(RESULTS_DIR)/6_eco_retry

set fh [open $::env(RESULTS_DIR)/6_eco_touched.txt]
set touched_count [string trim [read $fh]]
close $fh
if {![string is integer -strict $touched_count]} { error "ECO: 6_eco_touched.txt holds no count" }

# a pin that still has no access point stops the router (DRT-1231, whose error carries only its
# number, so the pin comes from the log's line). A round that changed no cell has nothing to route,
# and its layout is its input's.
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

# The router stops after its 30th iteration, so that the round's database is written with what is
# left: record 31's second round stood at one violation from its 19th iteration on, and its later
# iterations took about 5 minutes each, to the default of 64, past the session's end, with no
# database. A violation that is left shows in the report and in sign-off's routing check.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -drc_report_iter_step 5 \
                  -droute_end_iter 30]
if {!$touched_count} {
  puts "ECO: no cell or net changed, no routing"
  set fh [open $::env(REPORTS_DIR)/6_eco_drc.rpt w]
  close $fh
} elseif {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error "detailed_route: $message"
  }
  set pin [eco_blocked_pin]
  set fh [open $::env(RESULTS_DIR)/6_eco_blocked.txt a]
  puts $fh $pin
  close $fh
  set fh [open $::env(RESULTS_DIR)/6_eco_retry w]
  puts $fh $pin
  close $fh
  puts "ECO: pin $pin without access point, the round starts again from its input"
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
