# Unclocked registers in the flow's session

# Usage: openroad -exit scripts/unclocked.tcl, on FLOW_DIR/cts.odb with the flow's SDC unless CHECK_DB
# and CHECK_SDC say otherwise. make own-checks also runs it on the final database with each sign-off
# mode's SDC. A clock gate whose enable or test enable is held at 1 passes no clock edge in the timer,
# so a mode that held scan_en at 1 would leave every register behind a gate unclocked.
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
