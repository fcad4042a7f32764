# Gordes-ULC clock tree

set ::flow_typical 1
source flow/scripts/load.tcl
load_stage place.odb
set_flow_dont_use
set_flow_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports
source flow/scripts/clock_arrival.tcl

# The clock tree's buffers, delay buffers and gates are SLVT. Against LVT, at the clock tree stage on
# run 15's placement, the mean insertion at SS fell from 353.7 to 301.2 ps, and hold buffers after
# global route repair from 2,200 to 2,031, with setup on global routes at -0.7 ps against +4.7 ps (runs
# 23 and 24). Its 1,837 clock cells took the SLVT share at that stage from 23.6% to 27.2% (32% allowed).
set ::clock_vt SL

# Estimate clock wires as M5. The platform's clock figure of 51 ohm/um is nearly three times M5's and
# sizes the tree for wires that it never gets.
set_wire_rc -clock -layer M5

# Upsize the clock gates to ICGx4 in the clock buffers' flavour. The RTL's ICGx1 in RVT drives its
# branch so slowly that gated branches arrive up to 60 ps apart.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$::clock_vt]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}
puts "Clock tree: [llength $gates] clock gates upsized to ICGx4_ASAP7_75t_$::clock_vt"

# Give a gate whose registers lie in several regions of the trunk a copy in each
source flow/scripts/clock_trunk.tcl
set gates [clone_gates $gates]

