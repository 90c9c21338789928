source $::env(BLOCK_DIR)/plan.tcl

set db [ord::get_db]
set part [$db findMaster pim_part]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_width [expr {[$part getWidth] / double($dbu)}]
set part_height [expr {[$part getHeight] / double($dbu)}]

# RX streams above and below their partitions
foreach p {0 1 2 3 4 5 6 7} {
  lassign [plan_partition $p $part_width $part_height] x
  set edge [expr {$p < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:[expr {$x + 4.0}]-[expr {$x + $part_width - 4.0}] \
    -pin_names "rx${p}_tvalid rx${p}_tuser rx${p}_tready rx${p}_tdata\[*\]"
}

# clock pins at the mouth of the channel between u_part1 and u_part2
set mouth [expr {$::plan_west + 2 * $part_width + 1.5 * $::plan_channel}]
set_io_pin_constraint -region top:[expr {$mouth - 4.0}]-[expr {$mouth + 4.0}] -pin_names {core_clk cfg_clk smp_w smp_d} -group -order

# TX west, register file and test east
set_io_pin_constraint -region left:* -pin_names {tx_tvalid tx_tuser tx_tready tx_tdata[*]}
set_io_pin_constraint -region right:* -pin_names {s_axil_* irq scan_clk scan_en scan_in[*] scan_out[*] test_mode core_rst_n cfg_rst_n smp_rst_n smp_sel}
