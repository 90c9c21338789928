# DUAL: smp_d clocks the sample domain

# functional clocks at the test muxes, shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# each leg of the sample mux registers the synchronized select into its clock gate's enable, and the
# timer passes no constant through a register, so the smp_w leg's gate enable stands for the select
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_leg_w*] -filter "name == ENA"]

# resets and the sample select are asynchronous and go to synchronizers. They get a nominal arrival,
# without which the timer drops the bound, and are bounded to one core period.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n smp_rst_n smp_sel}]
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n smp_sel}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n smp_sel}]

source /opt/signoff/sdc.tcl

# RX stream: half the smp_d period outside the top, and the strip to the die edge
set outside [at_mean_arrival smp_d]
set_input_delay {*}$outside -max 1491.971 [get_ports {rx_tdata[*] rx_tvalid rx_tuser}]
set_input_delay {*}$outside -min 60.0 [get_ports {rx_tdata[*] rx_tvalid rx_tuser}]
set_output_delay {*}$outside -max 1491.971 [get_ports rx_tready]
set_output_delay {*}$outside -min -60.0 [get_ports rx_tready]

# basis bus and results: 60% of the core period for the top's register tree and the channel
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 610.352 [get_ports {bas_valid bas_hdr bas_last bas_data[*]}]
set_input_delay {*}$outside -min 50.863 [get_ports {bas_valid bas_hdr bas_last bas_data[*]}]
set_output_delay {*}$outside -max 610.352 [get_ports {res_* sts_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_* sts_*}]

# scan ports are timed in SHIFT. Here scan_en holds every scan input unused, so scan_in is bounded
# like an asynchronous input, and scan_out carries no function.
set_input_delay 0.0 -clock core_clk [get_ports {scan_in[*]}]
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_output_delay {*}$outside -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
