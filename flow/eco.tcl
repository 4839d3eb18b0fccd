# Timing ECO on the routed database

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries $timing_corners
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use_cells

set block [ord::get_db_block]

# Extract the routed wires and read them at both corners
proc extract_routed {spef} {
    global platform_dir timing_corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach {corner tag} $timing_corners {
        read_spef -corner $corner $spef
    }
}
extract_routed $build_dir/7_eco_before.spef

# Record every cell's master and place, to find what the repair changes
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set before [cell_states]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair slew and capacitance, then setup and hold, on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes $place_repair_passes
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_passes 1000
set_dont_use_cells
set port_buffers [buffer_port_pins [signal_ports] $port_input_buffer $port_output_buffer]
puts "ECO: [llength $port_buffers] port buffers put back"

# Legalize the new and resized cells only, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Take the wires off every net on a changed cell, and route them again
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed_cells cells changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# Route only when the repair changed something, since the router's pin access
# alone took 11 minutes on four threads at this size
if {$changed_cells > 0} {
    detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
    set markers 0
    if {[file exists $report_dir/7_eco_drc.rpt]} {
        set report [open $report_dir/7_eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "ECO: $markers router markers"
    extract_routed $build_dir/7_eco_after.spef
}

# Report from the wires as routed now
set timing_report $report_dir/7_eco_timing.rpt
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "ECO: after, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
file delete $build_dir/7_eco_before.spef $build_dir/7_eco_after.spef

# Check and save
connect_supplies
check_stage 7_eco
write_db $build_dir/7_eco.odb
