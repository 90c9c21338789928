create_clock -name core_clk -period 1017.253 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay 610.352 {*}[at_mean_arrival core_clk] [get_ports bas_valid]
