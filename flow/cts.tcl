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
set macro_clock_near 10.0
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

# Repeat each port buffer's wire to a far tree root. The tree builder puts the
# root of the clock gates' tree at their centre, and in run layout-6 clk's
# port buffer drove it over 252 um, with about 185 ps of slew at TT on that
# wire. Each repeater stands on the straight line from the port buffer to the
# root, and legalization below moves any that lands on a macro.
set clock_root_segment 60.0
foreach port {clk ring_clk tck} {
    set driver [$block findInst ${port}_port_buffer]
    set net [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] sx sy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set root [$iterm getInst]
        lassign [$root getLocation] ex ey
        set span [expr {(abs($ex - $sx) + abs($ey - $sy)) / double($dbu)}]
        set count [expr {int(ceil($span / $clock_root_segment)) - 1}]
        if {$count < 1} continue
        set label [regsub -all {[^A-Za-z0-9_]} [$root getName] _]
        $iterm disconnect
        set feed $net
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {double($index) / ($count + 1)}]
            set buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clkbuf_repeat_${label}_$index]
            $buffer setLocation [expr {round($sx + ($ex - $sx) * $fraction)}] [expr {round($sy + ($ey - $sy) * $fraction)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            set feed [odb::dbNet_create $block clknet_repeat_${label}_$index]
            $feed setSigType CLOCK
            [$buffer findITerm Y] connect $feed
        }
        $iterm connect $feed
        puts [format "Clock: %s's root %s, %.1f um from its port buffer, behind %d repeaters" $port [$root getName] $span $count]
    }
}

# Bring each tree buffer back to the pins it drives. The tree builder moves a
# branch point that falls on a macro out of it, and in run layout-4 that left
# the leaf buffers of u_acc.moment[7]'s gated trees 40 to 60 um east of their
# flops (behind u_ts_bank[2]) and clkbuf_7_127__f_clk_port_regs 96 um from
# its leaves, so that their wires, not their drivers, set 65 to 76 ps of clock
# slew at TT after routing. A buffer whose loads' centroid lies more than
# clock_relocate_distance from it moves onto the load nearest that centroid,
# a placed cell outside the macros; leaves go first, so that each parent is
# judged from its children's new places. Only buffers that drive flops, gates
# or dummy loads move: moving the upper levels too (a trial of this stage)
# raised the mean clk latency by 55 ps and the balance buffers from 171 to
# 481, and moving leaves alone by 20 ps and to 162. A moved buffer's own input
# wire grows by at most the distance moved, and carries one pin where the
# leaf's wire carried all of them.
set clock_relocate_distance 12.0
proc clock_buffer_depth {inst} {
    set depth 0
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkbuf_* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
            set depth [expr {max($depth, 1 + [clock_buffer_depth $load])}]
        }
    }
    return $depth
}
set tree_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend tree_buffers [list [clock_buffer_depth $inst] $inst]
}
set relocated 0
set relocated_distance 0.0
foreach entry [lsort -integer -index 0 $tree_buffers] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} continue
    set direct 0
    foreach iterm $loads {
        if {![string match clkbuf_* [[$iterm getInst] getName]]} { set direct 1 }
    }
    if {!$direct} continue
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lassign [$inst getLocation] bx by
    set offset [expr {(abs($bx - $cx) + abs($by - $cy)) / double($dbu)}]
    if {$offset <= $clock_relocate_distance} continue
    set target ""
    set target_distance 1e30
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} continue
        lassign [$load getLocation] lx ly
        set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$distance < $target_distance} {
            set target [list $lx $ly]
            set target_distance $distance
        }
    }
    if {$target eq ""} continue
    lassign $target lx ly
    set relocated_distance [expr {$relocated_distance + (abs($bx - $lx) + abs($by - $ly)) / double($dbu)}]
    $inst setLocation $lx $ly
    # The tree builder's dummy loads stand where the buffer stood; they go with it
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[string match clkload* [$load getName]]} { $load setLocation $lx $ly }
    }
    incr relocated
}
puts [format "Clock: %d of %d tree buffers with loads of their own moved to those loads, %.0f um in all" $relocated [llength $tree_buffers] $relocated_distance]

