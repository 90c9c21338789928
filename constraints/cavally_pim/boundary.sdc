# drive and load at the ports, for every mode. The views for the level above are written without
# them, because a timing model counts the driving cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
