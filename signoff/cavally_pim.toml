include = "signoff/cavally_pim.limits.toml"
design = "designs/cavally_pim.json"

[files]
synth = "build/flow/results/asap7/cavally_pim/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cavally_pim/base/6_final.odb"
gds = "build/flow/results/asap7/cavally_pim/base/6_final.gds"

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
