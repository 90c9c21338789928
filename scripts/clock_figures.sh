#!/bin/sh
set -u
cd "$(dirname "$0")/.."

action=${1:-}
logs=${LOGS:-build/clock_figures}
corners=${CORNERS:-slow fast}
modes=${MODES:-WIDE DUAL SHIFT}
threads=${THREADS:-2}
results=build/flow/results/asap7
# the final result of each level: the partition's flow run, the top's ECO round on its flow run
final() { if [ "$1" = cavally_pim ]; then echo "$results/$1/eco3"; else echo "$results/$1/base"; fi; }
bad=tests/cases/clock_bad
failures=0
mkdir -p "$logs"

# inputs: a level's signoff output folder when named, else the flow's final results; a path given
# directly wins over both
netlist() {
  level=$1
  given=$2
  folder=$3
  if [ -n "$given" ]; then
    echo "$given"
  elif [ -n "$folder" ]; then
    echo "$folder/layout/final.v"
  else
    echo "$(final $level)/6_final.v"
  fi
}

spef() {
  level=$1
  given=$2
  folder=$3
  corner=$4
  if [ -n "$given" ]; then
    echo "$given"
  elif [ -n "$folder" ]; then
    echo "$folder/parasitics/$corner.spef"
  else
    echo "$(final $level)/6_final.spef"
  fi
}

part_netlist=$(netlist pim_part "${PART_NETLIST:-}" "${PART_SIGNOFF:-}")
top_netlist=$(netlist cavally_pim "${TOP_NETLIST:-}" "${TOP_SIGNOFF:-}")
part_database=${PART_DATABASE:-$results/pim_part/base/6_final.odb}
top_database=${TOP_DATABASE:-$(final cavally_pim)/6_final.odb}
part_sdc="constraints/pim_part/common.sdc constraints/pim_part/boundary.sdc constraints/pim_part/wide.sdc"
top_sdc="constraints/cavally_pim/common.sdc constraints/cavally_pim/boundary.sdc constraints/cavally_pim/wide.sdc"

part_liberty() {
  echo "${PART_VIEWS:-$results/pim_part/base}/pim_part_$1.lib"
}

# one level's clock tree: netlist and SPEF in sta, or the database with a placement estimate in
# openroad when the caller asks for estimates
clock_tree() {
  level=$1
  corner=$2
  shift 2
  if [ "${PARASITICS:-}" = estimate ] || [ "${PARASITICS:-}" = global_route ]; then
    database=$part_database
    [ "$level" = cavally_pim ] && database=$top_database
    env "$@" LEVEL=$level CORNER=$corner DATABASE=$database PARASITICS=$PARASITICS \
      openroad -no_init -threads "$threads" -exit scripts/clock_tree.tcl
  else
    env "$@" LEVEL=$level CORNER=$corner sta -no_init -no_splash -threads "$threads" -exit scripts/clock_tree.tcl
  fi
}

flat_timing() {
  env "$@" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
}

slvt_share() {
  env "$@" sta -no_init -no_splash -threads "$threads" -exit scripts/slvt_share.tcl
}

step() {
  name=$1
  shift
  log=$logs/$name.log
  if "$@" >"$log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  sed -n '/^\(CLOCK\|FLAT\|SLVT\) /,$p' "$log" | grep -v '^\(Warning\|\[WARNING\)'
  echo "clock-figures: $name $verdict ($log)"
  echo
}

# a bad input must fail, and with the message that names its cause
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  log=$logs/bad_$name.log
  if "$@" >"$log" 2>&1; then
    echo "clock-figures: $name passed a bad input ($log)"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "clock-figures: $name failed without '$pattern' ($log)"
    failures=$((failures + 1))
  else
    echo "clock-figures: $name fails as it must: $(grep -E "$pattern" "$log" | head -1)"
  fi
}

expect_in_log() {
  name=$1
  pattern=$2
  log=$logs/bad_$name.log
  if grep -Eq "$pattern" "$log"; then
    echo "clock-figures: $name fails as it must: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "clock-figures: $name failed without '$pattern' ($log)"
    failures=$((failures + 1))
  fi
}

