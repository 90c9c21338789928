# implementation: every clock at once, so that the flow repairs functional and scan paths together

# scan_clk replaces the functional clocks behind the test muxes and never runs with them
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk smp_w smp_d}]

# a scan lockup latch hands the chain from one clock tree to the next, and its data moves only in
# shift, where both trees run on scan_clk and the path is timed against scan_clk. Against the
# functional clocks it would bind the flow to the skew between two trees, which no functional path
# sees. The latches exist once the flow has stitched the chains; before that there is nothing to cut,
# and an empty -through must not reach the command.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
  set_false_path -from [get_clocks {core_clk smp_w smp_d}] -through $lockups
}

# resets and the sample select are asynchronous and go to synchronizers. They get a nominal arrival,
# without which the timer drops the bound. With test_mode free each synchronized reset also follows
# its pin into the registers' reset logic, so the flow bounds them to one smp_w period, where the
# functional modes hold one core period.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n smp_rst_n smp_sel}]
set_max_delay 2034.505 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n smp_sel}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n smp_sel}]

# in test mode each synchronized reset follows its pin, and smp_rst_n then reaches rx_tready through
# logic. The shift mode times that path from the tester, so the implementation drops it here.
set_false_path -from [get_ports {core_rst_n smp_rst_n}] -to [get_ports rx_tready]

source /opt/signoff/sdc.tcl

# RX stream against smp_w, which leaves less time inside the partition than smp_d does (the smp_d
# budget is timed in DUAL)
set rx_inputs [get_ports {rx_tdata[*] rx_tvalid rx_tuser}]
set outside [at_mean_arrival smp_w]
set_input_delay {*}$outside -max 1118.978 $rx_inputs
set_input_delay {*}$outside -min 60.0 $rx_inputs
set_output_delay {*}$outside -max 1118.978 [get_ports rx_tready]
set_output_delay {*}$outside -min -60.0 [get_ports rx_tready]

# basis bus and results
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 610.352 [get_ports {bas_valid bas_hdr bas_last bas_data[*]}]
set_input_delay {*}$outside -min 50.863 [get_ports {bas_valid bas_hdr bas_last bas_data[*]}]
set_output_delay {*}$outside -max 610.352 [get_ports {res_* sts_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_* sts_*}]

# scan
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
