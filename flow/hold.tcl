# Hold repair

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries $timing_corners
read_db $build_dir/6_stitch.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_dont_use_cells

# Repair hold with one delay cell, HB3xp67 in RVT: 26 ps at FF, 1.8 times a
# BUFx2, so that a path needs fewer cells. The repair takes BUFx2 whenever a
# buffer is allowed, and with it about 2,000 hold buffers stood beside the
# west camera pins, where global routing then failed (layout-4's first
# attempts). The cells are barred before the parasitics are estimated, as in
# the trial that showed the repair taking the one cell left.
set hold_buffer HB3xp67_ASAP7_75t_R
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells $hold_buffer]
estimate_parasitics -placement
reread_constraints

# Repeat hold repair while it gains. One call stops after some thousand
# buffers with hold still short, and the next call carries on from there.
set previous [sta::worst_slack_cmd min]
for {set round 1} {$round <= $hold_repair_rounds} {incr round} {
    repair_timing -hold -hold_margin $cts_hold_margin -max_passes 1000
    set slack [sta::worst_slack_cmd min]
    puts [format "Hold: round %d, worst hold slack %.1f ps" $round [expr {$slack * 1e12}]]
    if {$slack >= $cts_hold_margin * 1e-12 || $slack <= $previous + 1e-12} break
    set previous $slack
}
unset_dont_use [get_lib_cells {BUF* HB*}]
set_dont_use_cells
detailed_placement
check_placement -verbose

# Report hold and setup at both corners
estimate_parasitics -placement
set timing_report $report_dir/6_hold_timing.rpt
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end >> $timing_report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing_report
report_worst_slack -max
report_worst_slack -min

# Check and save
connect_supplies
check_stage 6_hold
write_db $build_dir/6_hold.odb
