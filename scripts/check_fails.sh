#!/bin/sh
# each own check of the flow and the floorplan must fail on a bad input, with its own message
set -u
build=build/flow/pim_part
good=$build/placed.odb
bad=$build/bad.odb
log=$build/check_fails.log
failures=0

expect_failure() {
  name=$1
  pattern=$2
  shift 2
  if "$@" >"$log" 2>&1; then
    echo "check-fails: $name passed a bad input"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "check-fails: $name failed without '$pattern'"
    failures=$((failures + 1))
  else
    echo "check-fails: $name fails as it must ($(grep -Ec "$pattern" "$log") lines)"
  fi
}

test -f "$good" || { echo "check-fails: no $good, run make ci-flow first"; exit 1; }

DATABASE=$good BAD=$bad WRONG_EDGE_PORT=rx_tvalid openroad -exit -no_init scripts/bad_floorplan.tcl >/dev/null 2>&1 \
  || { echo "check-fails: could not write the bad database"; exit 1; }

expect_failure "floorplan utilization" "FLOORPLAN FAIL: utilization" \
  env LEVEL=pim_part DATABASE=$bad CONFIG=flow/pim_part/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
expect_failure "floorplan macro orientation" "FLOORPLAN FAIL: macro .* is turned" \
  env LEVEL=pim_part DATABASE=$bad CONFIG=flow/pim_part/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
expect_failure "floorplan pin side" "FLOORPLAN FAIL: port rx_tvalid is on the (west|south) edge" \
  env LEVEL=pim_part DATABASE=$bad CONFIG=flow/pim_part/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/pim_part/config.mk > $build/bad_config.mk
expect_failure "floorplan routing layers" "FLOORPLAN FAIL: MAX_ROUTING_LAYER" \
  env LEVEL=pim_part DATABASE=$good CONFIG=$build/bad_config.mk openroad -exit -no_init scripts/check_floorplan.tcl

expect_failure "flow illegal macro" "CHECK FAIL: macro" make --no-print-directory pim_part-check DATABASE=$(pwd)/$bad
expect_failure "flow unconnected supply" "CHECK FAIL: .*/VDD is not on a POWER net" make --no-print-directory pim_part-check DATABASE=$(pwd)/$bad

grep -v "set_output_delay" build/flow/sdc/pim_part.sdc > $build/no_outputs.sdc
expect_failure "flow unconstrained endpoint" "CHECK FAIL: .*unconstrained" \
  make --no-print-directory pim_part-check DATABASE=$(pwd)/$good CHECK_SDC=$(pwd)/$build/no_outputs.sdc
{ cat build/flow/sdc/pim_part.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $build/unmatched.sdc
expect_failure "flow unmatched constraint" "not found" \
  make --no-print-directory pim_part-check DATABASE=$(pwd)/$good CHECK_SDC=$(pwd)/$build/unmatched.sdc

expect_failure "four-state reset simulation" "RESET_X FAIL" sh scripts/reset_x.sh +no_reset

if [ $failures -ne 0 ]; then
  echo "check-fails: $failures checks did not fail"
  exit 1
fi
echo "check-fails: every check failed on its bad input"
