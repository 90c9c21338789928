# 400 ps of source latency on core_clk, read after the mode's constraints, so that every core_clk
# register arrives past its insertion limit
set_clock_latency -source 400.0 [get_clocks core_clk]
