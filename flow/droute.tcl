# Detailed routing

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/7_groute.odb
set ::clock_tree_built 1
read_constraints

# Route in detail on the global guides
detailed_route -output_drc $report_dir/7_droute_drc.rpt -output_maze $report_dir/7_droute_maze.log \
    -droute_end_iter $droute_end_iteration -verbose 1

# Count the markers that the router leaves. They fail the routing check at
# sign-off, which still runs on the layout, so the stage goes on.
set markers 0
if {[file exists $report_dir/7_droute_drc.rpt]} {
    set report [open $report_dir/7_droute_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "Route: $markers router markers"

# Check and save
check_stage 7_droute
write_db $build_dir/7_route.odb
