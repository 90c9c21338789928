source $::env(COMMON_DIR)/scan.tcl
source $::env(BLOCK_DIR)/east_region.tcl

# the chains follow the cells' places, so the east region's cells and the trackers move first
place_east first
source $::env(BLOCK_DIR)/tracker_spread.tcl
spread_trackers first

# its own four chains on scan_in[35:32], stitched once the cells have places; the partitions keep theirs
scan_stitch 4 32 [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
