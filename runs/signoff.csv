name,figure,value
pim_part,bench_chain_update_cycles,515
pim_part,bench_mac_units,1
pim_part,cell_area_um2,6968.93
pim_part,core_area_um2,15504.5
pim_part,die_area_um2,16094.8
pim_part,excepted_endpoints,858
pim_part,exceptions,31
pim_part,hold_slack_ns,0.00893
pim_part,max_delays_ns,9.08626
pim_part,period_ns,1.01725
pim_part,power_mw,62.5016
pim_part,setup_slack_ns,0.040893
pim_part,synth_cells,48921
pim_part,timed_endpoints,51832
pim_part,wire_length_um,272502
