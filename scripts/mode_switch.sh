#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/h_mode}
threads=${THREADS:-2}
delays=${DELAYS:-zero unit}
seeds=${SEEDS:-1 2 3 4}
switches=${SWITCHES:-16}
tests=${TESTS:-switch_many mode_switch}
variants=${VARIANTS:-random early late outside_early outside_late}
bad_cases=${BAD_CASES:-$root/tests/cases/mode_switch_bad}
tb=$root/tb/mode_switch

# the vector generator imports the project's own from tests/, which must stay free of byte code
PYTHONDONTWRITEBYTECODE=1
export PYTHONDONTWRITEBYTECODE

usage() {
  echo "usage: scripts/mode_switch.sh [--bad | --top] [NETLIST.v | DATABASE.odb]"
  exit 2
}

mode=check
level=pim_part
case "${1:-}" in
  --bad)
    mode=bad
    shift
    ;;
  --top)
    level=cavally_pim
    shift
    ;;
esac
case "${1:-}" in
  -*) usage ;;
esac
# the final result of each level: the partition's flow run, the top's ECO round on its flow run
variant=base
[ "$level" = cavally_pim ] && variant=eco3
source_netlist=${1:-${MODE_SWITCH_NETLIST:-$root/build/flow/results/asap7/$level/$variant/6_final.odb}}

# the partition's netlist runs its own testbench with the monitors and the neighbour variants; the
# top's runs the top testbench, whose neighbours it draws itself, with the partitions as RTL
if [ "$level" = pim_part ]; then
  root_net=smp_clk_mux
  wrapper=mode_switch_tb
  sources="$root/tb/pim_part_tb.sv $tb/clock_phase_monitor.sv $tb/mode_switch_monitor.sv $tb/neighbour_mux.sv $tb/mode_switch_tb.sv"
  run_dir=$build/cases
else
  root_net=sample_mux_clock
  wrapper=mode_switch_top_tb
  partitions=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/designs/cavally_pim.json'))['files'] if not f.startswith('rtl/top/')))")
  sources="$root/tb/models/fakeram7_2048x39.v $partitions $root/tb/cavally_pim_tb.sv $tb/clock_phase_monitor.sv $tb/mode_switch_top_tb.sv"
  run_dir=$root
  tests=mode_switch
  variants=random
  build=$build/top
fi

fail() {
  echo "mode_switch: FAIL: $*"
  exit 1
}

test -f "$source_netlist" || fail "no netlist at $source_netlist"
mkdir -p "$build"
work=$build/work
mkdir -p "$work"

# gate netlist
netlist=$work/netlist.v
case "$source_netlist" in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$source_netlist" "$netlist" > "$work/write_netlist.tcl"
    openroad -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $work/write_netlist.log"
    ;;
  *)
    cp "$source_netlist" "$netlist"
    ;;
esac
grep -q "^module $level " "$netlist" || fail "$source_netlist holds no $level"
echo "mode_switch: netlist $source_netlist"

# cell models and the vectors
python3 "$root/tb/common/cell_models.py" --netlist "$netlist" --skip pim_part --unit "$work/cells.v" || fail "no cell models"
cases=$build/cases
mkdir -p "$cases/tests/cases"
python3 "$tb/switch_case.py" "$cases" "$switches" 4242 > /dev/null || fail "no switch vectors"
ln -sfn "$root/tests/cases/part_mode_switch" "$cases/tests/cases/part_mode_switch"

