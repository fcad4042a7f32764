#!/bin/sh
# Four-state reset simulation in Icarus: no control output unknown after reset.
# Usage: scripts/reset_xsim.sh [RTL_DIR]   (default rtl)
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/reset_xsim
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "reset_xsim: compiling $rtl"
iverilog -g2012 -o "$out/sim.vvp" -s reset_xsim_tb \
    "$root/tests/reset_xsim/reset_xsim_tb.v" "$rtl"/*.v "$root"/sim/*.v "$cells"

echo "reset_xsim: running"
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q "^reset_xsim: PASS" "$out/sim.log"
