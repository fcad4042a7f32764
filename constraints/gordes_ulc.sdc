# Gordes-ULC flow constraints

# Leave scan_en free, so that the flow times and repairs shift paths behind the clock gates too
set sdc_mode flow
source [file join [file dirname [info script]] common.sdc]
