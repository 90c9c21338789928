create_clock -name core_clk -period 1017.253 [get_ports core_clk]
set_input_delay 610.352 -clock core_clk [get_ports {bas_valid s_axil_awvalid}]
