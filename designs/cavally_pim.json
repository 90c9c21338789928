{
 "top": "cavally_pim",
 "files": [
  "rtl/common/async_fifo.v",
  "rtl/common/cdc_sync.v",
  "rtl/common/clk_gate.v",
  "rtl/common/clk_mux_leg.v",
  "rtl/common/clk_mux_smp.v",
  "rtl/common/clk_test_mux.v",
  "rtl/common/rst_sync.v",
  "rtl/common/sram_128x64.v",
  "rtl/common/sram_2048x39.v",
  "rtl/common/sram_64x64.v",
  "rtl/common/stream_ingress.v",
  "rtl/part/basis_rx.v",
  "rtl/part/capture.v",
  "rtl/part/cmac.v",
  "rtl/part/pim_part.v",
  "rtl/part/recip.v",
  "rtl/part/res_tx.v",
  "rtl/part/rls_seq.v",
  "rtl/part/round_sat.v",
  "rtl/part/sat_add40.v",
  "rtl/top/basis_gen.v",
  "rtl/top/basis_multiplier.v",
  "rtl/top/basis_stage.v",
  "rtl/top/basis_tx.v",
  "rtl/top/cavally_pim.v",
  "rtl/top/rank.v",
  "rtl/top/rank_tracker.v",
  "rtl/top/regs.v",
  "rtl/top/reset_stage.v",
  "rtl/top/secded_dec.v",
  "rtl/top/secded_enc.v",
  "rtl/top/status.v",
  "rtl/top/status_counter.v",
  "rtl/top/window.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.017253,
   "target_ns": 1.017253
  },
  {
   "port": "cfg_clk",
   "period_ns": 2.034505,
   "target_ns": 2.034505
  },
  {
   "port": "smp_w",
   "period_ns": 2.034505,
   "target_ns": 2.034505
  },
  {
   "port": "smp_d",
   "period_ns": 2.712674,
   "target_ns": 2.712674
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "smp_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cavally_pim_tb",
  "files": [
   "tb/cavally_pim_tb.sv"
  ],
  "inc": [
   "rtl"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=normal",
   "+test=reset_core",
   "+test=reset_smp",
   "+test=reset_cfg",
   "+test=reset_all",
   "+test=axil",
   "+test=mode_switch",
   "+test=r4_lead",
   "+test=r5_delay +ram_flip0=1000:39:1 +ram_flip1=1100:12:1:0 +ram_flip2=1104:12:6:1 +ram_flip3=1200:9:20021",
   "+test=r6_silence",
   "+test=r7_wrap"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pim_model.py",
 "macros": [
  "pim_part",
  "fakeram7_2048x39",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cavally_pim/config.mk",
  "sdc": [
   "constraints/cavally_pim/common.sdc"
  ]
 },
 "goal": {
  "figure": "chain_update_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
