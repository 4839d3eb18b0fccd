# Clock group balancing

# Trace a flop's clock pin up through buffers to the clock gate or port buffer
# that heads its group
proc clock_group {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {[string match clkbuf_regs_0_* [$inst getName]]} { return [$inst getName] }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Put a chain of buffers in front of a clock pin
proc delay_clock_pin {iterm count master} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "[$inst getName]_balance_$index"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
}

# Delay each early group of clk flops, headed by a clock gate or by the root of
# the register tree, to the late groups' latency. The tree builder balances a
# gate's clock pin and not the flops behind it, which left gated flops 50 ps
# later on average and up to 160 ps apart from free-running neighbours.
proc balance_clock_groups {clock buffer_master step_ps tolerance_ps} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    estimate_parasitics -placement
    set groups {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {[clock_source $iterm] ne $clock} continue
        set group [clock_group $iterm]
        if {$group eq ""} continue
        dict lappend groups $group [get_property $pin arrival_max_rise]
    }
    set means {}
    set all {}
    dict for {group arrivals} $groups {
        dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    set target [lindex $all [expr {[llength $all] * 3 / 4}]]
    puts [format "Clock: %s has %d groups, target latency %.1f ps" $clock [dict size $groups] $target]
    set moved 0
    set inserted 0
    dict for {group mean} $means {
        set count [expr {int(round(($target - $mean) / $step_ps))}]
        if {$target - $mean < $tolerance_ps || $count < 1} continue
        set head [$block findInst $group]
        set pin [expr {[string match ICG* [[$head getMaster] getName]] ? [$head findITerm CLK] : [$head findITerm A]}]
        delay_clock_pin $pin $count $master
        incr moved
        incr inserted $count
    }
    puts "Clock: $moved groups of $clock delayed with $inserted buffers"
}

# Bring each late gated group of clk flops forward by taking its clock gate off
# the tree builder's delay buffers. The tree builder delays the clock gates'
# tree to match the register tree, and some gates end behind more of those
# buffers than their branch needs: in run layout-6 the groups behind six gates
# of 48 flops each came 43 to 48 ps after the mean latency at SS, which no
# delay added to the early groups can mend. Each step up the chain moves the
# gate's clock pin onto the input net of the delay buffer that fed it, and a
# buffer left without loads is taken out.
proc advance_clock_groups {clock step_ps tolerance_ps} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set groups {}
    set all {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {[clock_source $iterm] ne $clock} continue
        set group [clock_group $iterm]
        if {$group eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        dict lappend groups $group $arrival
        lappend all $arrival
    }
    set all [lsort -real $all]
    set target [lindex $all [expr {[llength $all] * 3 / 4}]]
    set moved 0
    set removed 0
    dict for {group arrivals} $groups {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set steps [expr {int(round(($mean - $target) / $step_ps))}]
        if {$mean - $target < $tolerance_ps || $steps < 1} continue
        set gate [$block findInst $group]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        set bypassed {}
        while {[llength $bypassed] < $steps} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
            set input [[$driver findITerm A] getNet]
            if {$input eq "NULL"} break
            lappend bypassed $driver
            set net $input
        }
        if {[llength $bypassed] == 0} continue
        $pin disconnect
        $pin connect $net
        incr moved
        foreach buffer $bypassed {
            set out [[$buffer findITerm Y] getNet]
            set loads 0
            foreach other [$out getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            if {$loads > 0} break
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
            incr removed
        }
    }
    puts [format "Clock: %d late groups of %s brought forward past the tree builder's delay buffers, %d of them taken out (target %.1f ps)" \
        $moved $clock $removed $target]
}

# Delay a clock's whole tree, at its port buffer, to another clock's mean latency
proc mean_flop_latency {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match *DF* [[$inst getMaster] getName]]} continue
        if {[clock_source [$inst findITerm CLK]] ne $clock} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} { stage_error "no flop is clocked by $clock" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_clock_roots {reference clock buffer_master step_ps tolerance_ps} {
    estimate_parasitics -placement
    set target [mean_flop_latency $reference]
    set mean [mean_flop_latency $clock]
    set count [expr {int(round(($target - $mean) / $step_ps))}]
    puts [format "Clock: %s mean latency %.1f ps, %s %.1f ps" $reference $target $clock $mean]
    if {$target - $mean < $tolerance_ps || $count < 1} return
    set head [[ord::get_db_block] findInst ${clock}_port_buffer]
    if {$head eq "NULL"} { stage_error "no port buffer on $clock" }
    delay_clock_pin [$head findITerm A] $count [[ord::get_db] findMaster $buffer_master]
    estimate_parasitics -placement
    puts [format "Clock: %s delayed by %d buffers to %.1f ps" $clock $count [mean_flop_latency $clock]]
}
