# the leaf buffer of one scan flop's clock net runs six times slower on late paths, so that its
# registers lag the rest of the tree past every skew limit
set sink [lindex [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] 0]
set leaf [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_timing_derate -late -cell_delay 6.0 [get_cells -of_objects $leaf]