# Move each clock gate to the centre of its flip-flops, so that it sits at the leaves of the tree
set moved 0
foreach inst $gates {
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm $sinks {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} continue
    set box [$inst getBBox]
    set x [expr {round($sum_x / $count - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
    if {hypot($x - [$box xMin], $y - [$box yMin]) > 5.0 * $dbu} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "Clock tree: $moved clock gates moved to the centre of their flip-flops"
detailed_placement

# Take the SRAM clock pins off the net. The tree builder would put them on a macro tree of their own,
# balanced against the registers only coarsely, and they join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            set iterm [sta::sta_to_db_pin $pin]
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins taken off the tree"

# Build the core_clk trunk, then the trees below its taps, below every clock gate and of hclk. The
# tree takes BUFx8 and BUFx12f, which drive the 40 um clusters with sharp edges. The clock gates form
# the builder's macro tree within each region.
set tap_nets [build_trunk core_clk]
detailed_placement
set tree_nets [lmap net $tap_nets {$net getName}]
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf BUFx12f_ASAP7_75t_$::clock_vt \
    -buf_list [list BUFx8_ASAP7_75t_$::clock_vt BUFx12f_ASAP7_75t_$::clock_vt] \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 60 \
    -no_obstruction_aware \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Buffer the clock wires longer than 80 um, which the trunk's nets stay under
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement

source flow/scripts/clock_branches.tcl
set taps [tree_taps]
set taps_report [open $reports/cts_taps.txt w]
dict for {tap arrivals} $taps {
    set box [$tap getBBox]
    puts $taps_report [format "%-48s %8.1f ps at SS %8.1f ps at FF, at %.1f %.1f um" [$tap getName] \
        [dict get $arrivals slow] [dict get $arrivals fast] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $taps_report

# Balance the gated branches and the leaves of the free tree again. The tree builder's delay buffers
# ahead of a group of clock gates take over the group's long wire, so the gates they delay arrive late
# and those left on the tree buffer early, and the long-wire buffers come after it has balanced. A
# group (a gate, or a leaf of the free tree) is judged by the centre of its registers' arrivals at SS.
set balance_tolerance 25.0
set early_limit 40.0
set delay_master BUFx4f_ASAP7_75t_$::clock_vt
set stage_delay 20.0
set groups {}
foreach gate $gates {
    dict set groups [$gate findITerm CLK] [gate_registers $gate]
}
foreach tap [dict keys $taps] {
    set sinks [leaf_registers $tap]
    if {[llength $sinks] && ![drives_buffer $tap]} {
        dict set groups [$tap findITerm A] $sinks
    }
}
set offsets [group_offsets $groups slow]

# Find the groups behind each buffer
set users {}
dict for {input offset} $offsets {
    foreach buffer [clock_ancestors $input] {
        dict lappend users $buffer $input
    }
}
# Bypass the highest delay buffer above a late group that serves only groups later than the mean
set handled {}
set bypassed 0
foreach {input offset} [lsort -stride 2 -index {1 0} -real -decreasing $offsets] {
    if {[lindex $offset 0] <= $balance_tolerance || $input in $handled} continue
    set choice ""
    foreach buffer [clock_ancestors $input] {
        if {![string match *delaybuf_* [$buffer getName]]} continue
        set eligible 1
        foreach user [dict get $users $buffer] {
            if {[lindex [dict get $offsets $user] 0] <= 0.0 || $user in $handled} {
                set eligible 0
            }
        }
        if {$eligible} {
            set choice $buffer
        }
    }
    if {$choice eq ""} continue
    puts [format "Clock tree: %s bypassed, %d groups behind it, the latest centred %+.1f ps from the mean" \
        [$choice getName] [llength [dict get $users $choice]] [lindex $offset 0]]
    lappend handled {*}[dict get $users $choice]
    bypass_buffer $choice
    incr bypassed
}
# Delay each early group, or one whose earliest register is 40 ps early, by buffers at its clock
# input. They load the tree as the gate's own pin did, so its neighbours stay where they are.
set added 0
for {set round 0} {$round < 3} {incr round} {
    if {$round > 0 || $bypassed} {
        detailed_placement
        estimate_parasitics -placement
        set offsets [group_offsets $groups slow]
    }
    set early 0
    dict for {input offset} $offsets {
        lassign $offset centre earliest latest
        set need [expr {max(-$centre, -$early_limit - $earliest)}]
        if {$centre >= -$balance_tolerance && $earliest >= -$early_limit} continue
        set count [expr {max(1, round($need / $stage_delay))}]
        delay_sink "clock_delay_$added" $input $delay_master $count
        puts [format "Clock tree: %d buffers ahead of %s, registers from %+.1f to %+.1f ps of the mean" \
            $count [[$input getInst] getName] $earliest $latest]
        incr added
        incr early
    }
    if {$early == 0} break
}
if {$added} {
    detailed_placement
    estimate_parasitics -placement
}

# Take the tree's buffers again as taps, the new delay buffers left out
set taps [tree_taps]
foreach tap [dict keys $taps] {
    if {[string match clock_delay_* [$tap getName]]} {
        dict unset taps $tap
    }
}

# Hang each SRAM on the tree 60 ps at FF ahead of the registers that drive its inputs. Their clock-to-
# output then covers the SRAM's 50 ps input hold without hold buffers, and the input setup paths pay.
# The branch's leaf buffer, a BUFx12f for the pin capacitance of the macros, stands outside the
# macro's halo beside its clock pins.
set sram_lead 60.0
set macro_pins {}
foreach iterm $sram_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set branches {}
set sram_report {}
dict for {name iterms} $macro_pins {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set launch {}
    set launch_pins {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend launch [clock_arrival $pin fast core_clk]
            lappend launch_pins $pin
        }
    }
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set pin_x [expr {$pin_x + $x / double([llength $iterms])}]
        set pin_y [expr {$pin_y + $y / double([llength $iterms])}]
    }
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - round(4.0 * $dbu)}]
    } else {
        set x [expr {[$macro_box xMax] + round(3.0 * $dbu)}]
    }
    set y [expr {min(round($pin_y), [[$block getCoreArea] yMax] - round(1.0 * $dbu))}]
    set branch_name "sram_clk_[dict size $branches]"
    set driver [make_branch $branch_name $iterms BUFx12f_ASAP7_75t_$::clock_vt $x $y]
    dict set branches $branch_name [dict create driver $driver pin [db_pin [lindex $iterms 0]] \
        target [expr {[mean $launch] - $sram_lead}] launch $launch_pins lead $sram_lead]
    lappend sram_report [list $name [mean $launch] $branch_name]
}
# A branch looks first for a tree buffer within 60 um of its leaf, about a quarter of the die's width.
set reached [tune_branches $branches $taps fast 5.0 60.0]
foreach entry $sram_report {
    lassign $entry name launch branch_name
    lassign [dict get $reached $branch_name] tap arrival
    puts [format "Clock tree: %s hung on %s, input registers at %.1f ps, SRAM at %.1f ps at FF" \
        $name [$tap getName] $launch $arrival]
}

# Hold the port registers near the mean arrival of the tree. Those more than 20 ps late at SS move to
# a branch that arrives at the mean, if their leaf hangs on the free tree. A register behind a clock
# gate stays where it is, or it would lose its gating.
set arrivals [register_arrivals slow core_clk]
set mean_arrival [mean [dict values $arrivals]]
set late {}
foreach pin [port_register_clock_pins] {
    set time [clock_arrival $pin slow core_clk]
    if {$time eq "" || $time - $mean_arrival <= 20.0} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![dict exists $taps $driver]} continue
    dict lappend late [[$iterm getNet] getName] $iterm
}
set branches {}
dict for {net_name iterms} $late {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set branch_name "port_clk_[dict size $branches]"
    set driver [make_branch $branch_name $iterms BUFx8_ASAP7_75t_$::clock_vt \
        [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
    dict set branches $branch_name [dict create driver $driver pin [db_pin [lindex $iterms 0]] target $mean_arrival]
    puts "Clock tree: [llength $iterms] port registers of $net_name move to $branch_name"
}
if {[dict size $branches]} {
    set reached [tune_branches $branches $taps slow 5.0]
    dict for {branch_name result} $reached {
        lassign $result tap arrival
        puts [format "Clock tree: %s hung on %s, at %.1f ps at SS against a mean of %.1f ps" \
            $branch_name [$tap getName] $arrival $mean_arrival]
    }
}

# Order the scan chains by clock group
source flow/scripts/scan_reorder.tcl

# Time with propagated clocks, port budgets from the mean arrival of the tree
set ::clock_tree_built 1
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/gordes_ulc.sdc"}]
read_sdc $flow_sdc
estimate_parasitics -placement

# Repair slew and capacitance, then setup at SS and hold at FF. The hold margin covers most of the
# 15 ps by which run 7's extracted hold came out worse than the estimate before routing.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 12
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Save, then report
save_stage cts
estimate_parasitics -placement
source flow/scripts/cts_reports.tcl
