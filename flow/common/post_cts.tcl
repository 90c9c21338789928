# register file clock pins onto the register tree
source $::env(COMMON_DIR)/sram_clocks.tcl

# the port budgets follow the tree (at_mean_arrival), so the constraints are read again once it is
# built, and timing is repaired against them here instead of in the stock step
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# a level's own padding of its tree roots, ahead of the repair
if {[info exists ::env(CLOCK_BALANCE_TCL)] && $::env(CLOCK_BALANCE_TCL) ne ""} {
  source $::env(CLOCK_BALANCE_TCL)
  balance_roots
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
