# SRAM clock leads on the extracted wires

# Sourced by eco.tcl before its hold swaps, with both corners annotated from the routing stage's
# extraction. The clock tree stage hangs each SRAM about 60 ps at FF ahead of the registers that drive
# its inputs, on placement estimates; the specification allows 45 to 75 ps (Clock tree). A lead under
# lead_floor makes the clock gate that clocks most of those registers slower, and a lead over
# lead_ceiling makes the buffers that clock the SRAM alone slower, each by threshold voltage (SLVT to
# LVT and then RVT), which moves no wire. A swap is kept only while the registers stay within the
# specification's spread at SS (5% of the period from the mean, less 5 ps) and setup at SS stays at
# 0 ps or above (or no worse than before the ECO). A lead left outside 45 to 75 ps is reported, not
# hidden. ECO_LEAD_FLOOR and ECO_LEAD_CEILING move the two bounds, for tests only.
source flow/scripts/clock_arrival.tcl

# 5 ps inside the specification's 45 to 75 ps, for fill and the final extraction
set lead_floor [expr {[info exists ::env(ECO_LEAD_FLOOR)] ? $::env(ECO_LEAD_FLOOR) : 50.0}]
set lead_ceiling [expr {[info exists ::env(ECO_LEAD_CEILING)] ? $::env(ECO_LEAD_CEILING) : 70.0}]

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Lead at FF of an SRAM over the registers that drive its inputs, and those registers' clock pins
proc sram_lead {inst} {
    set cell [get_cells [$inst getName]]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend launch $pin
        }
    }
    set arrivals [lmap pin $clock_pins {clock_arrival $pin fast core_clk}]
    if {![llength $launch] || "" in $arrivals} {
        return [list "" $launch $clock_pins]
    }
    set launch_mean [mean_of [lmap pin $launch {clock_arrival $pin fast core_clk}]]
    return [list [expr {$launch_mean - [tcl::mathfunc::max {*}$arrivals]}] $launch $clock_pins]
}

# Clock gates (dbInsts) that clock at least half of the given register clock pins, through buffers
proc input_gates {launch} {
    set counts {}
    foreach pin $launch {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                dict incr counts $driver
                break
            }
            if {![string match BUF* $master]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    set gates {}
    dict for {gate count} $counts {
        if {2 * $count >= [llength $launch]} {
            lappend gates $gate
        }
    }
    return $gates
}

# Buffers (dbInsts) that clock an SRAM alone, nearest its pins first: the branch's leaf and driver
proc sram_buffers {inst clock_pins} {
    set found {}
    set own [list $inst]
    set frontier {}
    foreach pin $clock_pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            lappend frontier $net
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net [lsort -unique $frontier] {
            set driver ""
            set alone 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm getInst] ni $own} {
                    set alone 0
                }
            }
            if {!$alone || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            lappend found $driver
            lappend own $driver
            lappend next [[$driver findITerm A] getNet]
        }
        set frontier $next
    }
    return $found
}

# Make each cell one step slower by threshold voltage while the lead is on the wrong side of its bound.
# check is the registers' clock pins whose SS arrival must stay under the limit. Returns the lead.
proc slow_for_lead {inst cells check lead done} {
    global slow_limit setup_before lead_swaps lead_floor lead_ceiling
    foreach target $cells {
        foreach step {1 2} {
            if {[expr $done]} {
                return $lead
            }
            set master [[$target getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} $master -> base flavour]} break
            set replacement $base[dict get {SL _L L _R} $flavour]
            set cell [get_cells [$target getName]]
            replace_cell $cell [lib_cell $replacement]
            set slow_latest [tcl::mathfunc::max {*}[lmap pin $check {clock_arrival $pin slow core_clk}]]
            lassign [worst_slacks] setup
            if {$slow_latest > $slow_limit || $setup < min(0.0, $setup_before)} {
                replace_cell $cell [lib_cell $master]
                break
            }
            puts "ECO: [$target getName] $master to $replacement for the lead of [$inst getName]"
            incr lead_swaps
            lassign [sram_lead $inst] lead
        }
    }
    return $lead
}

set lead_swaps 0
set lead_misses 0
set slow_limit ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [sram_lead $inst] lead launch clock_pins
    if {$lead eq ""} {
        note "ECO: SRAM [$inst getName] has no clock at its pins or its input registers"
        incr lead_misses
        continue
    }
    if {$lead >= $lead_floor && $lead <= $lead_ceiling} continue
    if {$slow_limit eq ""} {
        set period [get_property [get_clocks core_clk] period]
        set slow_limit [expr {[mean_of [dict values [register_arrivals slow core_clk]]] + 0.05 * $period - 5.0}]
    }
    set before $lead
    if {$lead < $lead_floor} {
        set lead [slow_for_lead $inst [input_gates $launch] $launch $lead {$lead >= $lead_floor}]
    } else {
        set lead [slow_for_lead $inst [sram_buffers $inst $clock_pins] $clock_pins $lead {$lead <= $lead_ceiling}]
    }
    note [format "ECO: SRAM %s led by %.1f ps at FF, %.1f ps after the swaps, %.0f to %.0f ps wanted" \
        [$inst getName] $before $lead $lead_floor $lead_ceiling]
    if {$lead < 45.0 || $lead > 75.0} {
        incr lead_misses
    }
}
note "ECO: $lead_swaps clock cell swaps for SRAM leads, $lead_misses SRAMs left outside 45 to 75 ps"