# one simulator a netlist and delay, with the nets of its sample-clock tree; in the unit build every
# cell on the paths of smp_w, smp_d and the muxed clock, and every cell of the mux, has 1 ps delays
build_sim() {
  sim_name=$1
  sim_netlist=$2
  sim_delay=$3
  mkdir -p "$build/$sim_name"
  unit=""
  if [ "$sim_delay" = unit ]; then
    unit="--unit-netlist $build/$sim_name/netlist_unit.v --unit-roots smp_w smp_d $root_net --unit-prefix u_smp_clk_mux/"
  fi
  # shellcheck disable=SC2086
  python3 "$tb/clock_nets.py" --netlist "$sim_netlist" --models "$work/cells.v" --scope bench.dut \
    --svh "$build/$sim_name/clock_nets.svh" --root "$root_net" --legs '\u_smp_clk_mux/gclk_w' '\u_smp_clk_mux/gclk_d' \
    $unit > "$build/$sim_name/clock_nets.log" || fail "no sample-clock tree in $sim_netlist"
  if [ "$sim_delay" = unit ]; then
    sim_netlist=$build/$sim_name/netlist_unit.v
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
      --output-split-cfuncs 1000 --output-groups 4 -I"$build/$sim_name" -I"$root/rtl" --Mdir "$build/$sim_name/obj" \
      -o sim --top-module "$wrapper" "$work/cells.v" "$root/tb/models/fakeregfile_128x64.v" \
      "$root/tb/models/fakeregfile_64x64.v" "$sim_netlist" $sources > "$build/$sim_name/build.log" 2>&1; then
    fail "verilator could not build $sim_name, see $build/$sim_name/build.log"
  fi
  cat "$build/$sim_name/clock_nets.log"
}

# one run; the memories and registers start from a random state
run_sim() {
  run_name=$1
  run_log=$2
  run_seed=$3
  shift 3
  (cd "$run_dir" && "$build/$run_name/obj/sim" +verilator+seed+"$run_seed" +verilator+rand+reset+2 +seed="$run_seed" "$@") \
    > "$run_log" 2>&1
}

passed() {
  grep -q "^BENCH PASS" "$1" && grep -q "^MODE_SWITCH PASS" "$1" && ! grep -q "BENCH FAIL\|MODE_SWITCH FAIL" "$1"
}

if [ "$mode" = check ]; then
  failures=0
  runs=0
  total_switches=0
  total_beats=0
  total_phases=0
  shortest=1000000
  for delay in $delays; do
    build_sim "$delay" "$netlist" "$delay"
    rm -rf "$build/$delay/runs"
    mkdir -p "$build/$delay/runs"
    jobs=""
    offset=0
    for bench_test in $tests; do
      for variant in $variants; do
        case $variant in
          random) plusargs="" ;;
          early) plusargs="+neighbour_last=4" ;;
          late) plusargs="+neighbour_last=6 +neighbour_start=0" ;;
          outside_early) plusargs="+neighbour_last=2" ;;
          outside_late) plusargs="+neighbour_last=8 +neighbour_start=1" ;;
          *) fail "unknown variant $variant" ;;
        esac
        # each variant draws its own clock phases and select times
        offset=$((offset + 100))
        for base in $seeds; do
          seed=$((base + offset))
          log=$build/$delay/runs/$bench_test.$variant.$seed.log
          # shellcheck disable=SC2086
          run_sim "$delay" "$log" "$seed" +test=$bench_test $plusargs &
          jobs="$jobs $!"
          if [ "$(echo $jobs | wc -w)" -ge "$threads" ]; then
            wait $jobs
            jobs=""
          fi
        done
      done
    done
    wait $jobs
    for log in "$build/$delay"/runs/*.log; do
      runs=$((runs + 1))
      high=$(sed -n 's/.*shortest high \([0-9]*\) ps.*/\1/p' "$log")
      low=$(sed -n 's/.*shortest low \([0-9]*\) ps.*/\1/p' "$log")
      checked=$(sed -n 's/.* \([0-9]*\) phases checked.*/\1/p' "$log")
      limit=$(sed -n 's/.*, limit \([0-9]*\) ps$/\1/p' "$log")
      count=$(sed -n 's/^MODE_SWITCH switches: \([0-9]*\) .*/\1/p' "$log")
      beats=$(sed -n 's/^MODE_SWITCH beats: \([0-9]*\) taken.*/\1/p' "$log")
      edges=$(sed -n 's/.*mux last old edge \(E[0-9]* to E[0-9]*\).*/\1/p' "$log")
      ready=$(sed -n 's/.*tready high again after \([0-9.]*\) new periods.*/\1/p' "$log")
      if passed "$log"; then
        verdict=PASS
      else
        verdict=FAIL
        failures=$((failures + 1))
      fi
      line="${count:-?} switches, shortest high ${high:-?} ps, low ${low:-?} ps"
      if [ "$level" = pim_part ]; then
        line="$line, ${beats:-?} beats, mux last old edge ${edges:-?}, tready after ${ready:-?} new periods"
      fi
      echo "mode_switch: $verdict $delay $(basename "$log" .log): $line"
      if [ "$verdict" = FAIL ]; then
        grep -E "ERROR|FAIL" "$log" | head -5 | sed 's/^/  /'
      fi
      total_switches=$((total_switches + ${count:-0}))
      total_beats=$((total_beats + ${beats:-0}))
      total_phases=$((total_phases + ${checked:-0}))
      for value in ${high:-0} ${low:-0}; do
        if [ "$value" -lt "$shortest" ]; then
          shortest=$value
        fi
      done
    done
  done
  if [ "$runs" -eq 0 ]; then
    fail "no run"
  fi
  if [ "$failures" -ne 0 ]; then
    echo "mode_switch: FAIL: $level, $failures of $runs runs failed; shortest phase $shortest ps"
    exit 1
  fi
  if [ "$level" = pim_part ]; then
    beat_text="$total_beats beats checked at the ports"
  else
    beat_text="beats checked by the top testbench alone"
  fi
  echo "mode_switch: PASS: $level, $runs runs ($delays delay), $total_switches switches, $total_phases clock phases of at least $shortest ps (limit ${limit:-?} ps), $beat_text"
  exit 0
