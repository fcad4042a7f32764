# Gordes-ULC timing views of one corner

source flow/scripts/views_session.tcl
set corner $::env(VIEWS_CORNER)
set written_by "flow/scripts/views_timing.tcl from $flow_dir/final.odb"

# Read this corner's libraries alone. With both corners in one session, the fast model gets the slow
# corner's clock-to-output.
set lib_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
define_corners $corner
foreach lib $flow_setting($lib_files) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# Extract with the platform's rules, which have one set for every corner. An earlier SPEF goes first,
# because write_spef leaves it in place when extraction finds no wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $views/gordes_ulc_$corner.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "views: extraction found no wires in $flow_dir/final.odb"
}
add_header $spef "// Written by $written_by, corner $corner"
read_spef $spef

# Read the view constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/views.sdc

# Write the model, with the tree's insertion delay in its arcs
set model $views/gordes_ulc_$corner.lib
write_timing_model -library_name gordes_ulc_$corner -cell_name gordes_ulc $model

# Declare the supplies as pg_pin groups at the corner's voltage. The model writes them as plain inputs,
# which the top would then see as unconnected signals.
set file [open $model r]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views: $model has no nom_voltage"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {net type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {![regsub "pin\\(\"$net\"\\) \\{\[^{}\]*\\}" $text $group text]} {
        error "views: $model has no pin $net"
    }
}
set file [open $model w]
puts $file "/* Written by $written_by, corner $corner */"
puts -nonewline $file $text
close $file
puts "Saved $model"

# Write the constraints as read, for integration, from the slow corner
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/gordes_ulc.sdc
    add_header $views/gordes_ulc.sdc "# Written by $written_by from constraints/views.sdc, in ps and fF"
}