case $action in
  check)
    for corner in $corners; do
      part_spef=$(spef pim_part "${PART_SPEF:-}" "${PART_SIGNOFF:-}" "$corner")
      top_spef=$(spef cavally_pim "${TOP_SPEF:-}" "${TOP_SIGNOFF:-}" "$corner")
      part_parasitics=SPEF=$part_spef
      top_parasitics=SPEF=$top_spef
      if [ "${PARASITICS:-}" = estimate ] || [ "${PARASITICS:-}" = global_route ]; then
        part_parasitics=PARASITICS=$PARASITICS
        top_parasitics=PARASITICS=$PARASITICS
      fi
      step clock_tree_pim_part_$corner clock_tree pim_part "$corner" \
        NETLIST="$part_netlist" "$part_parasitics" SDC="$part_sdc"
      step clock_tree_cavally_pim_$corner clock_tree cavally_pim "$corner" \
        NETLIST="$top_netlist" "$top_parasitics" SDC="$top_sdc" PART_LIBERTY="$(part_liberty "$corner")"
      for mode in $modes; do
        step flat_timing_${mode}_$corner flat_timing CORNER="$corner" MODE="$mode" \
          PART_NETLIST="$part_netlist" TOP_NETLIST="$top_netlist" PART_SPEF="$part_spef" TOP_SPEF="$top_spef"
      done
    done
    step slvt_share slvt_share PART_NETLIST="$part_netlist" TOP_NETLIST="$top_netlist"
    ;;

  bad)
    part_spef=$(spef pim_part "${PART_SPEF:-}" "${PART_SIGNOFF:-}" slow)
    top_spef=$(spef cavally_pim "${TOP_SPEF:-}" "${TOP_SIGNOFF:-}" slow)
    for input in "$part_netlist" "$part_spef" "$top_netlist" "$top_spef"; do
      [ -f "$input" ] || { echo "clock-figures: no good input $input to spoil"; exit 1; }
    done
    part="NETLIST=$part_netlist"

    # clock tree: inputs missing, unread or empty
    expect_failure clock_tree_no_netlist "CLOCK FAIL: NETLIST: cannot read" \
      clock_tree pim_part slow NETLIST=$bad/absent.v SPEF="$part_spef" SDC="$part_sdc"
    expect_failure clock_tree_no_spef "CLOCK FAIL: SPEF: cannot read" \
      clock_tree pim_part slow "$part" SPEF=$bad/absent.spef SDC="$part_sdc"
    expect_failure clock_tree_no_parasitics "CLOCK FAIL: no SPEF given" \
      clock_tree pim_part slow "$part" SDC="$part_sdc"
    expect_failure clock_tree_empty_spef "CLOCK FAIL: [0-9]+ loaded drivers have no parasitics" \
      clock_tree pim_part slow "$part" SPEF=$bad/empty.spef SDC="$part_sdc"
    expect_failure clock_tree_garbled_spef "garbled.spef line [0-9]+, syntax error" \
      clock_tree pim_part slow "$part" SPEF=$bad/garbled.spef SDC="$part_sdc"
    expect_failure clock_tree_no_view "CLOCK FAIL: PART_LIBERTY: cannot read" \
      clock_tree cavally_pim slow NETLIST="$top_netlist" SPEF="$top_spef" SDC="$top_sdc" PART_LIBERTY=$bad/absent.lib

    # clock tree: each figure over its limit
    expect_failure clock_tree_insertion "CLOCK FAIL: core_clk insertion" \
      clock_tree pim_part slow "$part" SPEF="$part_spef" SDC="$part_sdc $bad/late_core_source.sdc"
    expect_failure clock_tree_skew "CLOCK FAIL: core_clk skew" \
      clock_tree pim_part slow "$part" SPEF="$part_spef" SDC="$part_sdc $bad/slow_leaf_buffer.sdc"
    expect_failure clock_tree_leg_match "CLOCK FAIL: leg match" \
      clock_tree pim_part slow "$part" SPEF="$part_spef" SDC="$part_sdc $bad/late_smp_d_source.sdc"

    # flat timing: inputs missing or wrong
    expect_failure flat_no_partition_netlist "FLAT FAIL: PART_NETLIST: cannot read" \
      flat_timing PART_NETLIST=$bad/absent.v TOP_NETLIST="$top_netlist" PART_SPEF="$part_spef" TOP_SPEF="$top_spef"
    expect_failure flat_seven_partitions "FLAT FAIL: u_part7 is not an instance of pim_part" \
      flat_timing PART_NETLIST="$part_netlist" TOP_NETLIST=$bad/seven_parts.v PART_SPEF="$part_spef" TOP_SPEF="$top_spef"
    expect_failure flat_no_partition_spef "FLAT FAIL: PART_SPEF: cannot read" \
      flat_timing PART_NETLIST="$part_netlist" TOP_NETLIST="$top_netlist" PART_SPEF=$bad/absent.spef TOP_SPEF="$top_spef"

    # flat timing: slack and a clock figure over their limits, in one run
    expect_failure flat_setup_and_insertion "FLAT FAIL: setup core_clk at slow, worst slack" \
      flat_timing PART_NETLIST="$part_netlist" TOP_NETLIST="$top_netlist" PART_SPEF="$part_spef" TOP_SPEF="$top_spef" \
      SDC="$top_sdc $bad/setup_uncertainty.sdc $bad/late_core_source.sdc"
    expect_in_log flat_setup_and_insertion "FLAT FAIL: core_clk insertion"

    # flat timing: one leaf of the top's core_clk tree slowed in the slow corner's extraction alone. Its
    # registers capture late on paths from other leaves, so hold misses at the slow corner, and the
    # worst endpoint must be one of them.
    slow_leaf=$logs/slow_leaf
    if python3 scripts/slow_clock_leaf.py --netlist "$top_netlist" --spef "$top_spef" --out "$slow_leaf.spef" \
        --registers "$slow_leaf.registers" >"$slow_leaf.log" 2>&1; then
      cat "$slow_leaf.log"
      expect_failure flat_hold_slow_leaf "FLAT FAIL: hold core_clk at slow, worst slack" \
        flat_timing CORNER=slow PART_NETLIST="$part_netlist" TOP_NETLIST="$top_netlist" PART_SPEF="$part_spef" \
        TOP_SPEF="$slow_leaf.spef"
      endpoint=$(sed -n 's/^FLAT FAIL: hold core_clk at slow, .*, worst at //p' "$logs/bad_flat_hold_slow_leaf.log")
      if [ -n "$endpoint" ] && grep -Fxq "${endpoint%/*}" "$slow_leaf.registers"; then
        echo "clock-figures: flat_hold_slow_leaf misses worst at $endpoint, a register of the slowed leaf"
      else
        echo "clock-figures: flat_hold_slow_leaf misses worst at '$endpoint', not a register of the slowed leaf"
        failures=$((failures + 1))
      fi
    else
      echo "clock-figures: no slowed leaf written ($slow_leaf.log)"
      cat "$slow_leaf.log"
      failures=$((failures + 1))
    fi

    # SLVT share
    expect_failure slvt_no_top_netlist "SLVT FAIL: TOP_NETLIST: cannot read" \
      slvt_share PART_NETLIST="$part_netlist" TOP_NETLIST=$bad/absent.v
    expect_failure slvt_over_cap "SLVT FAIL: pim_part SLVT share of cells" \
      slvt_share PART_NETLIST=$bad/slvt_part.v TOP_NETLIST=$bad/slvt_top.v
    expect_in_log slvt_over_cap "SLVT FAIL: overall SLVT share of cells"
    ;;

  *)
    echo "usage: scripts/clock_figures.sh check|bad"
    echo "  check: every script on the inputs (PART_SIGNOFF, TOP_SIGNOFF or PART_NETLIST, PART_SPEF, TOP_NETLIST,"
    echo "         TOP_SPEF; PART_VIEWS, the folder of pim_part_CORNER.lib; CORNERS, MODES; PARASITICS=estimate"
    echo "         with PART_DATABASE, TOP_DATABASE for the levels' clock trees)"
    echo "  bad:   each script on the bad inputs in $bad, which must fail"
    exit 2
    ;;
esac

if [ $failures -ne 0 ]; then
  echo "clock-figures: $failures failed"
  exit 1
fi
echo "clock-figures: all passed"
