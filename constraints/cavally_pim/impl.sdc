# implementation: every clock at once, so that the flow repairs functional and scan paths together

# scan_clk replaces the functional clocks behind the test muxes and never runs with them
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk cfg_clk smp_w smp_d}]

# a scan lockup latch hands the chain from one clock tree to the next, and its data moves only in
# shift, where both trees run on scan_clk and the path is timed against scan_clk. Against the
# functional clocks it would bind the flow to the skew between two trees, which no functional path
# sees. The latches exist once the flow has stitched the chains; before that there is nothing to cut,
# and an empty -through must not reach the command.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
  set_false_path -from [get_clocks {core_clk cfg_clk smp_w smp_d}] -through $lockups
}

# resets and the sample select are asynchronous and go to synchronizers. They get a nominal arrival,
# without which the timer drops the bound. With test_mode free each synchronized reset also follows
# its pin into the registers' reset logic, so the flow bounds them to one smp_w period, where the
# functional modes hold one core period.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_sel}]
set_max_delay 2034.505 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_sel}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_sel}]

# in test mode each synchronized reset follows its pin, and reaches the streams' tready through
# logic. The shift mode times that path from the tester, so the implementation drops it here.
set_false_path -from [get_ports {core_rst_n smp_rst_n}] -to [get_ports {tx_tready rx*_tready}]

source /opt/signoff/sdc.tcl

# The stream inputs are timed against smp_w here. An input that reaches a register through the smp_d
# leg of the sample mux is no path in any mode: in WIDE the mux passes smp_w, and in DUAL the source
# drives its beats on smp_d, which the DUAL mode times. The hand-over bound between the two sample
# clocks (common.sdc) is meant for the mux's own registers, not for the ports. The same holds for the
# tready outputs launched through the smp_d leg.
set_false_path -from [get_ports {tx_tdata[*] tx_tvalid tx_tuser rx*_tdata[*] rx*_tvalid rx*_tuser}] -to [get_clocks smp_d]
set_false_path -from [get_clocks smp_d] -to [get_ports {tx_tready rx*_tready}]

# TX and RX streams against smp_w, which leaves less time inside than smp_d does (the smp_d budget
# is timed in DUAL)
set streams_in [get_ports {tx_tdata[*] tx_tvalid tx_tuser rx*_tdata[*] rx*_tvalid rx*_tuser}]
set streams_out [get_ports {tx_tready rx*_tready}]
set outside [at_mean_arrival smp_w]
set_input_delay {*}$outside -max 1017.253 $streams_in
set_input_delay {*}$outside -min 60.0 $streams_in
set_output_delay {*}$outside -max 1017.253 $streams_out
set_output_delay {*}$outside -min -60.0 $streams_out

# AXI4-Lite and irq
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 915.527 [get_ports {s_axil_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axil_*} -filter "direction == input"]
set_output_delay {*}$outside -max 915.527 [get_ports {s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports {s_axil_* irq} -filter "direction == output"]

# scan
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
