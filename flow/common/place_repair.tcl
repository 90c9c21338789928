# setup repair on the legal placement, so that the tree starts from a placement that meets or nearly
# meets timing, then legalize again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect
