#!/bin/sh
set -u
cd "$(dirname "$0")/.."

action=${1:-}
views=${VIEWS:-build/flow/views}
logs=${LOGS:-build/flow/logs/views}
levels=${LEVELS:-pim_part cavally_pim}
corners=${CORNERS:-slow fast typical}
modes="wide dual shift"
threads=${THREADS:-2}
bad=tests/cases/views_bad
failures=0
mkdir -p "$logs"

# the hand-off files of a level, and nothing else
expected() {
  echo "$1.gds $1.v $1.lef"
  for corner in $corners; do
    echo "$1_$corner.lib $1_$corner.spef"
  done
  for mode in $modes; do
    echo "$1_$mode.sdc"
  done
}

# a hand-off file names its own level
names_level() {
  case $2 in
    *.gds) grep -aq "$1" "$2" ;;
    *.v) grep -q "^module $1 " "$2" ;;
    *.lef) grep -q "^MACRO $1\$" "$2" ;;
    *.lib) grep -q "cell (\"$1\")" "$2" ;;
    *.spef) grep -q "^\*DESIGN \"$1\"" "$2" ;;
    *.sdc) grep -q "^current_design $1\$" "$2" ;;
    *) false ;;
  esac
}

# constraints of one level in sta, with the netlist and Liberty of the views folder
mode_sdc() {
  level=$1
  shift
  env LEVEL="$level" CORNERS="$corners" NETLIST="$views/$level/$level.v" PART_VIEWS="$views/pim_part" \
    FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" "$@" \
    sta -no_init -no_splash -threads "$threads" -exit scripts/mode_sdc.tcl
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
  grep '^SDC ' "$log"
  echo "views: $name $verdict ($log)"
}

# a bad input must fail, and with the message that names its cause
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  log=$logs/bad_$name.log
  if "$@" >"$log" 2>&1; then
    echo "views: $name passed a bad input ($log)"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$log"; then
    echo "views: $name failed without '$pattern' ($log)"
    failures=$((failures + 1))
  else
    echo "views: $name fails as it must: $(grep -E "$pattern" "$log" | head -1)"
  fi
}

expect_in_log() {
  name=$1
  pattern=$2
  log=$logs/bad_$name.log
  if grep -Eq "$pattern" "$log"; then
    echo "views: $name fails as it must: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "views: $name failed without '$pattern' ($log)"
    failures=$((failures + 1))
  fi
}

set -- $corners
spef_corner=$1

case $action in
  write)
    for level in $levels; do
      constraints=constraints/$level
      for mode in $modes; do
        sdc=$views/$level/${level}_$mode.sdc
        figures=$logs/${level}_$mode.figures
        step write_${level}_$mode mode_sdc "$level" SPEF="$views/$level/${level}_$spef_corner.spef" \
          SDC="$constraints/common.sdc $constraints/boundary.sdc $constraints/$mode.sdc" OUT="$sdc" FIGURES="$figures"
        [ ! -f "$sdc" ] || python3 scripts/escape_reference_pins.py "$sdc"
        step compare_${level}_$mode mode_sdc "$level" SPEF="$views/$level/${level}_$spef_corner.spef" \
          SDC="$sdc" FIGURES="$figures"
      done
    done
    ;;

  check)
    for level in $levels; do
      folder=$views/$level
      names=" $(expected "$level" | tr '\n' ' ') "
      for file in $names; do
        if [ ! -s "$folder/$file" ]; then
          echo "views: FAIL $folder/$file is missing or empty"
          failures=$((failures + 1))
        elif ! names_level "$level" "$folder/$file"; then
          echo "views: FAIL $folder/$file does not name $level"
          failures=$((failures + 1))
        fi
      done
      for path in "$folder"/*; do
        [ -e "$path" ] || continue
        case $names in
          *" $(basename "$path") "*) ;;
          *)
            echo "views: FAIL $path is no hand-off file"
            failures=$((failures + 1))
            ;;
        esac
      done
      for mode in $modes; do
        step load_${level}_$mode mode_sdc "$level" SDC="$folder/${level}_$mode.sdc"
      done
    done
    ;;

  bad)
    written=$views/pim_part/pim_part_wide.sdc
    for input in "$views/pim_part/pim_part.v" "$views/pim_part/pim_part_$spef_corner.spef" "$written" \
                 "$logs/pim_part_wide.figures"; do
      [ -s "$input" ] || { echo "views: no good input $input to spoil, run make views-write first"; exit 1; }
    done

    # a folder with a file missing, one empty, one of another design and one that is no hand-off file
    spoiled=$logs/bad_folder
    rm -rf "$spoiled"
    mkdir -p "$spoiled/pim_part"
    for file in $(expected pim_part); do
      ln -s "$(realpath "$views/pim_part/$file")" "$spoiled/pim_part/$file"
    done
    rm "$spoiled/pim_part/pim_part.gds" "$spoiled/pim_part/pim_part.lef" "$spoiled/pim_part/pim_part_$spef_corner.lib"
    : > "$spoiled/pim_part/pim_part.lef"
    ln -s "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" "$spoiled/pim_part/pim_part_$spef_corner.lib"
    ln -s "$(realpath constraints/pim_part/impl.sdc)" "$spoiled/pim_part/impl.sdc"
    expect_failure views_folder "FAIL .*/pim_part.gds is missing or empty" \
      env VIEWS="$spoiled" LOGS="$spoiled/logs" LEVELS=pim_part CORNERS="$corners" sh scripts/views.sh check
    expect_in_log views_folder "FAIL .*/pim_part.lef is missing or empty"
    expect_in_log views_folder "FAIL .*/pim_part_$spef_corner.lib does not name pim_part"
    expect_in_log views_folder "FAIL .*/impl.sdc is no hand-off file"

    # constraints that another timer can't load
    expect_failure sdc_source_line "SDC FAIL: .*has a source command" mode_sdc pim_part SDC=$bad/source_line.sdc
    expect_failure sdc_unmatched_port "SDC FAIL: .*s_axil_awvalid.* not found" mode_sdc pim_part SDC=$bad/unmatched_port.sdc
    expect_failure sdc_absent "SDC FAIL: cannot read constraints" mode_sdc pim_part SDC=$bad/absent.sdc

    # written constraints that time the block otherwise than the committed ones
    grep -v set_output_delay "$written" > "$logs/bad_no_output_delay.sdc"
    expect_failure sdc_no_output_delay "SDC FAIL: pim_part .* times [0-9]+ groups differently" \
      mode_sdc pim_part SPEF="$views/pim_part/pim_part_$spef_corner.spef" SDC="$logs/bad_no_output_delay.sdc" \
      FIGURES="$logs/pim_part_wide.figures"
    ;;

  *)
    echo "usage: scripts/views.sh write|check|bad"
    echo "  write: each level's SDC per mode in VIEWS (default build/flow/views), from the committed files,"
    echo "         compared with them in a fresh session; the netlist, SPEF and Liberty are read from VIEWS"
    echo "  check: each hand-off file present, not empty and naming its level, no other file, and each SDC"
    echo "         loading cleanly"
    echo "  bad:   the checks on bad inputs in $bad and spoiled copies of the views, which must fail"
    exit 2
    ;;
esac

if [ $failures -ne 0 ]; then
  echo "views: $failures failed"
  exit 1
fi
if [ "$action" = bad ]; then
  echo "views: every check failed on its bad input"
else
  echo "views: all passed"
fi
