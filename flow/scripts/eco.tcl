# Gordes-ULC timing ECO on the routed database

source flow/scripts/load.tcl
load_stage route.odb
set_flow_dont_use
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Annotate both corners from the routing stage's extraction. This session must not extract, because
# extraction drops the router's patches from the database that it saves.
foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/route.spef
}
set ::clock_tree_built 1
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/gordes_ulc.sdc"}]
read_sdc $flow_sdc

proc worst_slacks {} {
    set result {}
    foreach {scene delay} {slow max fast min} {
        set worst 0.0
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]
        lappend result $worst $total
    }
    return $result
}

# Measure before any change
lassign [worst_slacks] setup_before setup_tns_before hold_before hold_tns_before
set summary [open $reports/eco_summary.txt w]
set line [format "Before: setup WNS %.1f ps (TNS %.1f) at SS, hold WNS %.1f ps (TNS %.1f) at FF" \
    $setup_before $setup_tns_before $hold_before $hold_tns_before]
puts $line
puts $summary $line

# Leave a clean database as it is
if {$setup_before >= 0.0 && $hold_before >= 0.0} {
    puts $summary "No violation, database saved unchanged"
    close $summary
    save_stage eco
    exit
}

# Remember every instance and its master, to find what the repair touches
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics. The margins are small, because sign-off extracts the same wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental
if {$setup_before < 0.0} {
    repair_timing -setup -setup_margin 2 -repair_tns 100
}
repair_timing -hold -hold_margin 2

# Find new and resized cells, and lock the rest while the new ones are legalized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
connect_supplies

# Take the wires off every net that touches a changed cell, and route them again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set line "ECO: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
puts $line
puts $summary $line
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
set markers [drt::detailed_route_num_drvs]
set line "Detailed route after the ECO: $markers DRC markers"
puts $line
puts $summary $line
close $summary

# Save before extraction, which drops the router's patches
save_stage eco
