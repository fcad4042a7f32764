# Stage session setup

set flow_dir $::env(FLOW_DIR)
source $flow_dir/libraries.tcl
set_thread_count $::env(NUM_CORES)

# Read both corners, the macros' typical views in each. The clock tree stage reads the typical corner
# too, where sign-off judges the clock edges.
if {[info exists ::flow_typical]} {
    define_corners slow fast typ
} else {
    define_corners slow fast
}
foreach lib $flow_setting(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
    if {[info exists ::flow_typical]} {
        read_liberty -corner typ [string map {_SS_ _TT_} $lib]
    }
}
foreach lib $flow_setting(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Read the previous stage, or the netlist for the first one
proc load_stage {input} {
    global flow_dir flow_setting
    if {[file extension $input] eq ".v"} {
        read_lef $flow_setting(TECH_LEF)
        read_lef $flow_setting(SC_LEF)
        foreach lef $flow_setting(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_verilog $flow_dir/$input
        link_design gordes_ulc
    } else {
        read_db $flow_dir/$input
    }

    # Stop on a constraint that names nothing
    sta::redirect_string_begin
    set failed [catch {read_sdc constraints/gordes_ulc.sdc} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error $result
    }
    if {[regexp {not found|no valid objects} $messages]} {
        error "load_stage: a constraint matches nothing"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    puts "Loaded $input"
}

# Keep the resizer off cells that the platform bars, and off DFFHQx4, which has no scan twin
proc set_flow_dont_use {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7_75t_*}]
}

# Route signals on M2 to M7 and clocks on M4 to M7
proc set_flow_layers {} {
    global flow_setting
    set_routing_layers -signal $flow_setting(MIN_ROUTING_LAYER)-$flow_setting(MAX_ROUTING_LAYER) \
        -clock M4-$flow_setting(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $flow_setting(MIN_ROUTING_LAYER)-$flow_setting(MAX_ROUTING_LAYER) 0.25
}

# Connect the supply pins of every cell, old and new
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    puts "Saved $flow_dir/$name.odb"
}
