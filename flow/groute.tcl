# Global routing

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries $timing_corners
read_db $build_dir/6_hold.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use_cells

# Buffer again any port whose buffer repair has taken out
set port_buffers [buffer_port_pins [signal_ports] $port_input_buffer $port_output_buffer]
puts "Pins: [llength $port_buffers] port buffers put back"
if {[llength $port_buffers] > 0} { detailed_placement }

# Route globally, with part of each layer kept for the detailed router
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The band beside the west camera pins, where 289 pins in 17 um, their port
# buffers, hold cells and first-stage flops all route east, ended 50
# iterations with 45 GCells at x = 4 to 6 um over by 1 to 5 tracks (layout-4,
# attempt d). Give the router more iterations, and leave a small remainder to
# the detailed router, which has the tracks that global routing keeps back;
# fail above a bound.
set congestion_bound 100
proc check_congestion {report} {
    global congestion_bound
    # The router writes the report only when some GCell is over capacity (no
    # report in run layout-3, which routed clean), and each call's report is
    # deleted before it runs, so a missing report means none.
    if {![file exists $report]} {
        puts "Route: no GCell over capacity after global routing"
        return
    }
    set in [open $report]
    set count [regexp -all {violation type} [read $in]]
    close $in
    if {$count > $congestion_bound} { stage_error "$count GCells over capacity after global routing (bound $congestion_bound), listed in $report" }
    puts "Route: $count GCells over capacity after global routing, left to the detailed router, listed in $report"
}
file delete -force $report_dir/7_groute_congestion.rpt
global_route -congestion_iterations 150 -allow_congestion -congestion_report_file $report_dir/7_groute_congestion.rpt
check_congestion $report_dir/7_groute_congestion.rpt

# Repair from the routed wires, then route the changed nets again
estimate_parasitics -global_routing
reread_constraints
repair_design
global_route -start_incremental
detailed_placement
file delete -force $report_dir/7_groute_congestion_design.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_groute_congestion_design.rpt
check_congestion $report_dir/7_groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_repair_passes
unset_dont_use [get_lib_cells $hold_cells]
# Mend only what routing moved. Each hold pass here reroutes its nets, which
# made a full repair take over 15 minutes without an end in sight.
set hold_repair_passes 10
repair_timing -hold -hold_margin $route_hold_margin -max_passes $hold_repair_passes
set_dont_use_cells
global_route -start_incremental
detailed_placement
file delete -force $report_dir/7_groute_congestion_timing.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_groute_congestion_timing.rpt
check_congestion $report_dir/7_groute_congestion_timing.rpt
check_placement -verbose

# Report timing at both corners
estimate_parasitics -global_routing
set timing_report $report_dir/7_groute_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_long_paths $report_dir/7_groute_long_paths.rpt
report_wns
report_tns
report_worst_slack -min

# Check and save
connect_supplies
check_stage 7_groute
write_db $build_dir/7_groute.odb
