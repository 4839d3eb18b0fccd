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

# Each step's wall-clock time goes to the log, since this stage takes well
# over an hour and its log shows no other times
proc step_time {step} {
    puts "Route: [clock format [clock seconds] -format %H:%M:%S] $step"
}

# Buffer again any port whose buffer repair has taken out
set port_buffers [buffer_port_pins [signal_ports] $port_input_buffer $port_output_buffer]
puts "Pins: [llength $port_buffers] port buffers put back"

# Order each port's chain of buffers and hold cells by distance from its pin.
# Hold repair puts its delay cells on the pin net, at no place in particular
# among the port buffers, and the line above puts a new buffer at the pin in
# front of them. In the west camera band (6_hold.odb of commit 4a7a0e6), 123
# of the 288 input chains ran back and forth in x, so that 189 pins between
# y = 254 and 265 um crossed the GCell column at x = 4.85 um 249 times where
# ordered chains cross it 197 times; the first route of run layout-10 left
# GCells of that column over capacity, and every repair after it rerouted
# through the router's overflow loop. The chain's cells swap their places, so
# no cell is added to the band and no place is taken from another cell.
proc order_port_chains {ports} {
    set block [ord::get_db_block]
    set count 0
    set swapped 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set pin [$bterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        # Inputs: each net has one load, a buffer or hold cell, whose output is
        # the next net. Outputs: each net has one driver of those kinds, and no
        # load but the pin or the chain's cell before it.
        set chain {}
        set loads_allowed [expr {$input ? 1 : 0}]
        while {$net ne "NULL"} {
            set loads {}
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
                if {[$iterm isOutputSignal]} { lappend drivers $iterm }
            }
            if {$input} {
                if {[llength $loads] != 1} break
                set inst [[lindex $loads 0] getInst]
            } else {
                if {[llength $drivers] != 1 || [llength $loads] != $loads_allowed} break
                set inst [[lindex $drivers 0] getInst]
                set loads_allowed 1
            }
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} break
            lappend chain $inst
            set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
        }
        if {[llength $chain] < 2} continue
        set places {}
        foreach inst $chain {
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
            lappend places [list $distance {*}[$inst getLocation]]
        }
        set places [lsort -real -index 0 $places]
        incr count
        set changed 0
        foreach inst $chain place $places {
            lassign $place distance x y
            if {[list $x $y] ne [$inst getLocation]} {
                $inst setLocation $x $y
                set changed 1
            }
        }
        incr swapped $changed
    }
    return [list $count $swapped]
}
# Count the cells of the west camera band by master, so that the log shows
# what each repair adds beside the pins
proc report_camera_band {step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create]
    set total 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {$x > 14 * $dbu || $y < 250 * $dbu || $y > 275 * $dbu} continue
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master]} continue
        dict incr counts $master
        incr total
    }
    set parts {}
    foreach master [lsort [dict keys $counts]] { lappend parts "$master [dict get $counts $master]" }
    puts "Pins: $step: $total cells in the west camera band (x under 14 um, y 250 to 275 um): [join $parts {, }]"
}
proc order_chains {step} {
    lassign [order_port_chains [signal_ports]] chains reordered
    puts "Pins: $step: $reordered of $chains port chains reordered by distance from their pins"
    report_camera_band $step
}
order_chains "before routing"
detailed_placement

# Design repair here leaves this share of each Liberty slew and capacitance
# limit, in percent, for what extraction adds. Without it, run layout-7's
# repair left a BUFx24 driving 116 loads at 318.1 ps against 320 ps on the
# global-route estimate; extracted, its far loads read 360 ps at FF, an
# AOI21x1 drove 24.5 fF against 23.0 fF, and sign-off's electrical check
# failed on both. With margins of 20% and 10% (layout-8) the same two nets
# failed: the extracted AOI21x1 net, 105 um long, read 17% or more above its
# estimate, so the capacitance margin is 25%.
set route_slew_margin 20
set route_cap_margin 25

# Bound the fanout, because the repair splits a net only for a fanout or
# wire length bound. The BUFx24 above, from placement's long-wire repair,
# was already the largest buffer, so the slew margin left it driving its
# 116 loads; placement leaves about a hundred such buffers with 64 to 116.
set route_max_fanout 64

# Repair on placement parasitics first, because repair at global route
# reroutes each net it changes, and while any GCell stays over capacity every
# such reroute runs the route's iterations: in layout-10 the first route left
# 6 GCells over in the west camera band, and design repair after it, with the
# fanout bound, had not reached a tenth of the nets after 17 minutes. The
# repair after the route then mends only what the routes add.
step_time "design repair on placement parasitics"
estimate_parasitics -placement
set_max_fanout $route_max_fanout [current_design]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement

