# Unclocked registers in the flow's session

# Usage: openroad -exit scripts/unclocked.tcl, on FLOW_DIR/cts.odb with the flow's SDC unless CHECK_DB
# and CHECK_SDC say otherwise. The flow leaves scan_en free, so that every clock gate passes its clock
# and every register behind one gets hold repair (review finding R8).
source scripts/load_layout.tcl
load_layout cts.odb constraints/gordes_ulc.sdc

# Count the registers that no clock edge reaches
set unclocked [unclocked_registers]
foreach name [lrange $unclocked 0 9] {
    puts "Unclocked: $name"
}
item unclocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] of [llength [all_registers -clock_pins]] register clock pins reached by no clock edge, 0 allowed"
finish_checks
