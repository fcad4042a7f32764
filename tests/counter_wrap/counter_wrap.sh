#!/bin/sh
# Event counter carry and saturation in Icarus, from deposited start values.
# Usage: tests/counter_wrap/counter_wrap.sh [RTL_DIR]   (default rtl)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/counter_wrap
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "counter_wrap: compiling $rtl"
iverilog -g2012 -o "$out/sim.vvp" -s counter_wrap_tb \
    "$root/tests/counter_wrap/counter_wrap_tb.v" "$rtl/ulc_registers.v" "$rtl/ulc_sync.v" \
    "$rtl/ulc_clock_gate.v" "$cells"

echo "counter_wrap: running"
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q "^counter_wrap: PASS" "$out/sim.log"
