set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {$width / 2.0}]

# outer long edge (north when placed R0): the RX stream, with the sample clocks at its middle
set_io_pin_constraint -region top:[expr {$middle - 3.0}]-[expr {$middle + 3.0}] -pin_names {smp_w smp_d} -group -order
set_io_pin_constraint -region top:4.0-[expr {$width - 4.0}] -pin_names {rx_tvalid rx_tuser rx_tready rx_tdata[*]}

# inner long edge: basis bus and results, core_clk and scan_clk at its middle
set_io_pin_constraint -region bottom:[expr {$middle - 3.0}]-[expr {$middle + 3.0}] -pin_names {core_clk scan_clk} -group -order
set_io_pin_constraint -region bottom:4.0-[expr {$middle - 4.0}] -pin_names {bas_valid bas_hdr bas_last bas_data[*]}
set_io_pin_constraint -region bottom:[expr {$middle + 4.0}]-[expr {$width - 4.0}] -pin_names {res_valid res_tag[*] res_energy[*] res_free sts_missed sts_strobe_err sts_reinit}

# short edge (east): resets, select and test
set_io_pin_constraint -region right:* -pin_names {core_rst_n smp_rst_n smp_sel test_mode scan_en scan_in[*] scan_out[*]}
