# second ECO round's addition to the implementation constraints (read by the ECO stage only)

# The partitions' views carry no scan_clk path, so the repair sees the paths from the top's registers
# into the partitions in the functional modes alone. In SHIFT the partitions' registers lag the top's
# more than in WIDE after the shift balance (edit 5): flat timing of record 28's second round missed
# SHIFT hold by 16.8 ps at FF at 104 inputs of u_basis_rx, and record 25's missed by 9.6 ps more at
# SS than at FF. A hold uncertainty of 50 ps at the partitions' core_clk pins, which replaces the
# clock's own 10 ps there, has the repair leave every core_clk path into a partition 40 ps of
# functional hold slack, which covers that lag.
set_clock_uncertainty -hold 50.0 [get_pins {u_part*/core_clk}]
