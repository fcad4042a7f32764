# Gordes-ULC timing view constraints

# Write the views in functional mode, without the boundary driving cell
set sdc_views 1
source [file join [file dirname [info script]] func.sdc]