# Route globally, with part of each layer kept for the detailed router
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
step_time "pin access"
pin_access
# The band beside the west camera pins, where 289 pins in 17 um, their port
# buffers, hold cells and first-stage flops all route east, ended 50
# iterations with 45 GCells at x = 4 to 6 um over by 1 to 5 tracks (layout-4,
# attempt d). Give the router more iterations, and leave a small remainder to
# the detailed router, which has the tracks that global routing keeps back;
# sign-off's routing check fails on any marker that it leaves. Each call's log
# is read: a full route that ends congested writes its report, whose GCells
# are counted and bounded; an incremental one warns (GRT-0115) but writes
# none (layout-4), so its extent is not known here and the stage says so.
set congestion_bound 100
proc route_globally {report args} {
    global congestion_bound
    file delete -force $report
    utl::teeStringBegin
    set status [catch { global_route {*}$args -allow_congestion -congestion_report_file $report } message]
    set log [utl::teeStringEnd]
    if {$status} { stage_error "global routing: $message" }
    if {![regexp {finished with congestion} $log]} {
        puts "Route: no GCell over capacity after global routing"
        return
    }
    if {![file exists $report]} {
        puts "Route: global routing ended with congestion (GRT-0115) and wrote no report, so the GCells over capacity are not counted; sign-off's routing check judges the detailed router's markers"
        return
    }
    set in [open $report]
    set count [regexp -all {violation type} [read $in]]
    close $in
    if {$count == 0} { stage_error "global routing ended with congestion, and $report lists none" }
    if {$count > $congestion_bound} { stage_error "$count GCells over capacity after global routing (bound $congestion_bound), listed in $report" }
    puts "Route: $count GCells over capacity after global routing, left to the detailed router, listed in $report"
}
step_time "first global route"
route_globally $report_dir/7_groute_congestion.rpt -congestion_iterations 150
step_time "design repair"

# Every global_route call sets the iterations (50 unless given) and whether
# congestion may stay, and repair reroutes its changed nets with the last
# call's settings. With a few GCells over capacity, each of those reroutes ran
# its iterations, and hold repair here had not ended after 30 minutes
# (layout-4, attempt e). The incremental calls take 10.
set incremental_iterations 10
# The stage's last route, after the last repair, takes more: with 10
# iterations the route after hold repair ended congested (layout-5, first
# run). Repair reroutes with the last call's settings, so the earlier calls
# keep 10.
set final_route_iterations 30
# Repair reroutes each net it changes at once, with the last call's
# iterations, and while any GCell stays over capacity every such reroute runs
# them all. Each repair therefore runs inside an incremental route that sets
# 3, and the route that ends it takes the iterations above.
set repair_iterations 3

# Repair from the routed wires, then route the changed nets again
estimate_parasitics -global_routing
reread_constraints
set_max_fanout $route_max_fanout [current_design]
global_route -start_incremental -allow_congestion -congestion_iterations $repair_iterations
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
order_chains "after design repair"
detailed_placement
route_globally $report_dir/7_groute_congestion_design.rpt -end_incremental -congestion_iterations $incremental_iterations

step_time "setup repair"
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion -congestion_iterations $repair_iterations
repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_repair_passes
report_camera_band "after the first setup repair"
unset_dont_use [get_lib_cells $hold_cells]
# Mend only what routing moved. Each hold pass here reroutes its nets, which
# made a full repair take over 15 minutes without an end in sight.
set hold_repair_passes 10
step_time "hold repair"
repair_timing -hold -hold_margin $route_hold_margin -max_passes $hold_repair_passes
set_dont_use_cells
step_time "incremental route after timing repair"
order_chains "after timing repair"
detailed_placement
route_globally $report_dir/7_groute_congestion_timing.rpt -end_incremental -congestion_iterations $incremental_iterations

# Setup again on the rerouted nets. In a first run of this stage (layout-5,
# commit 20e013d) the route after hold repair ended congested in the
# north-west camera band, and its detours put 14.7 fF on the cam_in_data[226]
# pin net and 19.4 fF on its port buffer's net: the camera's first stage then
# missed setup by up to 155.7 ps at SS, where the setup repair before had
# ended at +0.04 ps. Only sizes and threshold flavours change here, so that
# no hold cell is taken out and no cell is added to the band.
step_time "setup repair after rerouting"
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental -allow_congestion -congestion_iterations $repair_iterations
repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning -repair_tns $place_repair_tns -max_passes $place_repair_passes
order_chains "after setup repair"
detailed_placement
route_globally $report_dir/7_groute_congestion_setup.rpt -end_incremental -congestion_iterations $final_route_iterations

# That setup repair resizes cells without regard to hold: on the first trial
# of the spread placement it resized 391 cells and took the worst hold from
# -2.6 to -35.9 ps, 47 endpoints under 0 (run route-trial-1). Hold is
# repaired once more where it fell under the margin; repair_timing -hold
# refuses a buffer that would break setup, and the changed nets are routed
# again with the final route's iterations.
estimate_parasitics -global_routing
sta::find_requireds
set hold_after_setup [sta::worst_slack_cmd min]
puts [format "Hold: worst hold slack %.1f ps after the last setup repair" [expr {$hold_after_setup * 1e12}]]
if {$hold_after_setup < $route_hold_margin * 1e-12} {
    step_time "hold repair after the last setup repair"
    unset_dont_use [get_lib_cells $hold_cells]
    global_route -start_incremental -allow_congestion -congestion_iterations $repair_iterations
    repair_timing -hold -hold_margin $route_hold_margin -max_passes $hold_repair_passes
    set_dont_use_cells
    order_chains "after the last hold repair"
    detailed_placement
    route_globally $report_dir/7_groute_congestion_hold.rpt -end_incremental -congestion_iterations $final_route_iterations
}
check_placement -verbose
step_time "report"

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

# Count the hold endpoints that the ECO stage inherits below each margin
set out [open $timing_report a]
foreach limit {0 5 10 15} {
    set count [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]]
    puts "Hold: $count endpoints under $limit ps"
    puts $out "hold endpoints under $limit ps: $count"
}
close $out

# Check and save
connect_supplies
check_stage 7_groute
write_db $build_dir/7_groute.odb
