# Synthesis report and constraint check

source flow/settings.tcl
source flow/checks.tcl
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design

# Count cells by kind
set counts {total 0 logic 0 buffer 0 tie 0 flop 0 scan_flop 0 neg_flop 0 clock_gate 0 macro 0 slvt 0}
set area {cells 0.0 macros 0.0 scan 0.0}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr masters $name
    if {[$master isBlock]} {
        dict incr counts macro
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict incr counts total
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    switch -glob $name {
        BUF* - HB* { dict incr counts buffer }
        TIE* { dict incr counts tie }
        DFFHQN* { dict incr counts flop }
        DFFLQN* { dict incr counts neg_flop }
        SDF* { dict incr counts scan_flop }
        ICG* { dict incr counts clock_gate }
        default { dict incr counts logic }
    }
}
set flops [expr {[dict get $counts flop] + [dict get $counts neg_flop] + [dict get $counts scan_flop]}]
set logic_cells [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie]}]

# Scan area counts every DFFHQNx1 at the size of SDFHx1
set scan_lib [[ord::get_db] findMaster ${scan_flop_cell}_$primary_vt]
set plain_lib [[ord::get_db] findMaster $flop_cell]
set scan_delta [expr {([$scan_lib getWidth] - [$plain_lib getWidth]) * [$plain_lib getHeight] / 1e6}]
set scan_area [expr {[dict get $area cells] + [dict get $counts flop] * $scan_delta}]

set out [open $report_dir/1_synth_cells.rpt w]
puts $out [format "%-22s %10d" synth_cells [dict get $counts total]]
puts $out [format "%-22s %10d" logic_cells $logic_cells]
puts $out [format "%-22s %10d" buffers [dict get $counts buffer]]
puts $out [format "%-22s %10d" ties [dict get $counts tie]]
puts $out [format "%-22s %10d" flops $flops]
puts $out [format "%-22s %10d" clock_gates [dict get $counts clock_gate]]
puts $out [format "%-22s %10d" macros [dict get $counts macro]]
puts $out [format "%-22s %10.1f" cell_area_um2 [dict get $area cells]]
puts $out [format "%-22s %10.1f" scan_cell_area_um2 $scan_area]
puts $out [format "%-22s %10.1f" macro_area_um2 [dict get $area macros]]
puts $out [format "%-22s %10.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $out ""
foreach name [lsort [dict keys $masters]] { puts $out [format "%-32s %8d" $name [dict get $masters $name]] }
close $out
puts "Synthesis: $logic_cells logic cells, $flops flops, [dict get $counts clock_gate] clock gates, [format %.1f [dict get $area cells]] um2 of cells"

# Check the constraints against the netlist
read_constraints
check_constraints $report_dir/1_synth_unconstrained.rpt
report_long_paths $report_dir/1_synth_long_paths.rpt
report_wns
report_tns
