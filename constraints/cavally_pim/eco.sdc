# ECO additions to the implementation constraints (read after them by the ECO stage only): the test
# mode's port timing, which the implementation leaves to the shift mode. The tester drives and
# samples the stream, AXI and interrupt ports on scan_clk and holds its inputs 60 ps past the edge
# (shift mode), so the repair sees the hold of those inputs at the registers that scan_clk clocks in
# test (record 19: SHIFT hold -22.4 ps at FF, tx_tdata into the TX FIFO). The resets are left out:
# the implementation bounds them to one smp_w period from any clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {tx_* rx* s_axil_*} -filter "direction == input"]
set_input_delay {*}$outside -max 4000.0 -add_delay $inputs
set_input_delay {*}$outside -min 60.0 -add_delay $inputs
set outputs [get_ports {tx_tready rx*_tready s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$outside -max 4000.0 -add_delay $outputs
set_output_delay {*}$outside -min 0.0 -add_delay $outputs
