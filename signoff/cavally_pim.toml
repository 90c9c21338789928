include = "signoff/cavally_pim.limits.toml"
design = "designs/cavally_pim.json"

[files]
synth = "build/flow/results/asap7/cavally_pim/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cavally_pim/base/6_final.odb"
gds = "build/flow/results/asap7/cavally_pim/base/6_final.gds"

# the partition, hardened by its own run; its views are written from that run's final database
[[macro]]
name = "pim_part"
lef = "build/flow/results/asap7/pim_part/base/pim_part.lef"
gds = "build/flow/results/asap7/pim_part/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/pim_part/base/pim_part_slow.lib", fast = "build/flow/results/asap7/pim_part/base/pim_part_fast.lib", typical = "build/flow/results/asap7/pim_part/base/pim_part_typical.lib" }
report = "build/signoff/pim_part/report.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "WIDE"
sdc = ["constraints/cavally_pim/common.sdc", "constraints/cavally_pim/boundary.sdc", "constraints/cavally_pim/wide.sdc"]

[[mode]]
name = "DUAL"
sdc = ["constraints/cavally_pim/common.sdc", "constraints/cavally_pim/boundary.sdc", "constraints/cavally_pim/dual.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/cavally_pim/common.sdc", "constraints/cavally_pim/boundary.sdc", "constraints/cavally_pim/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# shift: the tester drives and samples every port against scan_clk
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
