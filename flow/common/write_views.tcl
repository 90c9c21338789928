# timing view of one corner and the abstract of a level, from a database after its tree. One session a
# corner, because with several loaded the fast view takes the slow clock-to-output.
# env: DATABASE, SPEF (empty before routing), CORNER (slow, fast or typical), CONSTRAINTS, DESIGN_NAME,
# RESULTS_DIR
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

read_sdc $::env(CONSTRAINTS)/common.sdc
read_sdc $::env(CONSTRAINTS)/views.sdc
set_propagated_clock [all_clocks]

# extracted parasitics of the routed block where given, else the placement estimate after the tree
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the model would otherwise carry the source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# the top mirrors the south row of partitions (MX), which the abstract must allow
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set file [open $lef]
set text [read $file]
close $file
if {![regexp {SYMMETRY} $text]} {
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
