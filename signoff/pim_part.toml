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
