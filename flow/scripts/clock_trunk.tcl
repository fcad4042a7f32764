# Clock trunk above the clock gates

# An H-tree of core_clk from the north-edge port to eight taps, one for each region of a 4 x 2 grid
# over the core. The tree builder then builds each region's tree below its tap. Sourced by cts.tcl.

proc core_box_um {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Region of a point in the 4 x 2 grid, as column and row
proc region_of {x y} {
    lassign [core_box_um] lx ly ux uy
    set column [expr {min(3, max(0, int(($x - $lx) / (($ux - $lx) / 4.0))))}]
    set row [expr {min(1, max(0, int(($y - $ly) / (($uy - $ly) / 2.0))))}]
    return "$column,$row"
}

proc iterm_center {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Move a point out of the macros and their 2 um halos, to the nearest free edge inside the core
proc free_spot {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [core_box_um] lx ly ux uy
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - 3.0}]
        set y0 [expr {[$box yMin] / double($dbu) - 3.0}]
        set x1 [expr {[$box xMax] / double($dbu) + 3.0}]
        set y1 [expr {[$box yMax] / double($dbu) + 3.0}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best {}
        foreach {candidate_x candidate_y} [list $x0 $y $x1 $y $x $y0 $x $y1] {
            if {$candidate_x < $lx || $candidate_x > $ux - 2.0 || $candidate_y < $ly || $candidate_y > $uy - 1.0} continue
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $candidate_x $candidate_y $distance]
            }
        }
        lassign $best x y
    }
    return [list $x $y]
}

# Create a clock buffer at x y (um), its input on net, and return its output net
proc trunk_buffer {name master net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [free_spot $x $y] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Split the registers of a clock gate that lie in more than one region. Each region holding at least
# 16 of them and a fifth of the gate's registers gets a copy of the gate; the rest stay on the original.
proc clone_gates {gates} {
    set block [ord::get_db_block]
    set result $gates
    foreach gate $gates {
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend sinks [region_of {*}[iterm_center $iterm]] $iterm
            }
        }
        if {[dict size $sinks] < 2} continue
        set total 0
        set largest ""
        dict for {region iterms} $sinks {
            incr total [llength $iterms]
            if {$largest eq "" || [llength $iterms] > [llength [dict get $sinks $largest]]} {
                set largest $region
            }
        }
        foreach region [dict keys $sinks] {
            set iterms [dict get $sinks $region]
            if {$region eq $largest || [llength $iterms] < 16 || 5 * [llength $iterms] < $total} continue
            set name "[$gate getName]_region_[string map {, _} $region]"
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
            $clone setPlacementStatus PLACED
            lappend result $clone
            puts "Clock trunk: [llength $iterms] of the $total registers of [$gate getName] moved to $name"
        }
    }
    return $result
}

# Build the H-tree and move every sink of the port's net to the tap of its region. Returns the tap
# nets. The levels are the core's centre, the centres of its halves, and the taps, each at the centre
# of its region's sinks.
proc build_trunk {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [core_box_um] lx ly ux uy
    set width [expr {$ux - $lx}]
    set height [expr {$uy - $ly}]
    set center_y [expr {$ly + $height / 2.0}]
    set port_net [[$block findBTerm $port] getNet]

    # Sort the sinks into regions
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend sinks [region_of {*}[iterm_center $iterm]] $iterm
        }
    }

    # Root under the port, which isolates the port's driver from the trunk, then the core's centre and
    # the centres of its halves. Each half buffer drives the four taps of its half.
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set root [trunk_buffer ${port}_trunk_root BUFx16f_ASAP7_75t_$::clock_vt $port_net $port_x [expr {$uy - 2.0}]]
    set center [trunk_buffer ${port}_trunk_center BUFx16f_ASAP7_75t_$::clock_vt $root [expr {$lx + $width / 2.0}] $center_y]
    set taps {}
    foreach half {0 1} {
        set half_net [trunk_buffer ${port}_trunk_half_$half BUFx16f_ASAP7_75t_$::clock_vt $center \
            [expr {$lx + (2 * $half + 1) * $width / 4.0}] $center_y]
        foreach offset {0 1} {
            set column [expr {2 * $half + $offset}]

            # One tap for each region of the column that holds sinks
            foreach row {0 1} {
                set region "$column,$row"
                if {![dict exists $sinks $region]} continue
                set sum_x 0.0
                set sum_y 0.0
                foreach iterm [dict get $sinks $region] {
                    lassign [iterm_center $iterm] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set count [llength [dict get $sinks $region]]
                set tap [trunk_buffer ${port}_tap_${column}_$row BUFx16f_ASAP7_75t_$::clock_vt $half_net \
                    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
                foreach iterm [dict get $sinks $region] {
                    $iterm disconnect
                    $iterm connect $tap
                }
                set gate_count [llength [lsearch -all -inline [lmap iterm [dict get $sinks $region] {[[$iterm getInst] getMaster] getName}] ICG*]]
                lappend taps $tap
                puts "Clock trunk: tap $column,$row drives $count sinks, $gate_count of them clock gates"
            }
        }
    }
    return $taps
}
