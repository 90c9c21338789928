source $::env(COMMON_DIR)/connect_supplies.tcl
source $::env(BLOCK_DIR)/east_region.tcl
place_east second
source $::env(BLOCK_DIR)/tracker_spread.tcl
spread_trackers second
