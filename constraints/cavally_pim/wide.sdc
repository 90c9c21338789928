# WIDE: smp_w clocks the sample domain

# functional clocks at the test muxes, shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# each leg of the sample mux registers the synchronized select into its clock gate's enable, and the
# timer passes no constant through a register, so the smp_d leg's gate enable stands for the select
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_smp_clk_mux*u_leg_d*] -filter "name == ENA"]

# resets and the sample select are asynchronous and go to synchronizers. They get a nominal arrival,
# without which the timer drops the bound, and are bounded to one core period.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_sel}]
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_sel}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n smp_rst_n smp_sel}]

# a lockup latch drives only the scan input of the next flop in its chain, which scan_en held at 0
# leaves unused (the equivalence check compares the netlist with scan_en at 0). The scan flop's SI
# arcs carry no condition on SE, so the timer would still time the latch's half-cycle path against
# the functional clocks across two clock trees, with their full skew. The path carries data only in
# SHIFT, which times it on scan_clk; here it is bounded to one core period from the latch's own
# clock, without the trees' latency, and has no hold check. Before the flow stitches the chains
# there is no latch.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
  set_max_delay 1017.253 -ignore_clock_latency -through $lockups
  set_false_path -hold -through $lockups
}

source /opt/signoff/sdc.tcl

# TX and RX streams: half the smp_w period outside, 60 ps of hold
set streams_in [get_ports {tx_tdata[*] tx_tvalid tx_tuser rx*_tdata[*] rx*_tvalid rx*_tuser}]
set streams_out [get_ports {tx_tready rx*_tready}]
set outside [at_mean_arrival smp_w]
set_input_delay {*}$outside -max 1017.253 $streams_in
set_input_delay {*}$outside -min 60.0 $streams_in
set_output_delay {*}$outside -max 1017.253 $streams_out
set_output_delay {*}$outside -min -60.0 $streams_out

# each partition's sample mux passes one leg in each mode, but its view, written with both legs live,
# also relates the stream pins to its smp_d pin, where nothing is captured or launched in this mode.
# The hand-over bound between the two sample clocks (common constraints, one smp_w period, no hold)
# takes those arcs, which is the running leg's period here, so WIDE needs no bound of its own (DUAL
# has one).

# AXI4-Lite and irq: 45% of the cfg_clk period outside
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 915.527 [get_ports {s_axil_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axil_*} -filter "direction == input"]
set_output_delay {*}$outside -max 915.527 [get_ports {s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports {s_axil_* irq} -filter "direction == output"]

# scan ports are timed in SHIFT. Here scan_en holds every scan input unused, so scan_in is bounded
# like an asynchronous input, and scan_out carries no function.
set_input_delay 0.0 -clock core_clk [get_ports {scan_in[*]}]
set_max_delay 1017.253 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_output_delay {*}$outside -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