# Repeat each tree wire that spans more than clock_long_branch. The tree
# builder hung clkbuf_leaf_73_clk_port, the leaf buffer of four flops in the
# south-east corner at (277.7, 28.9), on clkbuf_3_4_0_clk_port at (139.4,
# 222.5): 332 um of wire, 59.5 fF, whose far end read 411 ps of slew at SS on
# the global-route estimate against the 320 ps limit (run layout-11, attempts
# b and c). The next longest tree wire spans 133 um, and BUFx12f drives those
# within the limit, so only wires beyond 150 um get repeaters, one every
# clock_root_segment on the straight line, as at the roots above.
set clock_long_branch 150.0
set long_branches 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL"} continue
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] sx sy
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} continue
        lassign [$load getLocation] ex ey
        set span [expr {(abs($ex - $sx) + abs($ey - $sy)) / double($dbu)}]
        if {$span <= $clock_long_branch} continue
        set count [expr {int(ceil($span / $clock_root_segment)) - 1}]
        set label [regsub -all {[^A-Za-z0-9_]} [$load getName] _]
        $iterm disconnect
        set feed $net
        for {set index 1} {$index <= $count} {incr index} {
            set fraction [expr {double($index) / ($count + 1)}]
            set buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] clkbuf_branch_${label}_$index]
            $buffer setLocation [expr {round($sx + ($ex - $sx) * $fraction)}] [expr {round($sy + ($ey - $sy) * $fraction)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            set feed [odb::dbNet_create $block clknet_branch_${label}_$index]
            $feed setSigType CLOCK
            [$buffer findITerm Y] connect $feed
        }
        $iterm connect $feed
        incr long_branches
        puts [format "Clock: %s to %s, %.1f um, behind %d repeaters" [$inst getName] [$load getName] $span $count]
    }
}
puts "Clock: $long_branches tree wires over $clock_long_branch um repeated"

# A flop far from the rest of its leaf (u_acc.stage_last[4], 100 um from its
# six neighbours in a trial of this stage) gets a buffer of its own beside it,
# fed from the leaf buffer's input net, so that it keeps the leaf's depth and
# the leaf's wire stays short.
set clock_outlier_distance 35.0
set outliers 0
foreach entry $tree_buffers {
    set inst [lindex $entry 1]
    set net [[$inst findITerm Y] getNet]
    set feed [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $feed eq "NULL"} continue
    lassign [$inst getLocation] bx by
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![string match *DF* [[$load getMaster] getName]]} continue
        lassign [$load getLocation] lx ly
        if {(abs($lx - $bx) + abs($ly - $by)) / double($dbu) <= $clock_outlier_distance} continue
        set label [regsub -all {[^A-Za-z0-9_]} [$load getName] _]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_balance_buffer] clkbuf_outlier_$label]
        $buffer setLocation $lx $ly
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set out [odb::dbNet_create $block clknet_outlier_$label]
        $out setSigType CLOCK
        [$buffer findITerm Y] connect $out
        $iterm disconnect
        $iterm connect $out
        incr outliers
    }
}
puts "Clock: $outliers flops more than $clock_outlier_distance um from their leaf buffer on buffers of their own"
detailed_placement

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

# The instance that drives a net, or ""
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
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

    # Drive the macro's clock pin through buffers of its own, fed from the
    # leaf driver's input net, each wire at most 70 um. Hung on the leaf itself, two macros 140 um from its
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
    # The last buffer stands beside the macro's pin, whose load with 35 um of
    # wire from a buffer by the leaf driver gave 58 to 62 ps at TT (run
    # layout-4, u_ts_bank[0], [6] and [7]). The first stands by the leaf
    # driver, so the feed net gains no wire.
    set span [expr {(abs($ex - $sx) + abs($ey - $sy)) / double($dbu)}]
    set count [expr {$span <= $macro_clock_near ? 1 : 1 + int(ceil($span / $macro_clock_segment))}]
    # A chain of two or more starts one level up, by the leaf driver's parent,
    # so that the macro sits as many buffers down the tree as the flops beside
    # it. Fed from the leaf driver's input, the macros of run layout-6 were
    # clocked a buffer deeper, 25 ps after the flops that launch into them at
    # FF, and 175 of the 595 hold endpoints under 5 ps on its routed wires
    # were macro inputs.
    set parent [clock_driver $feed]
    if {$count > 1 && $parent ne "" && [string match BUF* [[$parent getMaster] getName]] && [[$parent findITerm A] getNet] ne "NULL"} {
        set feed [[$parent findITerm A] getNet]
        lassign [$parent getLocation] sx sy
        set span [expr {(abs($ex - $sx) + abs($ey - $sy)) / double($dbu)}]
        set count [expr {1 + int(ceil($span / $macro_clock_segment))}]
    }
    set label [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set net $feed
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
        set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_${label}_$index]
        $buffer setLocation [expr {round($sx + ($ex - $sx) * $fraction)}] [expr {round($sy + ($ey - $sy) * $fraction)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_macro_${label}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    puts [format "Clock: %s fed from %s through %d buffers, %.1f um from the leaf driver, %.1f um from the first buffer" [$inst getName] [$feed getName] $count [expr {$best_distance / double($dbu)}] $span]
}

# Bring the late gated groups of clk flops forward, then the early gated and
# free-running groups to the late ones
advance_clock_groups clk $clock_balance_step $clock_balance_tolerance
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
