#!/bin/sh
# Scan chain flush on the final netlist, in Verilator with cell models read from the Liberty files.
# Usage: scripts/scan_flush.sh [NETLIST [CHAINS]]
#   (default FLOW_DIR/final.v and the chain list FLOW_DIR/scan_chains.txt, FLOW_DIR being build/flow
#   unless set)
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$root/${FLOW_DIR:-build/flow}
netlist=${1:-$flow_dir/final.v}
chains=${2:-$flow_dir/scan_chains.txt}
out=$root/build/scan_flush
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan_flush: FAIL $file is missing"
        exit 1
    fi
done

# Write functional models of the cells from the typical Liberty files of all three flavours
echo "scan_flush: writing cell models"
reads=""
for lib in "$libs"/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz "$libs"/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz \
           "$libs"/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz "$libs"/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz \
           "$libs"/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib; do
    case "$lib" in *SRAM*) continue ;; esac
    plain=$out/lib/$(basename "$lib" .gz)
    zcat -f "$lib" > "$plain"
    reads="$reads read_liberty -ignore_miss_func $plain;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v"

# Model the clock gates, which read_liberty leaves out: a latch open while CLK is low, then an AND
cells=$(grep -ho 'cell *(ICG[^)]*)' "$out"/lib/*SEQ*.lib | sed 's/cell *(\(.*\))/\1/' | sort -u)
: > "$out/clock_gates.v"
for cell in $cells; do
    cat >> "$out/clock_gates.v" <<EOF
module $cell (CLK, ENA, SE, GCLK);
    input CLK;
    input ENA;
    input SE;
    output GCLK;
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
EOF
done

# Build the bench around the netlist and the SRAM models, unless it is built from these files already
stamp="$(ls -l --time-style=full-iso "$netlist" "$root/scripts/scan_flush_tb.sv" "$0" "$root"/sim/*.v)"
if [ -x "$out/obj/sim" ] && [ "$stamp" = "$(cat "$out/stamp" 2>/dev/null)" ]; then
    echo "scan_flush: bench already built from $netlist"
else
    echo "scan_flush: compiling $netlist"
    rm -f "$out/stamp"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
        --build-jobs 4 -Mdir "$out/obj" -o sim \
        "$root/scripts/scan_flush_tb.sv" "$netlist" "$out/cells.v" "$out/clock_gates.v" "$root"/sim/*.v \
        > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "scan_flush: FAIL the bench does not build"; exit 1; }
    echo "$stamp" > "$out/stamp"
fi

# Shift every chain, with its length and inversion from the chain list
arguments=$(awk '$1 == "chain" { printf "+length%s=%s +inverted%s=%d ", $2, $6, $2, ($7 == "yes") }' "$chains")
echo "scan_flush: chains from $chains"
"$out/obj/sim" $arguments | tee "$out/sim.log"
grep -q "^scan_flush: PASS all" "$out/sim.log"
