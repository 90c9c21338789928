{
 "top": "pim_part",
 "files": [
  "rtl/common/async_fifo.v",
  "rtl/common/cdc_sync.v",
  "rtl/common/clk_gate.v",
  "rtl/common/clk_mux_leg.v",
  "rtl/common/clk_mux_smp.v",
  "rtl/common/clk_test_mux.v",
  "rtl/common/rst_sync.v",
  "rtl/common/sram_128x64.v",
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
  "rtl/part/sat_add40.v"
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
   "port": "smp_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pim_part_tb",
  "files": [
   "tb/pim_part_tb.sv"
  ],
  "inc": [
   "rtl"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=normal",
   "+test=workload",
   "+test=skip_restart",
   "+test=missed",
   "+test=reinit",
   "+test=dither",
   "+test=core_reset",
   "+test=smp_reset",
   "+test=mode_switch"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pim_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pim_part/config.mk",
  "sdc": [
   "constraints/pim_part/common.sdc"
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
