source $::env(COMMON_DIR)/pre_cts.tcl
source $::env(BLOCK_DIR)/clock_plan.tcl
build_clock_plan
detailed_placement
