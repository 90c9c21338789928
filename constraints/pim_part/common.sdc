# times in ps, capacitance in fF

# core clock, from the top's H-tree
create_clock -name core_clk -period 1017.253 [get_ports core_clk]
set_clock_uncertainty -setup 30.518 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]

# sample clocks, from the converter clock chip
create_clock -name smp_w -period 2034.505 [get_ports smp_w]
set_clock_uncertainty -setup 61.035 [get_clocks smp_w]
set_clock_uncertainty -hold 10.0 [get_clocks smp_w]

create_clock -name smp_d -period 2712.674 [get_ports smp_d]
set_clock_uncertainty -setup 81.38 [get_clocks smp_d]
set_clock_uncertainty -hold 10.0 [get_clocks smp_d]

# tester clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# sample to core: FIFO pointers in Gray code and the words that they qualify, bounded to one core period
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks {smp_w smp_d}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {smp_w smp_d}] -to [get_clocks core_clk]

# core to sample: read pointer and reset handshake, bounded to one core period
set_max_delay 1017.253 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_w smp_d}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_w smp_d}]

# hand-over between the two legs of the sample clock mux, bounded to one smp_w period
set_max_delay 2034.505 -ignore_clock_latency -from [get_clocks smp_w] -to [get_clocks smp_d]
set_max_delay 2034.505 -ignore_clock_latency -from [get_clocks smp_d] -to [get_clocks smp_w]
set_false_path -hold -from [get_clocks smp_w] -to [get_clocks smp_d]
set_false_path -hold -from [get_clocks smp_d] -to [get_clocks smp_w]
