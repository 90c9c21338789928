include = "signoff/cavally_pim.limits.toml"
design = "designs/cavally_pim.json"
# the top holds 234,000 cells with the partitions flat in its decks, so each tool gets three times its time-out
patience = 3

# cfg_clk is core_clk divided by two upstream and keeps its phase (specification, Clocks and modes)
related_clocks = [["cfg_clk", "core_clk"]]

[vars]
variant = "eco3"

[files]
synth = "build/flow/results/asap7/cavally_pim/base/1_2_yosys.v"
# the layout is the last ECO round on the flow's routed database (make cavally_pim-eco3); another
# stage is judged with -D variant=NAME (base: the flow's run, eco1 and eco: the first and second
# ECO rounds)
odb = "build/flow/results/asap7/cavally_pim/$variant/6_final.odb"
gds = "build/flow/results/asap7/cavally_pim/$variant/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every access answers OKAY (0) or SLVERR (2), so bit 0 of each response is always 0 (interface, AXI4-Lite access)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored (interface, ports)"

# clock-domain crossings (specification, sections Sample-clock switch, Resets and Test)
[[crossing]]
scheme = "synchroniser"
from = ["smp_sel"]
to = ["u_smp_clk_mux.u_leg_d.u_sync.sync_stage1", "u_smp_clk_mux.u_leg_w.u_sync.sync_stage1"]
reason = "the sample-clock select comes from the radio controller at any phase and is synchronized into each leg of the mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_ingress.u_fifo.rd_gray", "u_tx_ingress.u_fifo.wr_binary[3]", "u_tx_ingress.u_fifo.wr_gray", "u_smp_clk_mux.u_leg_d.give", "u_smp_clk_mux.u_leg_d.own", "u_smp_clk_mux.u_leg_w.give", "u_smp_clk_mux.u_leg_w.own"]
reason = "TX FIFO pointers in Gray code (the wrap bit of the binary write pointer is its Gray code's top bit), and the hand-over flags between the two legs of the sample-clock mux"

[[crossing]]
scheme = "qualified"
from = ["u_tx_ingress.u_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

# the partitions synchronize these inputs themselves, and their own crossing list covers that
[[crossing]]
scheme = "other"
from = ["smp_sel", "core_rst_n", "smp_rst_n"]
to = ["u_part*.smp_sel", "u_part*.core_rst_n", "u_part*.smp_rst_n"]
reason = "the select and the resets pass to each partition's ports, behind which the partition's own synchronizers stand"

[[crossing]]
scheme = "reset"
modes = ["WIDE", "DUAL"]
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
reason = "asynchronous resets into the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the partitions' scan inputs carry data only in shift, where the chains run on scan_clk"

# in test mode each reset synchronizer passes its pin straight through (specification, Resets)
[[crossing]]
scheme = "other"
modes = ["SHIFT"]
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
reason = "test-mode reset bypass, driven by the tester and held steady during shift"

[[crossing]]
scheme = "static"
from = ["u_smp_clk_mux.u_leg_d.settled", "u_smp_clk_mux.u_leg_d.u_sync.sync_stage2[2]", "u_smp_clk_mux.u_leg_w.settled", "u_smp_clk_mux.u_leg_w.u_sync.sync_stage2[2]"]
to = ["u_tx_ingress.tready_reg"]
reason = "the stopped leg's state is constant in each mode; during a switch it changes only while tready is held low by the sequenced switch, which the mode-switch simulations check"

# the partitions' timing views are written in the functional modes, so in SHIFT the top sees their
# stream pins on the sample clocks while the tester drives the ports against scan_clk
[[crossing]]
scheme = "other"
modes = ["SHIFT"]
from = ["rx*_tvalid", "rx*_tuser", "rx*_tdata", "u_part*.rx_tready"]
to = ["u_part*.rx_tvalid", "u_part*.rx_tuser", "u_part*.rx_tdata", "rx*_tready"]
reason = "in shift the partitions' registers behind these pins run on scan_clk, as the partition's own SHIFT mode times them; the views carry only the functional clocks"

[[crossing]]
scheme = "other"
modes = ["WIDE", "DUAL"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read by the tester only in shift, where the chains run on scan_clk; in the functional modes it carries no data, whichever register ends a chain after placement"
