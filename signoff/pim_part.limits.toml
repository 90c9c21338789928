# pim_part: one of the eight chain partitions of cavally_pim (ASAP7)

kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["WIDE", "DUAL"]
period_ns = 1.017253
uncertainty_ns = [0.010, 0.030518]

[[timing.clock]]
name = "core_clk"
modes = ["SHIFT"]
period_ns = 1.017253
uncertainty_ns = [0.010, 0.030518]
optional = true

[[timing.clock]]
name = "smp_w"
modes = ["WIDE"]
period_ns = 2.034505
uncertainty_ns = [0.010, 0.061035]

[[timing.clock]]
name = "smp_w"
modes = ["DUAL", "SHIFT"]
period_ns = 2.034505
uncertainty_ns = [0.010, 0.061035]
optional = true

[[timing.clock]]
name = "smp_d"
modes = ["DUAL"]
period_ns = 2.712674
uncertainty_ns = [0.010, 0.08138]

[[timing.clock]]
name = "smp_d"
modes = ["WIDE", "SHIFT"]
period_ns = 2.712674
uncertainty_ns = [0.010, 0.08138]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["WIDE", "DUAL"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030518]
