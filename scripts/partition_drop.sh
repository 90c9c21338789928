#!/bin/sh
set -u
cd "$(dirname "$0")/.."

action=${1:-check}
work=${WORK:-build/partition_drop}
threads=${THREADS:-3}
results=build/flow/results/asap7
bad=tests/cases/drop_bad
# the top's final result is its ECO round on the flow's run
export TOP_DATABASE=${TOP_DATABASE:-$results/cavally_pim/eco3/6_final.odb}
export PART_DATABASE=${PART_DATABASE:-$results/pim_part/base/6_final.odb}
export SPEF=${SPEF:-$results/pim_part/base/6_final.spef}
export ACTIVITY=${ACTIVITY:-build/signoff/pim_part/activity/activity.tcl}
export LIMITS=${LIMITS:-signoff/pim_part.limits.toml}
export COPIES=${COPIES:-u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
failures=0
mkdir -p "$work/bad"

# one step of scripts/partition_drop.tcl, logged as work/LOG.log
run() {
  run_log=$1
  run_step=$2
  shift 2
  env "$@" STEP=$run_step WORK=$work openroad -no_init -no_splash -threads "$threads" -exit \
    scripts/partition_drop.tcl > "$work/$run_log.log" 2>&1
}

# the step's own lines; a step that stopped without saying why fails here
report() {
  report_status=$1
  report_log=$work/$2.log
  grep '^DROP' "$report_log"
  if [ "$report_status" -ne 0 ] && ! grep -q '^DROP FAIL' "$report_log"; then
    echo "DROP FAIL: the $2 step stopped ($report_log)"
  fi
  return "$report_status"
}

# feed points from the top, instance power at TT, then the drop per copy and net
check() {
  run feeds feeds FEEDS=$work/feeds.txt
  report $? feeds || return 1
  run power power POWER=$work/power.txt
  report $? power || return 1
  run drop drop FEEDS=$work/feeds.txt POWER=$work/power.txt
  report $? drop || return 1
  grep -q '^DROP PASS' "$work/drop.log" || { echo "DROP FAIL: no verdict in $work/drop.log"; return 1; }
}

# a bad input must fail, and with the message that names its cause
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  log=$work/bad_$name.log
  if "$@" > /dev/null 2>&1; then
    echo "partition-drop: $name passed a bad input ($log)"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "partition-drop: $name failed without '$pattern' ($log)"
    failures=$((failures + 1))
  else
    echo "partition-drop: $name fails as it must: $(grep -E "$pattern" "$log" | head -1)"
  fi
}

case $action in
  check)
    check
    exit $?
    ;;

  bad)
    feeds=$work/bad/feeds.txt
    power=$work/bad/power.txt
    run bad_good_feeds feeds FEEDS=$feeds || { echo "partition-drop: no good feed points to spoil"; exit 1; }
    run bad_good_power power POWER=$power || { echo "partition-drop: no good instance power to use"; exit 1; }

    # inputs missing or unreadable
    expect_failure absent_top "DROP FAIL: TOP_DATABASE: cannot read" \
      run bad_absent_top feeds TOP_DATABASE=$bad/absent.odb FEEDS=$work/bad/absent_top.txt
    expect_failure garbled_activity "DROP FAIL: ACTIVITY line 3: cannot parse" \
      run bad_garbled_activity power ACTIVITY=$bad/garbled_activity.tcl POWER=$work/bad/garbled_power.txt
    expect_failure absent_feeds "DROP FAIL: FEEDS: cannot read" \
      run bad_absent_feeds drop FEEDS=$bad/absent.feeds POWER=$power
    expect_failure garbled_feeds "DROP FAIL: FEEDS line 2: cannot parse" \
      run bad_garbled_feeds drop FEEDS=$bad/garbled.feeds POWER=$power

    # feed points missing for a net, or off its straps
    grep -v '^u_part5 VSS ' "$feeds" > $work/bad/no_vss.txt
    expect_failure no_vss_feed "DROP FAIL: u_part5 VSS has no feed point" \
      run bad_no_vss_feed drop FEEDS=$work/bad/no_vss.txt POWER=$power
    awk '$1 == "u_part2" && $2 == "VDD" && !moved { $4 = sprintf("%.3f", $4 - 0.384); $6 = sprintf("%.3f", $6 - 0.384); moved = 1 } { print }' \
      "$feeds" > $work/bad/off_strap.txt
    expect_failure off_strap "DROP FAIL: u_part2 VDD feed .* lies on no VDD strap" \
      run bad_off_strap drop FEEDS=$work/bad/off_strap.txt POWER=$power

    # each net of u_part0 fed from its west column alone must exceed the limit
    awk '$1 == "u_part0" { key = $1 " " $2; if (!(key in west) || $3 < west[key]) west[key] = $3; line[NR] = $0 }
         END { for (n in line) { split(line[n], field, " "); if (field[3] == west[field[1] " " field[2]]) print line[n] } }' \
      "$feeds" > $work/bad/one_column.txt
    expect_failure one_column "DROP FAIL: (VDD|VSS) in u_part0 drops" \
      run bad_one_column drop COPIES=u_part0 FEEDS=$work/bad/one_column.txt POWER=$power
    ;;

  *)
    echo "usage: scripts/partition_drop.sh check|bad"
    echo "  check: the drop inside every copy of pim_part, fed where the top's M7 columns cross its M6 straps"
    echo "         (TOP_DATABASE, PART_DATABASE, SPEF, ACTIVITY, LIMITS, COPIES, WORK, THREADS)"
    echo "  bad:   the same steps on the bad inputs in $bad and on spoiled feed lists, which must fail"
    exit 2
    ;;
esac

if [ $failures -ne 0 ]; then
  echo "partition-drop: $failures bad inputs passed"
  exit 1
fi
echo "partition-drop: every bad input failed"
