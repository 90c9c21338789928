# clock nets from the platform's lowest clock layer up: on M2 and M3 the router's overflow passes sent
# the trunk from clk_trunk_core_clock_regs_c1_1_buf to the next buffer, 85 um away in the channel
# between the rows, about 500 um round by the die's south edge strip (record 29: 94.6 fF, 400 ps at
# the next buffer, and hold repair against 660 ps of skew)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
