# Gordes-ULC timing model against the block's own timing

source flow/scripts/views_session.tcl
set corner $::env(VIEWS_CORNER)
set model $views/gordes_ulc_$corner.lib

# Ports compared, with their clocks, and the load of the output arcs in fF
set inputs {{s_sample_tdata[0]} core_clk s_desc_tvalid core_clk {hwdata[0]} hclk}
set outputs {{m_layer_tdata[0]} core_clk s_sample_tready core_clk {hrdata[0]} hclk}
set load 4

# Read the block as the model saw it: this corner alone, its SPEF and the view constraints
set lib_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
define_corners $corner
foreach lib $flow_setting($lib_files) {
    read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $views/gordes_ulc_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/views.sdc

# Start every compared input at the clock pin's ideal edge and end every output there, as the model does
set_clock_uncertainty 0 [all_clocks]
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
}

# Read a pin's group from the model, braces matched
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "views_compare: $pin is not in the model"
    }
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $start $index]
                }
            }
        }
    }
    error "views_compare: the group of $pin does not end"
}

# Return the rise and fall values of one arc of a pin, looked up at the load where tabled
proc model_arc {text pin type related} {
    global load
    foreach group [lrange [split [string map {"timing() \{" \x01} [pin_group $text $pin]] \x01] 1 end] {
        if {![regexp "timing_type : $type;" $group]} continue
        if {$related ne "" && ![regexp "related_pin : \"$related\";" $group]} continue
        set found {}
        foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
            if {![regexp "$table\\((\\w+)\\) \\{(\[^\}\]*)\\}" $group -> template body]} continue
            regexp {values\("([^"]*)"\)} $body -> values
            set values [split [string map {" " ""} $values] ,]
            if {$template eq "scalar"} {
                lappend found [lindex $values 0]
                continue
            }
            regexp {index_1\("([^"]*)"\)} $body -> index
            set index [split [string map {" " ""} $index] ,]
            set last [expr {[llength $index] - 2}]
            for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
            lassign [lrange $index $i [expr {$i + 1}]] x0 x1
            lassign [lrange $values $i [expr {$i + 1}]] y0 y1
            lappend found [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
        }
        if {[llength $found] > 0} {
            return $found
        }
    }
    error "views_compare: $pin has no $type arc to $related in the model"
}

# Return the earliest and latest arrival of a clock at its registers and macros
proc insertion {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]
    set found [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $report]
    if {[llength $found] == 0} {
        error "views_compare: no latency reported for $clock"
    }
    set early {}
    set late {}
    foreach {line min max} $found {
        lappend early $min
        lappend late $max
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Return the slack of the worst path that the arguments select
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {[llength $paths] == 0} {
        error "views_compare: no path $args"
    }
    return [get_property [lindex $paths 0] slack]
}

# Measure each compared arc on the block: setup and hold from the inputs, clock to output, insertion
proc measure {} {
    global inputs outputs
    set figures {}
    foreach {port clock} $inputs {
        set period [get_property [get_clocks $clock] period]
        lappend figures [expr {$period - [worst_slack -from [get_ports $port] -path_delay max]}]
        lappend figures [expr {-[worst_slack -from [get_ports $port] -path_delay min]}]
    }
    foreach {port clock} $outputs {
        set period [get_property [get_clocks $clock] period]
        lappend figures [expr {$period - [worst_slack -to [get_ports $port] -path_delay max]}]
        lappend figures [worst_slack -to [get_ports $port] -path_delay min]
    }
    foreach clock {core_clk hclk} {
        lappend figures {*}[insertion $clock]
    }
    return $figures
}

# Measure with the block's derates, then without, as the model is written
set derated [measure]
unset_timing_derate
set plain [measure]

# Read the same arcs from the model
set file [open $model r]
set text [read $file]
close $file
set rows {}
foreach {port clock} $inputs {
    lappend rows [list $port "setup to $clock" [tcl::mathfunc::max {*}[model_arc $text $port setup_rising $clock]]]
    lappend rows [list $port "hold to $clock" [tcl::mathfunc::max {*}[model_arc $text $port hold_rising $clock]]]
}
foreach {port clock} $outputs {
    set arc [model_arc $text $port rising_edge $clock]
    lappend rows [list $port "$clock to output, late" [tcl::mathfunc::max {*}$arc]]
    lappend rows [list $port "$clock to output, early" [tcl::mathfunc::min {*}$arc]]
}
foreach clock {core_clk hclk} {
    lappend rows [list $clock "insertion, early" [tcl::mathfunc::min {*}[model_arc $text $clock min_clock_tree_path ""]]]
    lappend rows [list $clock "insertion, late" [tcl::mathfunc::max {*}[model_arc $text $clock max_clock_tree_path ""]]]
}

# Print the table in ps, the outputs at the load above
puts [format "%-6s %-20s %-26s %9s %9s %7s %9s" corner port arc model block diff derated]
set worst 0
foreach row $rows block $plain with_derate $derated {
    lassign $row port arc value
    set difference [expr {$value - $block}]
    set worst [expr {max($worst, abs($difference))}]
    puts [format "%-6s %-20s %-26s %9.1f %9.1f %7.1f %9.1f" $corner $port $arc $value $block $difference $with_derate]
}
puts [format "views_compare: %s, %d arcs, largest difference %.1f ps" $corner [llength $rows] $worst]

# Find the output whose earliest arrival lies furthest before the model's, which serves early and late
set arcs {}
foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    if {[string first "pin(\"$name\")" $text] < 0} continue
    if {![regexp {related_pin : "(\w+)";} [pin_group $text $name] -> clock]} continue
    set_output_delay 0 -clock $clock $port
    set_load $load $port
    lappend arcs $name [model_arc $text $name rising_edge $clock]
}
set earliest {}
foreach {name arc} $arcs {
    set gap [expr {[tcl::mathfunc::min {*}$arc] - [worst_slack -to [get_ports $name] -path_delay min]}]
    if {$earliest eq "" || $gap > [lindex $earliest 1]} {
        set earliest [list $name $gap]
    }
}
puts [format "views_compare: %s, %d outputs, earliest arrival %.1f ps before the model, at %s" $corner \
    [expr {[llength $arcs] / 2}] [lindex $earliest 1] [lindex $earliest 0]]
