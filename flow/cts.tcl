# Clock tree

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/5_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use_cells

# Estimate clock wires on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5

# Build the tree from large buffers, LVT like the flops
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the SDC again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair setup, then hold, from the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_repair_passes
# Leave 10 ps of hold margin for the fast corner, which is not loaded here
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
set timing_report $report_dir/6_cts_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_wns
report_tns
report_worst_slack -min

# Connect the supplies of the new buffers
connect_supplies
check_stage cts
write_db $build_dir/6_cts.odb
