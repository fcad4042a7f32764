# Gordes-ULC congestion at placement

# Route globally on the placed database and count the overflowing gcells at the mouths of the macro
# channels, 10 um either side of the macros' south edge. Nothing is saved from this route.
sta::redirect_string_begin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set route_log [sta::redirect_string_end]
puts -nonewline $route_log
set overflow unknown
regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow

set summary [open $reports/place_summary.txt a]
set markers 0
set mouths {}
foreach channel $channel_boxes {
    lassign $channel label box
    lassign $box x0 y0 x1 y1
    lappend mouths [list $label [list $x0 [expr {$y0 - 10 * $dbu}] $x1 [expr {$y0 + 10 * $dbu}]] 0]
}

# Read the markers of the report, a bounding box per overflowing gcell
set text ""
if {[file exists $reports/place_congestion.rpt]} {
    set input [open $reports/place_congestion.rpt]
    set text [read $input]
    close $input
}
foreach {match x0 y0 x1 y1} [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    incr markers
    set marker [list [expr {$x0 * $dbu}] [expr {$y0 * $dbu}] [expr {$x1 * $dbu}] [expr {$y1 * $dbu}]]
    set index 0
    foreach mouth $mouths {
        if {[overlap [lindex $mouth 1] $marker] > 0} {
            lset mouths $index 2 [expr {[lindex $mouth 2] + 1}]
        }
        incr index
    }
}
set line "Global route: total overflow $overflow, $markers overflowing gcells reported"
puts $line
puts $summary $line
foreach mouth $mouths {
    lassign $mouth label box count
    set line [format "Global route: %d overflowing gcells at the mouth of the %s at x %.1f um" \
        $count $label [expr {[lindex $box 0] / double($dbu)}]]
    puts $line
    puts $summary $line
}
close $summary
