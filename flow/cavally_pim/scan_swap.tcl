source $::env(COMMON_DIR)/scan.tcl

# swap before the core is laid out, as in the partition
scan_swap scan_en
