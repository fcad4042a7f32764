# SLVT share of the cells

# Usage: openroad -exit scripts/vt_share.tcl, on FLOW_DIR/final.odb unless CHECK_DB names another.
# The radio's leakage budget allows SLVT in at most 32% of the cells, LVT without limit. Fillers, taps
# and decaps are not counted, and neither are the macros.
source scripts/load_layout.tcl
set check_db [setting CHECK_DB $::env(FLOW_DIR)/final.odb]
require_file $check_db
set db [odb::dbDatabase_create]
odb::read_db $db $check_db
set block [[$db getChip] getBlock]
puts "Checking $check_db"

set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        item flavour 0 "[$inst getName] ([$master getName]) has no flavour"
        continue
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "Cells: %d, LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
item slvt_share [expr {$share <= 32.0}] [format "%.2f%% of cells are SLVT, 32%% allowed" $share]
finish_checks
