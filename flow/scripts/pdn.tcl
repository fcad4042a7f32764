# Gordes-ULC power grid

source flow/scripts/load.tcl
load_stage floorplan.odb

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 78 nm apart, because the default array puts them 34 nm apart and breaks V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grid: the core's M5 straps cross every macro and take its M4 supply rails
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
