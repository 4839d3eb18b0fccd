# Clock tree

source flow/settings.tcl
source flow/checks.tcl
source flow/clock_balance.tcl
set_thread_count $thread_count
read_libraries $timing_corners
read_db $build_dir/5_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, which has a third of the platform's clock resistance
set_wire_rc -clock -layer M5

# Buffer each clock port at its pin. The port's driver is weak, and with the
# tree's wire on it the port net's slew and its early and late delays differ
# by about 100 ps, which hold between the tree's branches then pays for.
set db [ord::get_db]
set clock_port_buffer BUFx12f_ASAP7_75t_L
set clock_balance_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_segment 70.0
set clock_balance_step 18.0
set clock_balance_tolerance 10.0
foreach port {clk ring_clk tck} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] ${port}_port_buffer]
    set out [odb::dbNet_create $block ${port}_port]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 5000, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Move each clock gate to the middle of its flops, so that its branch of the
# tree starts where its flops are
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved_gates
}
puts "Clock: $moved_gates clock gates moved to their flops"
detailed_placement

# Take the macros' clock pins off the net, because the tree builder would give
# them a tree of their own, clocked well ahead of the registers
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { stage_error "macro [$inst getName] has no clock" }
    lappend macro_clocks [list $inst [$net getName]]
    $pin disconnect
}

# Build the tree from large buffers, LVT like the flops
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Hang each macro's clock pin on the nearest net of its old net's tree that clocks flops
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}
foreach entry $macro_clocks {
    lassign $entry inst net_name
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { stage_error "no leaf of $net_name for macro [$inst getName]" }

    # Drive the macro's clock pin through buffers of its own, the first beside
    # the leaf's driver and fed from the same net, each wire at most 70 um. Hung on the leaf itself, two macros 140 um from its
    # driver gave that leaf 129 ps of clock slew at its flops (run layout-3).
    set leaf_driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    set feed [[$leaf_driver findITerm A] getNet]
    if {$feed eq "NULL"} { stage_error "leaf driver [$leaf_driver getName] has no input net" }
    lassign [$leaf_driver getLocation] sx sy
    set bbox [$inst getBBox]
    set ex [expr {$x < ([$bbox xMin] + [$bbox xMax]) / 2 ? [$bbox xMin] - round(3.0 * $dbu) : [$bbox xMax] + round(2.0 * $dbu)}]
    set ey $y
    set count [expr {max(1, int(ceil((abs($ex - $sx) + abs($ey - $sy)) / ($macro_clock_segment * $dbu))))}]
    set label [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set net $feed
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_${label}_$index]
        $buffer setLocation [expr {round($sx + ($ex - $sx) * $fraction)}] [expr {round($sy + ($ey - $sy) * $fraction)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_macro_${label}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    puts [format "Clock: %s fed from %s through %d buffers, %.1f um from the leaf driver" [$inst getName] [$feed getName] $count [expr {$best_distance / double($dbu)}]]
}

# Bring the early gated and free-running groups of clk flops to the late ones
balance_clock_groups clk $clock_balance_buffer $clock_balance_step $clock_balance_tolerance

# Delay the ring_clk tree to the clk tree's mean latency, since the tester
# drives both clocks from one source in scan shift
balance_clock_roots clk ring_clk $clock_balance_buffer $clock_balance_step $clock_balance_tolerance
detailed_placement

# Read the SDC again, so that port budgets count from the built tree's mean
# arrival on the placed wires
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints

# Repair setup from the placed wires. Hold waits for the chains.
repair_design
repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_repair_passes
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
set timing_report $report_dir/6_cts_timing.rpt
report_wns > $timing_report
report_tns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_clock_skew >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $timing_report
report_long_paths $report_dir/6_cts_long_paths.rpt
report_wns
report_tns
report_worst_slack -min

# Connect the supplies of the new buffers
connect_supplies
check_stage 6_cts
write_db $build_dir/6_cts.odb
