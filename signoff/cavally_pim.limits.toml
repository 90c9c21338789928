# cavally_pim: top level with the eight pim_part partitions hardened (ASAP7)

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 4.0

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
name = "cfg_clk"
modes = ["WIDE", "DUAL"]
period_ns = 2.034505
uncertainty_ns = [0.010, 0.061035]

[[timing.clock]]
name = "cfg_clk"
modes = ["SHIFT"]
period_ns = 2.034505
uncertainty_ns = [0.010, 0.061035]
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

[[timing.port]]
name = ["tx_*", "rx*"]
modes = ["WIDE"]
input_pct = [2.9491, 50.0]
output_pct = [-2.9491, 50.0]

[[timing.port]]
name = ["tx_*", "rx*"]
modes = ["DUAL"]
input_pct = [2.2118, 50.0]
output_pct = [-2.2118, 50.0]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["WIDE", "DUAL"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[goal]]
figure = "bench_mac_units"
min = 1
max = 2

[[goal]]
figure = "chain_update_fill_cycles"
value = "bench_chain_update_cycles - 512 / bench_mac_units"
max = 96
