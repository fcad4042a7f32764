# Gordes-ULC scan flip-flops

source flow/scripts/load.tcl
load_stage pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Tie every scan input low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_replace: scan_en drives nothing"
}

# Rebuild every DFFHQN as the SDFH of the same drive and Vt, with its name and connections. OpenROAD's
# scan_replace crashes on this platform, and swapMaster needs equal pins.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
}
puts "Scan replacement: $swapped flip-flops swapped"

# Only the reset synchronizers may stay plain, as DFFASRHQN with its asynchronous reset
foreach entry $kept {
    puts "Scan replacement: kept $entry"
    lassign $entry name master_name
    if {![string match DFFASRHQNx1_* $master_name]} {
        error "scan_replace: $name ($master_name) has no scan twin"
    }
}

connect_supplies
save_stage scan
