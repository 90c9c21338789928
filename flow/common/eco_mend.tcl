# after the routing of an ECO round (flow/common/eco_route.tcl), in a process of its own: where its
# router stopped with violations left (its report 6_eco_drc.rpt), the signal nets that each violation
# names lose their wires and are routed again on their global routes, which the database keeps, with
# every other wire in place. At most three such passes; the database (6_1_fill.odb, .sdc) is written
# again only where a pass ran. A violation that names no signal net, or that the third pass leaves,
# is listed in the log and left, and shows in the flow's report and in sign-off's routing check.
# Record 31's second round stood at one M2 short between two nets from its 19th iteration on, the
# whole design being routed again in each iteration (about 5 minutes each).
# env: the flow's
source $::env(SCRIPTS_DIR)/load.tcl

# the signal nets of each violation in a report of the router; a line that the parser does not know
# stops the script, and so does a report without any line where the router left violations
proc eco_report_violations {path} {
  if {![file exists $path]} { error "ECO mend: no router report $path" }
  set fh [open $path]
  set lines [split [read $fh] "\n"]
  close $fh
  set violations {}
  set current {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {^violation type: (.+)$} $text -> type]} {
      if {[llength $current]} { lappend violations $current }
      set current [list type $type nets {} text $text]
    } elseif {[regexp {^srcs:(.*)$} $text -> srcs]} {
      if {![llength $current]} { error "ECO mend: sources before a violation in $path: $text" }
      set nets {}
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[regexp {^net:(.+)$} $src -> name]} { lappend nets $name }
      }
      dict set current nets $nets
      dict append current text " $text"
    } elseif {[regexp {^bbox = } $text] || [regexp {^(congestion information|comment):} $text]} {
      if {![llength $current]} { error "ECO mend: a box before a violation in $path: $text" }
      dict append current text " $text"
    } else {
      error "ECO mend: unknown line in $path: $text"
    }
  }
  if {[llength $current]} { lappend violations $current }
  return $violations
}

set report $::env(REPORTS_DIR)/6_eco_drc.rpt
set violations [eco_report_violations $report]
puts "ECO mend: [llength $violations] violations left by the round's router"
if {![llength $violations]} {
  puts "ECO mend: nothing to route again"
  exit 0
}

load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers

for {set pass 1} {$pass <= 3 && [llength $violations]} {incr pass} {
  set names {}
  foreach violation $violations {
    set own {}
    foreach name [dict get $violation nets] {
      # the report writes a name as the database holds it, bus brackets escaped
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO mend: net $name of the report not in the database" }
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
      lappend own $name
    }
    if {![llength $own]} {
      puts "ECO mend: left, no signal net to route again: [dict get $violation text]"
    }
    lappend names {*}$own
  }
  set names [lsort -unique $names]
  if {![llength $names]} { break }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO mend: pass $pass, [llength $names] nets routed again: [join $names { }]"
  set pass_report $::env(REPORTS_DIR)/6_eco_mend_$pass.rpt
  file delete $pass_report
  detailed_route -output_drc $pass_report -verbose 1 -droute_end_iter 30
  set violations [eco_report_violations $pass_report]
  puts "ECO mend: pass $pass leaves [llength $violations] violations"
}
foreach violation $violations {
  puts "ECO mend: left after the passes: [dict get $violation text]"
}

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_mend_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
