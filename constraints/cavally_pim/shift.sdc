# SHIFT: scan_clk on every register behind the test muxes. scan_en is left free, so that the shift
# paths and the capture paths between clock trees are both timed.

# test clocks at the test muxes
set_case_analysis 1 [get_ports test_mode]

# the sample mux legs keep their own clocks in test, and their switching flag crosses into the
# scan_clk domain through its synchronizing registers, bounded to one smp_w period
set_max_delay 2034.505 -ignore_clock_latency -from [get_clocks {smp_w smp_d}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {smp_w smp_d}] -to [get_clocks scan_clk]

# smp_rst_n also resets the sample mux legs, which keep their own clocks in test, through their
# reset synchronizers, bounded to one smp_w period after the tester's 4000 ps
set_max_delay 6034.505 -ignore_clock_latency -from [get_ports smp_rst_n] -to [get_clocks {smp_w smp_d}]
set_false_path -hold -from [get_ports smp_rst_n] -to [get_clocks {smp_w smp_d}]

# smp_sel stays asynchronous: a nominal arrival, bounded to one smp_w period
set_input_delay 0.0 -clock scan_clk [get_ports smp_sel]
set_max_delay 2034.505 -ignore_clock_latency -from [get_ports smp_sel]
set_false_path -hold -from [get_ports smp_sel]

# in test mode each partition clocks its sample registers from its scan_clk pin, but its view, written
# in the functional modes, relates its sample ports to the sample clock pins, which clock nothing in
# test. Those arcs stand in for the scan_clk ones, so the top's wires to the partitions are bounded
# to the 6000 ps of the scan_clk period that the tester's 4000 ps leave, and the partition's own SHIFT
# mode times its side. The partitions' stream outputs (rx_tready), launched by their sample clock pins
# in the views, reach ports that the tester samples on scan_clk: without this bound the sample mux's
# bound between the sample clocks and scan_clk takes them (output setup -2.55 ns on the first ECO
# round's layout).
# the synthesized netlist holds the partitions as black boxes without views, so these apply once
# the flow has built the layout (and stitched its lockup latches)
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  set part_inputs [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]] -filter "direction == output"]
  set_max_delay 6000.0 -ignore_clock_latency -from [get_clocks scan_clk] -through $part_inputs -to [get_clocks {smp_w smp_d}]
  set_false_path -hold -from [get_clocks scan_clk] -through $part_inputs -to [get_clocks {smp_w smp_d}]
  set part_outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
  set_max_delay 6000.0 -ignore_clock_latency -from [get_clocks {smp_w smp_d}] -through $part_outputs -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks {smp_w smp_d}] -through $part_outputs -to [get_clocks scan_clk]
}

source /opt/signoff/sdc.tcl

# the tester drives and samples every port on scan_clk and holds its inputs 60 ps past the edge, as
# the stream sources do. In test mode the synchronized resets follow their pins, so the tester drives
# them like data.
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {core_rst_n cfg_rst_n smp_rst_n scan_en scan_in[*] tx_* rx* s_axil_*} -filter "direction == input"]
set_input_delay {*}$outside -max 4000.0 $inputs
set_input_delay {*}$outside -min 60.0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max 4000.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
