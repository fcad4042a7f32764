# Gordes-ULC scan chains

# Chains 0 to 6 take the core_clk registers, balanced. The hclk registers are few, so they form chain 7
# alone, and no chain needs a lockup latch. Sourced by place.tcl after global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk hclk}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Sort the registers into clock domains by tracing the clock network
foreach clock {core_clk hclk} {
    set domains($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        lappend domain_of($inst) $clock
        if {[is_scan_flop $inst]} {
            lappend domains($clock) $inst
        }
    }
}

# Check that every scan flip-flop belongs to exactly one domain
set scan_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_count
    if {![info exists domain_of($inst)] || [llength $domain_of($inst)] != 1} {
        error "scan_stitch: [$inst getName] is not in exactly one clock domain"
    }
}
puts "Scan stitch: $scan_count scan flip-flops, [llength $domains(core_clk)] on core_clk, [llength $domains(hclk)] on hclk"

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split flip-flops into vertical stripes of equal count, west to east
proc stripes {insts count} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [center $inst] 0] $inst]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set result {}
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

# Order a stripe from the north edge down its west half and back up its east half, so that both
# ends lie near the scan pins
proc serpentine {insts} {
    lassign [stripes $insts 2] west east
    set down {}
    foreach inst $west {
        lappend down [list [lindex [center $inst] 1] $inst]
    }
    set up {}
    foreach inst $east {
        lappend up [list [lindex [center $inst] 1] $inst]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $down] {
        lappend order [lindex $entry 1]
    }
    foreach entry [lsort -real -index 0 $up] {
        lappend order [lindex $entry 1]
    }
    return $order
}

# A synchronizer's first stage has a register of the other domain within a few gates of its D pin
proc first_stage {inst} {
    global domain_of
    set own [lindex $domain_of($inst) 0]
    set frontier [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[info exists domain_of($driver)]} {
                    if {[lindex $domain_of($driver) 0] ne $own} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Build the eight chains
set chains [stripes $domains(core_clk) 7]
lappend chains $domains(hclk)
for {set index 0} {$index < 8} {incr index} {
    set order [serpentine [lindex $chains $index]]
    if {[llength $order] == 0} {
        error "scan_stitch: chain $index is empty"
    }

    # Move a synchronizer's first stage away from the chain's end
    set moves 0
    while {[first_stage [lindex $order end]]} {
        if {[incr moves] > [llength $order]} {
            error "scan_stitch: chain $index holds only synchronizer first stages"
        }
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    lset chains $index $order
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $iterm connect $net
    }
    return $net
}

# Remove what drove a scan output in the RTL, a tie and its buffer, once nothing reads it
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE|INV|HB)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead $input
        }
    }
}

# Stitch QN to SI and connect the ports; SDFH has only QN, so every stage inverts
set report [open $flow_dir/scan_chains.txt w]
puts $report "# Scan chains of $flow_dir/place.odb, written by flow/scripts/scan_stitch.tcl"
puts $report "# chain scan_in scan_out clock length inverted"
for {set index 0} {$index < 8} {incr index} {
    set order [lindex $chains $index]
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_term connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst]
    }
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$old_net ne "NULL"} {
        remove_dead $old_net
    }

    set length [llength $order]
    set inverted [expr {$length % 2 ? "yes" : "no"}]
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [lindex $chain_clock $index] $length $inverted"
    puts "Scan stitch: chain $index on [lindex $chain_clock $index], $length flip-flops, inverted $inverted"
}
foreach index {0 1 2 3 4 5 6 7} {
    puts $report ""
    puts $report "# chain $index from scan_in\[$index\]"
    foreach inst [lindex $chains $index] {
        puts $report [$inst getName]
    }
}
close $report

# Drop the tie that held the scan inputs before stitching
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan_stitch: [[$iterm getInst] getName] still has its scan input tied"
        }
    }
    remove_dead $tie_net
}
