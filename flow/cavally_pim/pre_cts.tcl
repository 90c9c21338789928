source $::env(COMMON_DIR)/pre_cts.tcl
source $::env(COMMON_DIR)/clock_entry.tcl

move_to_clock_pin u_core_clk_mux/* core_clk
move_to_clock_pin u_cfg_clk_mux/* cfg_clk
move_to_clock_pin u_smp_clk_mux/u_leg_w/u_gate/* smp_w
move_to_clock_pin u_smp_clk_mux/u_leg_d/u_gate/* smp_d
move_to_clock_pin u_smp_clk_mux/_* smp_w
move_to_clock_pin u_smp_test_mux/* smp_w
detailed_placement