fi

# bad inputs: each case must fail with its own message
failures=0
count=0
built=""
for case_file in "$bad_cases"/*.case; do
  test -f "$case_file" || fail "no bad-input cases in $bad_cases"
  name=$(basename "$case_file" .case)
  count=$((count + 1))
  delay=$(sed -n 's/^delay //p' "$case_file")
  bench_test=$(sed -n 's/^test //p' "$case_file")
  plusargs=$(sed -n 's/^plusargs //p' "$case_file")
  expect=$(sed -n 's/^expect //p' "$case_file")
  if [ -z "$delay" ] || [ -z "$bench_test" ] || [ -z "$expect" ]; then
    fail "$case_file needs delay, test and expect lines"
  fi
  sim=$delay
  if grep -q "^connect \|^replace " "$case_file"; then
    sim=bad_$name
    python3 "$tb/netlist_edit.py" "$netlist" "$case_file" "$work/$name.v" > /dev/null \
      || fail "could not apply $case_file"
    build_sim "$sim" "$work/$name.v" "$delay"
  else
    case " $built " in
      *" $delay "*) ;;
      *)
        build_sim "$sim" "$netlist" "$delay"
        built="$built $delay"
        ;;
    esac
  fi
  log=$build/$sim/bad.$name.log
  # shellcheck disable=SC2086
  run_sim "$sim" "$log" 1 +test=$bench_test $plusargs
  if passed "$log"; then
    echo "mode_switch bad $name: passed a bad input"
    failures=$((failures + 1))
  elif ! grep -Eq "$expect" "$log"; then
    echo "mode_switch bad $name: failed without '$expect', see $log"
    failures=$((failures + 1))
  else
    echo "mode_switch bad $name: fails as it must ($(grep -Ec "$expect" "$log") lines), first: $(grep -E "$expect" "$log" | head -1)"
  fi
done
if [ "$failures" -ne 0 ]; then
  echo "mode_switch bad: FAIL: $failures of $count bad inputs were not caught"
  exit 1
fi
echo "mode_switch bad: PASS: all $count bad inputs failed"
