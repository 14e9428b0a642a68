#!/bin/sh
set -e
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
out=build/fourstate
cell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out

iverilog -g2012 -o $out/fourstate.vvp -s fourstate_tb -I $rtl tb/fourstate_tb.v $rtl/*.v sim/*.v $cell
vvp -n $out/fourstate.vvp | tee $out/fourstate.log

grep -q "^FOURSTATE PASS" $out/fourstate.log
