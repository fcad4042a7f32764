# Clock arrival at a pin

# Latest arrival of the clock's rising edge at a pin in one scene (slow or fast), in ps; empty where
# that edge does not reach the pin. Timing is updated first, because a path iterator does not.
proc clock_arrival {pin scene clock} {
    sta::worst_slack_cmd max
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]} continue
        if {$path_scene ne $scene || $path_clock ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# Arrivals of a clock at the clock pins of its flip-flops, macros left out, as a dict of pin name and ps
proc register_arrivals {scene clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set time [clock_arrival $pin $scene $clock]
        if {$time ne ""} {
            dict set arrivals [get_full_name $pin] $time
        }
    }
    return $arrivals
}

# Clock pins of the flip-flops that a data input reaches or that drive an output, the ports' registers
proc port_register_clock_pins {} {
    set data_inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_name $port] ni {core_clk hclk core_rst_n hresetn scan_en}} {
            lappend data_inputs $port
        }
    }
    set found {}
    foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {![string match *DF* [get_property $cell ref_name]]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output"] -flat -startpoints_only] {
        if {[get_property $pin is_clock] && [string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set found [get_full_name $pin] $pin
        }
    }
    return [dict values $found]
}

# Registers whose clock pin no rising clock edge reaches at SS. Counted from arrivals, because
# all_registers -clock follows the clock network through a clock gate that case analysis holds shut.
proc unclocked_registers {} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set reached 0
        foreach clock $clocks {
            if {[clock_arrival $pin slow $clock] ne ""} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend unclocked [get_full_name $pin]
        }
    }
    return $unclocked
}
