source $::env(COMMON_DIR)/scan.tcl

# four chains, stitched once the cells have places
scan_stitch 4 0 [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
