#!/bin/bash
# scan shift simulation through every chain of a level's netlist, in Verilator
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
threads=${SCAN_THREADS:-2}

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

# a netlist is a Verilog file or an OpenROAD database; without one, the level's signoff netlist is
# taken if it exists, else its final database
default_netlist() {
  if [ -f "$root/build/signoff/$1/layout/final.v" ]; then
    echo "$root/build/signoff/$1/layout/final.v"
  else
    # the final result: the partition's flow run, the top's ECO round on its flow run
    if [ "$1" = cavally_pim ]; then
      echo "$root/build/flow/results/asap7/$1/eco3/6_final.odb"
    else
      echo "$root/build/flow/results/asap7/$1/base/6_final.odb"
    fi
  fi
}

case "$level" in
  pim_part)
    netlists=("${2:-${PART_NETLIST:-$(default_netlist pim_part)}}")
    ;;
  cavally_pim)
    netlists=("${2:-${TOP_NETLIST:-$(default_netlist cavally_pim)}}"
              "${3:-${PART_NETLIST:-$(default_netlist pim_part)}}")
    ;;
  *)
    fail "give pim_part [PART_NETLIST] or cavally_pim [TOP_NETLIST [PART_NETLIST]], not '$*'"
    ;;
esac

for index in "${!netlists[@]}"; do
  netlists[$index]=$(realpath -m "${netlists[$index]}")
done
out=$(realpath -m "${SCAN_BUILD:-$root/build/scan_shift}/$level")
rm -rf "$out"
mkdir -p "$out"
cd "$out" || fail "cannot enter $out"

# netlists, written from a database where one is given
verilog=()
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
  case "$netlist" in
    *.odb)
      name=${#verilog[@]}_$(basename "$netlist" .odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/$name.v" > "$out/$name.tcl"
      openroad -no_init -no_splash -exit -threads 1 "$out/$name.tcl" > "$out/$name.log" 2>&1 \
        || fail "openroad could not write a netlist from $netlist (see $out/$name.log)"
      verilog+=("$out/$name.v")
      ;;
    *)
      verilog+=("$netlist")
      ;;
  esac
  echo "scan_shift: netlist $netlist"
done

# cell models
macros=("$root/tb/models/fakeregfile_128x64.v" "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeram7_2048x39.v")
for model in "${macros[@]}"; do
  [ -f "$model" ] || fail "no model $model"
done
python3 "$root/tb/common/cell_models.py" "$out/cells.v" || fail "no cell models"

# chains from the netlist
trace_args=(--top "$level" --out "$out" --model "$out/cells.v")
for model in "${macros[@]}"; do
  trace_args+=(--model "$model")
done
for netlist in "${verilog[@]}"; do
  trace_args+=(--netlist "$netlist")
done
python3 "$root/tb/scan/scan_trace.py" "${trace_args[@]}" | tee "$out/trace.log"
traced=$?
[ "$traced" -le 1 ] || fail "the netlist could not be read"

# compile; the kit's latches and the netlists' unused outputs only warn
/usr/bin/time -f "%e s %M kB" -o "$out/compile.time" \
  verilator --binary --timing -j "$threads" -CFLAGS -O1 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY \
    --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" \
    "$root/tb/scan/scan_shift_tb.v" "$out/scan_dut.v" "$out/stubs.v" "$out/cells.v" "${macros[@]}" "${verilog[@]}" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile error (see $out/compile.log)"; }
echo "scan_shift: compiled in $(cat "$out/compile.time")"

# shift
/usr/bin/time -f "%e s %M kB" -o "$out/run.time" "$out/obj/Vscan_shift_tb" +verilator+seed+1 +verilator+rand+reset+2 \
  > "$out/run.log" 2>&1
grep -E "^(chain|scan_shift_tb)" "$out/run.log"
echo "scan_shift: $(grep -Evc "^(chain|scan_shift_tb)" "$out/run.log") more lines in $out/run.log"
echo "scan_shift: simulated in $(cat "$out/run.time")"

grep -q "^scan_shift_tb: PASS" "$out/run.log" || fail "$level: the shift simulation did not pass"
[ "$traced" -eq 0 ] || fail "$level: the netlist trace found faults"
echo "SCAN_SHIFT PASS $level"
