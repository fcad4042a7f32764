# Gordes-ULC finishing

source flow/scripts/load.tcl
load_stage eco.odb
set block [ord::get_db_block]

# Rename a net that shares an instance's name. Sign-off reads the layout flat and cannot tell the two
# apart. The clock stage names its new nets apart, so this finds only databases from older scripts.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "Finish: $renamed nets renamed apart from instances"

# Fill every row, each gap with fillers of its neighbours' flavour. Only plain fillers go in after
# routing, because the decap cells carry M1 shapes that can break spacing to the routed wires.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# Connect the supplies of every cell, fillers and the tree's buffers too
connect_supplies

# Write the database and the DEF, before anything extracts from them
save_stage final
write_def $flow_dir/final.def

# Write the netlist without physical cells for simulation and timing, and with them for the layout
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/final.v
write_verilog $flow_dir/final_physical.v

# Stream the GDS with KLayout. The technology file names its LEFs relative to the DEF's folder,
# or the streamed GDS loses its vias with no more than a warning.
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [concat $flow_setting(TECH_LEF) $flow_setting(SC_LEF) $flow_setting(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $flow_dir/klayout.lyt \
    --lef-files {*}$lefs \
    --reference-dir $flow_dir >@ stdout 2>@ stderr

# Merge the cells' GDS. The SRAM and register file macros have no GDS in the platform and stay
# empty cells, which the merge is told to accept.
set gds_files [glob $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=gordes_ulc \
    -rd in_def=$flow_dir/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$flow_dir/final.gds \
    -rd tech_file=$flow_dir/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Saved $flow_dir/final.gds"
