source $::env(COMMON_DIR)/connect_supplies.tcl
source $::env(BLOCK_DIR)/east_region.tcl
place_east second
