#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/common}
threads=${THREADS:-2}
seed=${SEED:-1}
kit_seq=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
common=$root/rtl/common
top=$root/rtl/top
models=$root/tb/models
failed=0

if [ ! -f "$kit_seq" ]; then
  echo "FAIL: kit cell model $kit_seq not found"
  exit 1
fi

mkdir -p "$build"

run_verilator() {
  name=$1
  shift
  log=$build/$name.log
  if ! verilator --binary --timing -j "$threads" -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps \
      -I"$common" --Mdir "$build/$name" -o "$name" --top-module "$name" \
      "$root/tb/unit/kit.vlt" "$root/tb/unit/$name.v" "$@" > "$log.build" 2>&1; then
    echo "FAIL $name: build, see $log.build"
    failed=1
    return
  fi
  "$build/$name/$name" +seed="$seed" > "$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || ! grep -q "^PASS $name" "$log"; then
    grep -E "ERROR|FAIL" "$log" | head -20
    echo "FAIL $name (rc $rc), see $log"
    failed=1
    return
  fi
  grep "^PASS $name" "$log"
}

run_icarus() {
  name=$1
  shift
  log=$build/$name.icarus.log
  if ! iverilog -g2012 -DFOUR_STATE -I"$common" -s "$name" -o "$build/$name.vvp" \
      "$root/tb/unit/$name.v" "$@" > "$log.build" 2>&1; then
    echo "FAIL $name (icarus): build, see $log.build"
    failed=1
    return
  fi
  vvp -n "$build/$name.vvp" +seed="$seed" > "$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || ! grep -q "^PASS $name" "$log"; then
    grep -E "ERROR|FAIL" "$log" | head -20
    echo "FAIL $name (icarus, rc $rc), see $log"
    failed=1
    return
  fi
  echo "$(grep "^PASS $name" "$log") (icarus)"
}

# the sram testbench also runs in icarus for its four-state checks
run_verilator tb_sram "$common/sram_2048x39.v" "$common/sram_128x64.v" "$common/sram_64x64.v" \
  "$models/fakeram7_2048x39.v" "$models/fakeregfile_128x64.v" "$models/fakeregfile_64x64.v"
run_icarus tb_sram "$common/sram_2048x39.v" "$common/sram_128x64.v" "$common/sram_64x64.v" \
  "$models/fakeram7_2048x39.v" "$models/fakeregfile_128x64.v" "$models/fakeregfile_64x64.v"
run_verilator tb_sync_cells "$common/cdc_sync.v" "$common/rst_sync.v" "$common/clk_gate.v" \
  "$common/clk_test_mux.v" "$kit_seq"
run_verilator tb_async_fifo "$common/async_fifo.v" "$common/cdc_sync.v"
run_verilator tb_clk_mux_smp "$common/clk_mux_smp.v" "$common/clk_mux_leg.v" "$common/clk_gate.v" \
  "$common/cdc_sync.v" "$common/rst_sync.v" "$kit_seq"
run_verilator tb_stream_ingress "$common/stream_ingress.v" "$common/async_fifo.v" "$common/cdc_sync.v" \
  "$common/rst_sync.v" "$common/clk_mux_smp.v" "$common/clk_mux_leg.v" "$common/clk_gate.v" "$kit_seq"
run_verilator tb_rank "$top/rank.v" "$top/rank_tracker.v" "$top/reset_stage.v"

# the clock mux, the stream slave and the ranking unit also from an unknown power-up state
run_icarus tb_clk_mux_smp "$common/clk_mux_smp.v" "$common/clk_mux_leg.v" "$common/clk_gate.v" \
  "$common/cdc_sync.v" "$common/rst_sync.v" "$kit_seq"
run_icarus tb_stream_ingress "$common/stream_ingress.v" "$common/async_fifo.v" "$common/cdc_sync.v" \
  "$common/rst_sync.v" "$common/clk_mux_smp.v" "$common/clk_mux_leg.v" "$common/clk_gate.v" "$kit_seq"
run_icarus tb_rank "$top/rank.v" "$top/rank_tracker.v" "$top/reset_stage.v"

if [ $failed -ne 0 ]; then
  echo "unit tests FAILED"
  exit 1
fi
echo "unit tests passed"
