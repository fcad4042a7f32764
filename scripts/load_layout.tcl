# Check session on a built database

# Sourced by the checks in scripts/. CHECK_DB names the database (default FLOW_DIR/final.odb, with
# FLOW_DIR defaulting to build/flow), CHECK_SPEF its parasitics (default the database's .spef beside it,
# or placement estimates where there is none) and CHECK_SDC the constraints (default the check's own).
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) build/flow
}
if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 4
}
set failures 0

proc item {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc finish_checks {} {
    global failures
    if {$failures} {
        puts "FAIL  $failures items"
        exit 1
    }
    puts "PASS  all items"
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require_file {path} {
    if {![file exists $path]} {
        puts "FAIL  input: $path is missing"
        exit 1
    }
}

# Read both corners, the database, its parasitics and the constraints against the built tree
proc load_layout {default_db default_sdc} {
    global check_db check_sdc
    set check_db [setting CHECK_DB $::env(FLOW_DIR)/$default_db]
    set check_sdc [setting CHECK_SDC $default_sdc]
    set check_spef [setting CHECK_SPEF "[file rootname $check_db].spef"]
    require_file $::env(FLOW_DIR)/libraries.tcl
    require_file $check_db
    require_file $check_sdc
    uplevel #0 source flow/scripts/load.tcl
    read_db $check_db
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[file exists $check_spef]} {
        foreach scene {slow fast} {
            read_spef -corner $scene $check_spef
        }
        puts "Checking $check_db with $check_spef and $check_sdc"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "Checking $check_db with placement estimates and $check_sdc"
    }
    set ::clock_tree_built 1
    read_sdc $check_sdc
    uplevel #0 source flow/scripts/clock_arrival.tcl
}
