# Gordes-ULC timing ECO on the routed database

source flow/scripts/load.tcl
load_stage route.odb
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
    foreach {scene delay} {slow max slow min fast min} {
        set worst 0.0
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        lappend result $worst
    }
    return $result
}

# Pins of every path that misses hold at either corner, as names. Path ends are read out at once,
# because a later timing update invalidates them.
proc hold_paths {} {
    set paths {}
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
            set pins {}
            foreach point [get_property $path_end points] {
                lappend pins [get_full_name [get_property $point pin]]
            }
            dict set paths [lindex $pins end] $pins
        }
    }
    return $paths
}

proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

proc hold_slack {pin_name} {
    return [get_property [get_pins $pin_name] slack_min]
}

# Measure before any change
lassign [worst_slacks] setup_before hold_slow_before hold_fast_before
set summary [open $reports/eco_summary.txt w]
set line [format "Before: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $setup_before $hold_slow_before $hold_fast_before]
puts $line
puts $summary $line

# Fix hold on the routed wires by threshold voltage alone. A cell of another flavour has the same
# footprint and pins, so no wire changes. First slow each path's launch flip-flop and data cells
# from SLVT to LVT or LVT to RVT, where the setup paths through the cell keep 50 ps.
set setup_floor 50.0
set slower {_SL _L _L _R}
set swapped 0
for {set round 0} {$round < 3} {incr round} {
    set count 0
    dict for {endpoint pins} [hold_paths] {
        if {[hold_slack $endpoint] >= 0.0} continue
        foreach pin_name [lrange $pins 0 end-1] {
            set cell [get_cells -of_objects [get_pins $pin_name]]
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} continue
            set replacement $base[dict get $slower $flavour]
            if {[get_property [get_pins $pin_name] slack_max] < $setup_floor} continue
            replace_cell $cell [lib_cell $replacement]
            puts "ECO: [get_full_name $cell] $master to $replacement"
            incr count
            if {[hold_slack $endpoint] >= 0.0} break
        }
    }
    incr swapped $count
    if {$count == 0} break
}

# Then try a faster capture flip-flop, whose hold time is shorter, and keep it only where it helps
set captures 0
dict for {endpoint pins} [hold_paths] {
    set before [hold_slack $endpoint]
    if {$before >= 0.0} continue
    set cell [get_cells -of_objects [get_pins $endpoint]]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> base]} continue
    replace_cell $cell [lib_cell ${base}_SL]
    if {[hold_slack $endpoint] > $before} {
        puts "ECO: [get_full_name $cell] $master to ${base}_SL"
        incr captures
    } else {
        replace_cell $cell [lib_cell $master]
    }
}

# Measure after the swaps
lassign [worst_slacks] setup_after hold_slow_after hold_fast_after
set line [format "ECO: %d cells slowed, %d capture flip-flops made faster" $swapped $captures]
puts $line
puts $summary $line
set line [format "After: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $setup_after $hold_slow_after $hold_fast_after]
puts $line
puts $summary $line
close $summary

save_stage eco
