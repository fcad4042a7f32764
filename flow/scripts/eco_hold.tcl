# Gordes-ULC: hold the routed wiring of unchanged nets while an ECO routes the changed ones
#
# The detailed router takes every regular net that it reads as its own, and reroutes it from its guides
# over the whole die (run 14: 28 minutes and 911 markers in the first iteration, at 23 GB). It leaves
# special nets alone and keeps clear of their shapes. So, before the ECO's detailed route, each unchanged
# net gets a copy of its wiring as special wiring (segments, vias and the router's patches), is marked
# special, and its own wire is detached from it and kept. The router then sees only the changed nets.
# Afterwards the special copies go, and each kept wire is attached to its net again, unchanged.

# Rectangles of the router's patches in a wire, as {layer x0 y0 x1 y1}. A patch is a RECT opcode whose
# four operands are offsets from the path's last point. The wire path iterator skips them, and the
# decoder's getRect has no Tcl binding, so the offsets are read from the raw operands.
proc eco_wire_patches {wire} {
    set opcode_mask 0x1f
    set rect_opcode 0x0e
    set raw {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & $opcode_mask) == $rect_opcode} {
            lappend raw $i
        }
    }
    if {![llength $raw]} {
        return {}
    }
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set point {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            if {![llength $point]} {
                error "eco_hold: a patch of net [[$wire getNet] getName] follows no point"
            }
            set i [lindex $raw $count]
            incr count
            lassign $point x y
            lappend patches [list [$decoder getLayer] \
                [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
                [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
        }
    }
    if {$count != [llength $raw]} {
        error "eco_hold: net [[$wire getNet] getName] has [llength $raw] patches and the decoder read $count"
    }
    return $patches
}

# Copy the wiring of every routed signal net outside the dict `changed` (names) to special wiring, mark
# the net special and detach its wire. Its route guides are kept aside too, because the router reads
# the guides of special nets and stops on them (DRT-0218). Returns the list of {net wire guides} to
# release.
proc eco_hold_routing {changed} {
    set block [ord::get_db_block]
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held {}
    set shapes 0
    set patches 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        foreach patch [eco_wire_patches $wire] {
            lassign $patch layer x0 y0 x1 y1
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            incr patches
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $net setSpecial
        $wire detach
        lappend held $net $wire $guides
    }
    puts [format "ECO: wiring of %d nets held as special wiring (%d shapes, %d patches)" \
        [expr {[llength $held] / 3}] $shapes $patches]
    return $held
}

# Undo eco_hold_routing: drop the special copies, attach each kept wire to its net again and restore
# its guides
proc eco_release_routing {held} {
    foreach {net wire guides} $held {
        if {[$net getWire] ne "NULL"} {
            error "eco_hold: the router wired held net [$net getName]"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
        foreach saved [lreverse $guides] {
            lassign $saved layer via_layer box congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }
    puts "ECO: wiring of [expr {[llength $held] / 3}] held nets released"
}

# Drop the access points that an earlier detailed route stored, with every pin's preferred one. The
# router, routing only the changed nets, finds access for their pins alone and crashed while writing
# those over the stored ones (odb::dbITerm::setAccessPoint).
proc eco_clear_access_points {} {
    set block [ord::get_db_block]
    foreach iterm [$block getITerms] {
        $iterm clearPrefAccessPoints
    }
    set count 0
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
        incr count
    }
    puts "ECO: $count stored access points dropped"
}

# Run the router's DRC check over a box {x0 y0 x1 y1} in database units, write the markers to a file
# and return their count. The count is read from the file, where each marker starts with a
# "violation type:" line; a missing file is an error.
proc eco_check_drc {box file} {
    file delete $file
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} {
        error "eco_hold: the DRC check wrote no $file"
    }
    set stream [open $file r]
    set count 0
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# Markers of a DRC report as a list of {type sources layer x0 y0 x1 y1}, coordinates in database units
proc eco_read_markers {file} {
    if {![file exists $file]} {
        error "eco_hold: $file is missing"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stream [open $file r]
    set lines [split [read $stream] "\n"]
    close $stream
    set markers {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {![regexp {^violation type:\s*(.*)$} [lindex $lines $i] -> type]} continue
        set sources [string trim [lindex $lines [expr {$i + 1}]]]
        if {![regexp {^srcs:} $sources]
                || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                    [lindex $lines [expr {$i + 2}]] -> x0 y0 x1 y1 layer]} {
            error "eco_hold: marker at line [expr {$i + 1}] of $file is not read"
        }
        lappend markers [list [string trim $type] $sources $layer \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    return $markers
}
