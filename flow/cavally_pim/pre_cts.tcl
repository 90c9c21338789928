source $::env(COMMON_DIR)/pre_cts.tcl
source $::env(BLOCK_DIR)/clock_plan.tcl
build_clock_plan
append ::env(CTS_ARGS) " -clk_nets {$::plan_roots}"
detailed_placement
