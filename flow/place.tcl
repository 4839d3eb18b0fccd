# Placement

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/4_pdn.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use_cells
set slvt_cells [get_lib_cells *_ASAP7_75t_$slvt_tag]
set_dont_use $slvt_cells

# Keep the scan tie as it is
set_dont_touch [get_nets scan_tie_lo_net]

# Give every tied input its own tie cell
foreach cell [list $tie_hi_cell/H $tie_lo_cell/L] {
    repair_tie_fanout -separation 0.5 $cell
}

# Take out the synthesis buffers, because the placer's own repair sizes the
# nets from their placed lengths
remove_buffers

# Buffer every port at its pin but the clocks, which the tree stage buffers,
# and the scan ports, which the chains connect later
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports [lsearch -all -inline -not -regexp [signal_ports] {^scan_(in|out)\[}]
set port_buffers [buffer_port_pins $ports $port_input_buffer $port_output_buffer]
puts "Pins: [llength $port_buffers] of [llength $ports] signal ports buffered"

# Place globally, timing driven
global_placement -timing_driven -density $place_density \
    -timing_driven_net_reweight_overflow $place_timing_overflow \
    -keep_resize_below_overflow $place_keep_resize_overflow

# Put the camera's first stage by the west pins and its second by the east
# pins, each flop level with its own pin, so that only the stage-to-stage path
# crosses the die. The placer's regions fail here (GPL-0305), so the flops are
# moved after global placement and legalized with the rest.
set core [$block getCoreArea]
foreach {pattern port west} {u_cam.stage1_data* cam_in_data 1 cam_out_data* cam_out_data 0} {
    set count 0
    set followers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        if {![regexp {data\\?\[(\d+)\\?\]} $name -> bit]} { stage_error "camera flop $name has no bit index" }
        set pin [[$block findBTerm "$port\[$bit\]"] getBBox]
        set offset [expr {round((1.0 + ($bit % $camera_columns) * $camera_column_pitch) * $dbu)}]
        set x [expr {$west ? [$core xMin] + $offset : [$core xMax] - $offset - [[$inst getMaster] getWidth]}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $inst setLocation $x $y
        incr count
        # Take along the inverters and buffers on the flop's output, which the
        # placer put by the flop's old place: left there, the path from the
        # second stage to its pin crossed the die twice and missed output setup
        # by 40 ps, and the flops' QN nets broke the slew limit (run layout-3).
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
                $cell setLocation [expr {$west ? $x + [[$inst getMaster] getWidth] : $x - [[$cell getMaster] getWidth]}] $y
                incr followers
            }
        }
    }
    if {$count != 288} { stage_error "$count camera flops match $pattern, 288 expected" }
    puts "Pins: $count flops of $pattern moved to the $port pins, $followers output cells with them"
}

# Put each port buffer that stands beyond its reach back at its pin. The
# placer draws a buffer to its logic, and the camera move above then takes
# that logic away: in layout-5, the buffers of cam_out_data[170..199] and
# cam_out_valid stood 60 to 94 um west of their pins and cam_in_valid's 87 um,
# so that wire lay between the buffer and the pin, where the hand-off models,
# indexed by the port's load, carry it short by up to 17.5 ps. At the pin,
# the wire lies on the register's side of the buffer, inside the models'
# arcs. Moving every buffer, the near ones too, stacked the 289 camera input
# buffers on the west pin column: global routing then left 29 GCells beside
# it over capacity, and hold repair, which reroutes after each buffer, took
# over 40 minutes where it had taken 4 (the first trial of this change).
# Legalization below moves each by the few microns that its neighbours need.
proc return_port_buffers {ports} {
    global port_buffer_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set moved {}
    set found 0
    set farthest 0.0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set buffer [$block findInst port_buffer_[regsub -all {[][]} $port _]]
        if {$buffer eq "NULL"} continue
        incr found
        set pin [$bterm getBBox]
        set box [$buffer getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) \
            + abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax]))) / 2.0 / $dbu}]
        if {$distance <= $port_buffer_reach} continue
        if {$distance > $farthest} { set farthest $distance }
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin xMin] + [$pin xMax] - $width) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $height, ([$pin yMin] + [$pin yMax] - $height) / 2))}]
        $buffer setLocation $x $y
        lappend moved $port
    }
    return [list $moved $farthest $found]
}
lassign [return_port_buffers $ports] moved farthest found
if {$found != [llength $port_buffers]} { stage_error "$found port buffers found, [llength $port_buffers] placed before" }
puts [format "Pins: %d port buffers beyond %.0f um of their pins (farthest %.1f um) moved back to them: %s" \
    [llength $moved] $port_buffer_reach $farthest [join [lrange $moved 0 9] ", "]]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize with a free site beside each cell
set_placement_padding -global -right $place_padding_sites
detailed_placement

# Repair setup from the placed wires, then legalize the changes
if {$place_repair_setup} {
    estimate_parasitics -placement
    unset_dont_use $slvt_cells
    set_dont_use_cells
    repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_repair_passes
    detailed_placement
}

# Put back any port buffer that legalization pushed beyond its reach. With a
# free site beside every cell, it moved cam_out_data[230]'s buffer to 20.3 um
# of its pin, past the floorplan check's bound.
lassign [return_port_buffers $ports] moved farthest found
if {[llength $moved] > 0} { detailed_placement }
puts [format "Pins: %d port buffers beyond %.0f um of their pins after legalization (farthest %.1f um) moved back: %s" \
    [llength $moved] $port_buffer_reach $farthest [join [lrange $moved 0 9] ", "]]
optimize_mirroring
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
set timing_report $report_dir/5_place_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_worst_slack -max >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_long_paths $report_dir/5_place_long_paths.rpt
report_wns
report_tns

# Report area and thresholds
set counts {}
set cells 0
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict incr counts [lindex [split [$master getName] _] end]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set out [open $report_dir/5_place_area.rpt w]
puts $out [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.4f" \
    $cells $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $counts {
    puts $out [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $out
puts [format "Area: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" $cells $cell_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {[dict exists $counts $slvt_tag] ? 100.0 * [dict get $counts $slvt_tag] / $cells : 0}]]
if {[dict exists $counts $slvt_tag] && [dict get $counts $slvt_tag] > $max_slvt_share * $cells} {
    stage_error "SLVT holds [dict get $counts $slvt_tag] of $cells cells, above [expr {100 * $max_slvt_share}]%"
}

# Check and save. The grid was checked at the pdn stage, and cells reach it
# through the rows, which check_placement has just held them to.
connect_supplies
check_stage 5_place
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
