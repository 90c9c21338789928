#!/bin/bash
# each case of tests/cases/scan_bad must make scripts/scan_shift.sh fail with the lines that it expects
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${SCAN_BUILD:-$root/build/scan_shift}/bad")
failures=0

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

# the good netlists, in Verilog
verilog() {
  case "$2" in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$2" "$work/$1.v" > "$work/$1.tcl"
      openroad -no_init -no_splash -exit -threads 1 "$work/$1.tcl" > "$work/$1.log" 2>&1 \
        || { echo "bad_inputs: cannot write a netlist from $2"; exit 1; }
      ;;
    *)
      cp "$2" "$work/$1.v" || exit 1
      ;;
  esac
}

rm -rf "$work"
mkdir -p "$work"
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=($(cd "$root/tests/cases/scan_bad" && ls *.case | sed 's/\.case$//'))
python3 "$root/tb/common/cell_models.py" "$work/cells.v" > /dev/null || exit 1
verilog pim_part "$(realpath -m "${PART_NETLIST:-$(default_netlist pim_part)}")"
if grep -q "^level cavally_pim" $(printf "$root/tests/cases/scan_bad/%s.case " "${cases[@]}"); then
  verilog cavally_pim "$(realpath -m "${TOP_NETLIST:-$(default_netlist cavally_pim)}")"
fi

# the good netlists must pass first
levels=($(cd "$root/tests/cases/scan_bad" && awk '$1 == "level" {print $2}' $(printf "%s.case " "${cases[@]}") | sort -u))
for level in "${levels[@]}"; do
  arguments=("$level" "$work/$level.v")
  [ "$level" = cavally_pim ] && arguments+=("$work/pim_part.v")
  SCAN_BUILD="$work/good" "$root/scripts/scan_shift.sh" "${arguments[@]}" > "$work/good_$level.log" 2>&1
  status=$?
  rm -rf "$work/good/$level/obj"
  if [ $status -ne 0 ]; then
    echo "bad_inputs: the good $level netlist fails (see $work/good_$level.log)"
    exit 1
  fi
  echo "bad_inputs: the good $level netlist passes"
done

models=(--model "$work/cells.v")
for model in "$root"/tb/models/*.v; do
  models+=(--model "$model")
done

for name in "${cases[@]}"; do
  file=$root/tests/cases/scan_bad/$name.case
  level=$(awk '$1 == "level" {print $2}' "$file")
  edit=$(sed -n 's/^edit //p' "$file")
  settings=$(sed -n 's/^env //p' "$file")
  netlist=$work/$name.v
  mkdir -p "$work/$name"

  if grep -q "^netlist missing" "$file"; then
    netlist=$work/$name/no_such_netlist.v
  elif [ -n "$edit" ]; then
    python3 "$root/tb/scan/scan_mutate.py" --top "$level" "${models[@]}" "$work/$level.v" "$netlist" $edit \
      || { echo "bad_inputs: $name: the edit could not be made"; failures=$((failures + 1)); continue; }
  else
    cp "$work/$level.v" "$netlist"
  fi
  arguments=("$level" "$netlist")
  [ "$level" = cavally_pim ] && arguments+=("$work/pim_part.v")

  start=$(date +%s)
  env $settings SCAN_BUILD="$work/$name" "$root/scripts/scan_shift.sh" "${arguments[@]}" > "$work/$name.log" 2>&1
  status=$?
  rm -rf "$work/$name/$level/obj" "$netlist"
  seconds=$(($(date +%s) - start))

  missing=""
  while IFS= read -r pattern; do
    grep -Eq -- "$pattern" "$work/$name.log" || missing="$missing [$pattern]"
  done < <(sed -n 's/^expect //p' "$file")
  if [ $status -eq 0 ]; then
    echo "bad_inputs: $name PASSED a bad input (${seconds} s)"
    failures=$((failures + 1))
  elif [ -n "$missing" ]; then
    echo "bad_inputs: $name failed without$missing (${seconds} s)"
    failures=$((failures + 1))
  else
    echo "bad_inputs: $name fails as it must (${seconds} s)"
    grep -E -- "$(sed -n 's/^expect //p' "$file" | paste -sd '|')" "$work/$name.log" | sed 's/^/    /'
  fi
done

if [ $failures -ne 0 ]; then
  echo "bad_inputs: $failures cases did not fail as expected"
  exit 1
fi
echo "bad_inputs: every case failed as expected"
