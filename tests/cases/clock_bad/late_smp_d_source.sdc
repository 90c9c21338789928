# 60 ps of source latency on smp_d alone, so that the two legs of every sample mux part by more
# than 40 ps at each register behind it
set_clock_latency -source 60.0 [get_clocks smp_d]
