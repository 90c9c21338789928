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

# clock-domain crossings (specification, sections Sample-clock switch and RX stream)
[[crossing]]
scheme = "synchroniser"
from = ["smp_sel"]
to = ["u_smp_clk_mux.u_leg_d.u_sync.sync_stage1", "u_smp_clk_mux.u_leg_w.u_sync.sync_stage1"]
reason = "the sample-clock select comes from the radio controller at any phase and is synchronized into each leg of the mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_ingress.u_fifo.rd_gray", "u_rx_ingress.u_fifo.wr_binary[3]", "u_rx_ingress.u_fifo.wr_gray", "u_smp_clk_mux.u_leg_d.give", "u_smp_clk_mux.u_leg_d.own", "u_smp_clk_mux.u_leg_w.give", "u_smp_clk_mux.u_leg_w.own"]
reason = "RX FIFO pointers in Gray code (the wrap bit of the binary write pointer is its Gray code's top bit), and the hand-over flags between the two legs of the sample-clock mux"

[[crossing]]
scheme = "qualified"
from = ["u_rx_ingress.u_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["WIDE", "DUAL"]
from = ["core_rst_n"]
reason = "asynchronous core reset into the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
modes = ["WIDE", "DUAL"]
from = ["smp_rst_n"]
reason = "asynchronous sample reset into the reset synchronizers of each domain"

# in test mode each reset synchronizer passes its pin straight through (specification, Resets), so
# the tester's reset reaches the registers' reset logic directly; it is held steady while the chains
# shift and changes only between patterns
[[crossing]]
scheme = "other"
modes = ["SHIFT"]
from = ["core_rst_n", "smp_rst_n"]
reason = "test-mode reset bypass, driven by the tester and held steady during shift"

[[crossing]]
scheme = "static"
from = ["u_smp_clk_mux.u_leg_d.settled", "u_smp_clk_mux.u_leg_d.u_sync.sync_stage2[2]", "u_smp_clk_mux.u_leg_w.settled", "u_smp_clk_mux.u_leg_w.u_sync.sync_stage2[2]"]
to = ["u_rx_ingress.tready_reg"]
reason = "the stopped leg's state is constant in each mode; during a switch it changes only while tready is held low by the sequenced switch, which the mode-switch simulations check"

[[crossing]]
scheme = "other"
modes = ["WIDE", "DUAL"]
from = ["u_basis_rx.gen_buffer[0].terms[306]", "u_capture.gen_buffer[1].samples[88]", "u_rls_seq.gen_slot[0].gen_mac.u_cmac.gen_product[0].pp_cross_y[9]", "u_rls_seq.pu_im[4]"]
to = ["scan_out"]
reason = "scan_out is read by the tester only in shift, where the chains run on scan_clk; in the functional modes it carries no data"
