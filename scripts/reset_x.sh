#!/bin/sh
# four-state reset simulation of cavally_pim in Icarus: no control output is unknown after reset
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/reset_x
mkdir -p $out
cd $root
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cavally_pim.json'))['files']))")
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
iverilog -g2012 -o $out/reset_x.vvp -Irtl -s reset_x_tb tb/reset_x/reset_x_tb.v $files tb/models/*.v $kit
vvp -n $out/reset_x.vvp "$@" | tee $out/reset_x.log
grep -q "^RESET_X PASS" $out/reset_x.log
