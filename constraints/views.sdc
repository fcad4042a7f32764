# Gordes-ULC timing view constraints

# Write the views in functional mode, without the boundary driving cell
set sdc_views 1
source [file join [file dirname [info script]] func.sdc]

# Drop the boundary load, because write_timing_model adds it to every load of the output tables
set_load 0 [all_outputs]

# Free scan_en again, so that the models carry its arcs for the top's scan timing. With scan_en free,
# every other arc of the models stays as it is with scan_en held at 0.
unset_case_analysis [get_ports scan_en]
