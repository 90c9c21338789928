# views for the chip: the functional modes with both sample clocks, so that the chip's WIDE and DUAL
# find every functional arc and no shift arc, after common.sdc and without boundary.sdc

# functional clocks at the test muxes, shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
