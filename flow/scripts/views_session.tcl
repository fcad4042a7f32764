# Views session setup

set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
source $flow_dir/libraries.tcl
set_thread_count $::env(NUM_CORES)
file mkdir $views

# Put a comment line naming the generator at the top of a written file
proc add_header {path line} {
    set partial $path.partial
    set output [open $partial w]
    puts $output $line
    set input [open $path r]
    fconfigure $input -translation binary
    fconfigure $output -translation binary
    fcopy $input $output
    close $input
    close $output
    file rename -force $partial $path
    puts "Saved $path"
}
