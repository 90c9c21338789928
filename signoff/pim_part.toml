include = "signoff/pim_part.limits.toml"
design = "designs/pim_part.json"

[files]
synth = "build/flow/results/asap7/pim_part/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pim_part/base/6_final.odb"
gds = "build/flow/results/asap7/pim_part/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "WIDE"
sdc = ["constraints/pim_part/common.sdc", "constraints/pim_part/boundary.sdc", "constraints/pim_part/wide.sdc"]

[[mode]]
name = "DUAL"
sdc = ["constraints/pim_part/common.sdc", "constraints/pim_part/boundary.sdc", "constraints/pim_part/dual.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/pim_part/common.sdc", "constraints/pim_part/boundary.sdc", "constraints/pim_part/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# the partition's own port budgets, as the top's register tree and channel allow
[[timing.port]]
name = ["rx_*"]
modes = ["WIDE"]
input_pct = [2.9491, 50.0]
output_pct = [-2.9491, 50.0]

[[timing.port]]
name = ["rx_*"]
modes = ["DUAL"]
input_pct = [2.2118, 50.0]
output_pct = [-2.2118, 50.0]

[[timing.port]]
name = ["bas_*", "res_*", "sts_*"]
modes = ["WIDE", "DUAL"]
input_ns = [0.0509, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["scan_*"]
modes = ["WIDE", "DUAL"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["SHIFT"]
input_ns = [0.06, 4.0]
output_ns = [0.0, 4.0]

# scan: the flow stitches the chains after placement, where the RTL leaves scan_in unread and ties
# scan_out low; functional comparison holds scan_en at 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
