# 2 ns of setup uncertainty on core_clk, two core periods, so that every core_clk path misses setup
set_clock_uncertainty -setup 2000.0 [get_clocks core_clk]
