source $::env(COMMON_DIR)/scan.tcl

# swap before the core is sized, so that the utilization counts the scan flops
scan_swap scan_en
