# setup and hold per mode and clock on a placed or routed database, at the slow corner for setup
# and the fast one for hold, with placement parasitics.
# env: DATABASE, MODE (wide, dual or shift), CONSTRAINTS (the level's folder), REPORT

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"}]

set mode $::env(MODE)
set out [open $::env(REPORT) w]
read_sdc $::env(CONSTRAINTS)/common.sdc
read_sdc $::env(CONSTRAINTS)/boundary.sdc
read_sdc $::env(CONSTRAINTS)/$mode.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} corner {slow fast} {
    set slack none
    foreach path [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -corner $corner] {
      set path_slack [get_property $path slack]
      if {$slack eq "none" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    set line [format "%-6s %-9s %-5s %-5s %s" $mode $name [dict get {max setup min hold} $side] $corner $slack]
    puts $line
    puts $out $line
  }
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end > $::env(REPORT).setup
report_checks -path_delay max -corner slow -fields {fanout cap slew} > $::env(REPORT).worst
report_checks -path_delay min -corner fast -group_path_count 3 -format end > $::env(REPORT).hold
close $out
