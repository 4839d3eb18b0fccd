# Threshold-voltage swaps for the ECO stage
#
# The ASAP7 cells of the three flavours share one layout but for their implant
# layers: the same outline and the same pin shapes. A swap therefore changes
# no wire and needs no routing, and the routed database stays clean.

# The flavour of a cell master, or "" when it has none
proc vt_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} { return $vt }
    return ""
}

# The master of another flavour, or "" when the library has none
proc vt_master {master_name vt} {
    set new [regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$vt]
    if {[[ord::get_db] findMaster $new] eq "NULL"} { return "" }
    return $new
}

# Instances that drive a clock net, which the swaps of data cells leave alone;
# for hold, vt_repair also tries the two registers' leaf buffers and their
# parents
proc clock_instances {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set names [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] 1 }
        }
    }
    return $names
}

# Share of cell area in SLVT, over every standard cell
proc slvt_share {} {
    set total 0.0
    set slvt 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set total [expr {$total + $area}]
        if {[vt_flavour [$master getName]] eq "SL"} { set slvt [expr {$slvt + $area}] }
    }
    return [expr {$total > 0 ? $slvt / $total : 0.0}]
}

# The database instance of a timing name
proc odb_inst {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { return "NULL" }
    return [sta::sta_to_db_inst $cell]
}

# The driving pins on a path's data part, launch register included, as
# {instance pin-name} pairs. The path's pins run from the endpoint back to the
# clock source; the startpoint (the launch register's output or clock pin)
# ends the data part.
proc data_drivers {path_end clock_cells} {
    set drivers {}
    set start [get_full_name [get_property $path_end startpoint]]
    foreach pin [[$path_end path] pins] {
        set pin_name [get_full_name $pin]
        if {[$pin is_driver] && [$pin instance] ne "NULL"} {
            set name [get_full_name [$pin instance]]
            if {![dict exists $clock_cells $name]} { lappend drivers [list $name $pin_name] }
        }
        if {$pin_name eq $start} break
    }
    return $drivers
}

# The instance that drives the clock net of a register pin's instance, or ""
proc clock_leaf {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} { return "" }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} { return "" }
    set net [$clock getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] }
    }
    return ""
}

# The instance that drives a clock buffer's input net, or ""
proc clock_parent {name} {
    set inst [odb_inst $name]
    if {$inst eq "NULL"} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq ""} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] }
    }
    return ""
}

# Slack through a pin in seconds; get_property gives user units (ps)
proc pin_slack {pin_name min_max} {
    set object [get_pins -quiet $pin_name]
    if {[llength $object] == 0} { set object [get_ports $pin_name] }
    set slack [get_property $object slack_$min_max]
    if {![string is double -strict $slack]} { return 1.0 }
    return [expr {$slack * 1e-12}]
}

# Worst and total negative slack, setup then hold, in seconds. The required
# times are brought up to date first: after a pass of clock-buffer swaps,
# OpenSTA's worst and total slack read stale required times at the scan
# enable pins of the flops below them (run layout-6b: -2,613 ps and -18,486 ns,
# where the path search found nothing under +5 ps), and no setup floor bound.
proc timing_state {} {
    sta::find_requireds
    return [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
        [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
}

# The flavours one step faster and one step slower. The platform's RVT library
# at FF is a later characterization than the LVT one: in a trial on run
# layout-2's global-route database, a NOR2 swapped to RVT took 3.3 ps less, and
# the flop driving it 11.6 ps less, so that a hold miss grew from 1.6 to 16.6
# ps. Every swap is therefore timed and kept only if it helps, and for hold an
# RVT cell tries LVT, which at FF can be the slower of the two.
set vt_faster {R L L SL SL ""}
set vt_slower {SL L L R R L}

# Swap one cell and keep the swap only if the endpoint's slack rose, the worst
# and total slack of the other kind stayed above their floors, and the kind's
# own worst and total slack did not fall. Returns 1 when kept.
proc try_swap {name vt endpoint kind floor} {
    set inst [odb_inst $name]
    if {$inst eq "NULL"} { return 0 }
    set old [[$inst getMaster] getName]
    set new [vt_master $old $vt]
    if {$new eq ""} { return 0 }
    lassign [timing_state] setup_ws setup_tns hold_ws hold_tns
    set before [pin_slack $endpoint $kind]
    replace_cell $name $new
    lassign [timing_state] setup_ws2 setup_tns2 hold_ws2 hold_tns2
    set after [pin_slack $endpoint $kind]
    if {$kind eq "min"} {
        set keep [expr {$after > $before && $hold_ws2 >= min($hold_ws, $after) && $hold_tns2 >= $hold_tns
                        && $setup_ws2 >= min($setup_ws, $floor) && $setup_tns2 >= $setup_tns}]
    } else {
        set keep [expr {$after > $before && $setup_ws2 >= min($setup_ws, $after) && $setup_tns2 >= $setup_tns
                        && $hold_ws2 >= min($hold_ws, $floor) && $hold_tns2 >= $hold_tns}]
    }
    if {[info exists ::env(ECO_DEBUG)]} {
        puts [format "ECO: try %s %s -> %s keep %d endpoint %.2f -> %.2f setup %.2f/%.2f -> %.2f/%.2f hold %.2f/%.2f -> %.2f/%.2f" \
            $name $old $new $keep [expr {$before*1e12}] [expr {$after*1e12}] [expr {$setup_ws*1e12}] [expr {$setup_tns*1e12}] \
            [expr {$setup_ws2*1e12}] [expr {$setup_tns2*1e12}] [expr {$hold_ws*1e12}] [expr {$hold_tns*1e12}] [expr {$hold_ws2*1e12}] [expr {$hold_tns2*1e12}]]
    }
    if {!$keep} {
        replace_cell $name $old
        return 0
    }
    if {[info exists ::env(ECO_DEBUG)]} {
        puts [format "ECO: %s %s -> %s, endpoint %.1f -> %.1f ps" $name $old $new [expr {$before * 1e12}] [expr {$after * 1e12}]]
    }
    return 1
}

# Mend the endpoints under the target: on each, try the path's cells in order
# of the other kind's slack through their outputs, one flavour at a time
# (slower for hold, faster for setup), until the endpoint meets the target or
# the cells run out. kind is min (hold) or max (setup); floor is the slack of
# the other kind that a swap may not cross. Returns the number of kept swaps.
proc vt_repair {kind target floor max_share max_passes} {
    global vt_faster vt_slower
    set other [expr {$kind eq "min" ? "max" : "min"}]
    set steps [expr {$kind eq "min" ? $vt_slower : $vt_faster}]
    set name [expr {$kind eq "min" ? "hold" : "setup"}]
    set clock_cells [clock_instances]
    set total 0
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        # The caller's work between passes (flow/eco.tcl moves the port
        # budgets to the clock latencies that the last pass left)
        if {[info procs ::vt_pass_start] ne ""} { ::vt_pass_start }
        set ends [find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max [expr {$target * 1e12}]]
        if {[llength $ends] == 0} break
        set records {}
        foreach path_end $ends {
            lappend records [list [get_full_name [get_property $path_end endpoint]] [$path_end slack] \
                [data_drivers $path_end $clock_cells] [get_full_name [get_property $path_end startpoint]]]
        }
        set kept 0
        set tried {}
        set share [slvt_share]
        foreach record $records {
            lassign $record endpoint slack drivers startpoint
            if {[pin_slack $endpoint $kind] >= $target} continue
            # The capturing register too: its flavour moves its setup and hold times
            set endpoint_pin [get_pins -quiet $endpoint]
            if {[llength $endpoint_pin] > 0} {
                lappend drivers [list [get_full_name [$endpoint_pin instance]] $endpoint]
            }
            set candidates {}
            # For hold, the clock buffers of the two registers too, the leaf and
            # its parent: the launch side one flavour slower, the capture side
            # one faster. A scan path from one flop's output straight into the
            # next flop's scan input has no other cell to slow, and its miss is
            # the skew between the two leaves (run layout-5: -5.5 ps at FF,
            # 36.4 ps of skew). Each swap is timed over the whole design like
            # any other, so a leaf's other registers keep their floors.
            if {$kind eq "min"} {
                foreach {pin_name leaf_steps} [list $startpoint $vt_slower $endpoint $vt_faster] {
                    set leaf [clock_leaf $pin_name]
                    if {$leaf eq ""} continue
                    foreach buffer [list $leaf [clock_parent $leaf]] {
                        if {$buffer eq "" || [dict exists $tried $buffer]} continue
                        # Clock buffers that the caller keeps (flow/eco.tcl: those
                        # ahead of the port budgets' reference registers)
                        if {[info exists ::vt_kept_cells] && [dict exists $::vt_kept_cells $buffer]} continue
                        set inst [odb_inst $buffer]
                        if {$inst eq "NULL"} continue
                        set vt [vt_flavour [[$inst getMaster] getName]]
                        if {$vt eq ""} continue
                        set step [dict get $leaf_steps $vt]
                        if {$step eq "" || ($step eq "SL" && $share >= $max_share)} continue
                        lappend candidates [list $buffer $step 1.0]
                    }
                }
            }
            foreach driver $drivers {
                lassign $driver inst_name pin
                if {[dict exists $tried $inst_name]} continue
                set inst [odb_inst $inst_name]
                if {$inst eq "NULL"} continue
                set vt [vt_flavour [[$inst getMaster] getName]]
                if {$vt eq ""} continue
                set step [dict get $steps $vt]
                if {$step eq ""} continue
                if {$step eq "SL" && $share >= $max_share} continue
                set spare [pin_slack $pin $other]
                if {$spare < $floor} continue
                lappend candidates [list $inst_name $step $spare]
            }
            foreach candidate [lsort -real -decreasing -index 2 $candidates] {
                lassign $candidate inst_name step
                dict set tried $inst_name 1
                if {[try_swap $inst_name $step $endpoint $kind $floor]} {
                    incr kept
                    if {[pin_slack $endpoint $kind] >= $target} break
                }
            }
        }
        incr total $kept
        lassign [timing_state] setup_ws setup_tns hold_ws hold_tns
        puts [format "ECO: %s pass %d, %d endpoints under %.1f ps, %d swaps kept, worst now %.1f ps" \
            $name $pass [llength $records] [expr {$target * 1e12}] $kept [expr {($kind eq "min" ? $hold_ws : $setup_ws) * 1e12}]]
        if {$kept == 0} break
    }
    return $total
}

# Pins over their slew limit at any loaded corner, as a dict of pin name to
# slack in ps, read from OpenSTA's violator report
proc slew_violations {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
            if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
        } elseif {[regexp {VIOLATED} $line]} {
            stage_error "unparsed slew report line: $line"
        }
    }
    return $pins
}

# Mend slew misses by swapping each violating net's driver one flavour faster.
# A swap is kept only if the pin's slack rose and setup and hold stayed above
# their floors (or did not fall where already below). Returns the kept swaps.
proc vt_slew_repair {setup_floor hold_floor max_share} {
    global vt_faster
    set clock_cells [clock_instances]
    set kept 0
    set tried {}
    for {set pass 0} {$pass < 3} {incr pass} {
        set violations [slew_violations]
        if {[dict size $violations] == 0} break
        set pass_kept 0
        dict for {pin slack} $violations {
            set sta_pin [get_pins -quiet $pin]
            if {[llength $sta_pin] != 1} continue
            set iterm [sta::sta_to_db_pin $sta_pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                set name [string map {\\[ [ \\] ]} [$inst getName]]
                if {[dict exists $tried $name] || [dict exists $clock_cells $name]} continue
                dict set tried $name 1
                set old [[$inst getMaster] getName]
                set vt [vt_flavour $old]
                if {$vt eq ""} continue
                set step [dict get $vt_faster $vt]
                if {$step eq "" || ($step eq "SL" && [slvt_share] >= $max_share)} continue
                set new [vt_master $old $step]
                if {$new eq ""} continue
                lassign [timing_state] setup_ws setup_tns hold_ws hold_tns
                replace_cell $name $new
                lassign [timing_state] setup_ws2 setup_tns2 hold_ws2 hold_tns2
                set after [slew_violations]
                set slack2 [expr {[dict exists $after $pin] ? [dict get $after $pin] : 1e9}]
                set keep [expr {$slack2 > $slack && [dict size $after] <= [dict size $violations]
                                && $setup_ws2 >= min($setup_ws, $setup_floor) && $hold_ws2 >= min($hold_ws, $hold_floor)
                                && $hold_tns2 >= $hold_tns}]
                if {$keep} {
                    puts [format "ECO: slew %s %s -> %s, %s slack %.1f -> %s ps" $name $old $new $pin $slack \
                        [expr {$slack2 > 1e8 ? "met" : [format %.1f $slack2]}]]
                    incr pass_kept
                } else {
                    replace_cell $name $old
                }
            }
        }
        incr kept $pass_kept
        puts "ECO: slew pass $pass, [dict size $violations] pins over their limit, $pass_kept swaps kept, [dict size [slew_violations]] now"
        if {$pass_kept == 0} break
    }
    return $kept
}

# The instance that drives a clock cell's clock input (a buffer's A, a clock
# gate's CLK: the input on a net of type CLOCK), or ""
proc clock_driver {name} {
    set inst [odb_inst $name]
    if {$inst eq "NULL"} { return "" }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] }
        }
    }
    return ""
}

# The registers on port paths, as a dict of instance name to clock pin name:
# those that an input port other than a clock or one of the held ports reaches
# through logic alone, and those that reach an output port so. held names the
# ports that the sign-off modes in question hold by case analysis, whose paths
# they do not time.
proc port_registers {{held {}}} {
    set registers {}
    foreach pin [all_registers -clock_pins] { dict set registers [get_full_name [$pin instance]] [get_full_name $pin] }
    set found {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni $held} { lappend inputs $port }
    }
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[$pin instance] eq "NULL"} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
    }
    if {[dict size $found] == 0} { stage_error "no register on a port path" }
    return $found
}

# Offsets in seconds of the port registers' clock arrival from their clock's
# mean over all its registers (macros aside), as sign-off measures port skew:
# a dict of register name to {clock offset}, the offset taken at the corner
# where it is largest in size. A register on several clocks keeps the largest.
proc port_register_offsets {registers} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set offsets {}
    dict for {clock pins} $latencies {
        set sums {}
        set count [dict size $pins]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
            }
        }
        dict for {pin corners} $pins {
            set name [get_full_name [$pin instance]]
            if {![dict exists $registers $name]} continue
            set worst 0.0
            dict for {corner time} $corners {
                set off [expr {$time - [dict get $sums $corner] / $count}]
                if {abs($off) > abs($worst)} { set worst $off }
            }
            if {![dict exists $offsets $name] || abs($worst) > abs([lindex [dict get $offsets $name] 1])} {
                dict set offsets $name [list $clock $worst]
            }
        }
    }
    return $offsets
}

# The largest offset in size among the port registers, in seconds, leaving one out
proc largest_offset {offsets {except ""}} {
    set largest 0.0
    dict for {name record} $offsets {
        if {$name eq $except} continue
        set largest [expr {max($largest, abs([lindex $record 1]))}]
    }
    return $largest
}

# Bring the port registers whose clock arrives further than the limit from
# their clock's mean back towards it, by swapping the cells on their clock path
# one flavour faster (late register) or slower (early one), from the leaf up
# through at most four cells. A swap is kept only if the register's offset fell
# in size, the largest offset of the other port registers stayed under the
# target or did not grow, and setup and hold stayed above their floors (or did
# not fall below their worst at the start where already below), each within
# a tolerance. limits is a dict of clock name to the sign-off limit in
# seconds; held names the ports left out (port_registers); share is the part
# of the limit that the swaps aim under. Returns the kept swaps' cell names.
proc vt_port_skew_repair {limits held share setup_floor hold_floor max_share} {
    global vt_faster vt_slower
    # A faster clock cell moves the mean a little with its registers, and so
    # every other register's offset, and slack moves by rounding: the checks
    # allow 0.5 ps of either. In run layout-11c's first trial, with no
    # allowance, every swap was undone on the others' offset (48.0 ps before
    # and after, as printed) though the register's fell by 2.7 to 9.0 ps.
    set tolerance 0.5e-12
    lassign [timing_state] setup_start setup_tns hold_start hold_tns
    set registers [port_registers $held]
    set offsets [port_register_offsets $registers]
    set swapped {}
    set tried {}
    # Largest offset first
    set order {}
    dict for {name record} $offsets { lappend order [list $name [expr {abs([lindex $record 1])}]] }
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set name [lindex $entry 0]
        lassign [dict get $offsets $name] clock offset
        if {![dict exists $limits $clock]} continue
        set target [expr {[dict get $limits $clock] * $share}]
        if {abs($offset) <= $target} continue
        puts [format "ECO: port register %s on %s is %+.1f ps from the mean, target %.1f ps" \
            $name $clock [expr {$offset * 1e12}] [expr {$target * 1e12}]]
        set steps [expr {$offset > 0 ? $vt_faster : $vt_slower}]
        set cell [clock_leaf [dict get $registers $name]]
        for {set level 0} {$level < 4 && $cell ne "" && abs($offset) > $target} {incr level} {
            set next [clock_driver $cell]
            if {[dict exists $tried $cell] || ([info exists ::vt_kept_cells] && [dict exists $::vt_kept_cells $cell])} {
                set cell $next
                continue
            }
            dict set tried $cell 1
            while {abs($offset) > $target} {
                set inst [odb_inst $cell]
                if {$inst eq "NULL"} break
                set old [[$inst getMaster] getName]
                set vt [vt_flavour $old]
                if {$vt eq ""} break
                set step [dict get $steps $vt]
                if {$step eq "" || ($step eq "SL" && [slvt_share] >= $max_share)} break
                set new [vt_master $old $step]
                if {$new eq ""} break
                lassign [timing_state] setup_ws setup_tns hold_ws hold_tns
                set others [largest_offset $offsets $name]
                replace_cell $cell $new
                lassign [timing_state] setup_ws2 setup_tns2 hold_ws2 hold_tns2
                set offsets2 [port_register_offsets $registers]
                set offset2 [lindex [dict get $offsets2 $name] 1]
                set others2 [largest_offset $offsets2 $name]
                set keep [expr {abs($offset2) < abs($offset) && $others2 <= max($others + $tolerance, $target)
                                && $setup_ws2 >= min($setup_start - $tolerance, $setup_floor)
                                && $hold_ws2 >= min($hold_start - $tolerance, $hold_floor)}]
                puts [format "ECO: port skew %s %s -> %s, %s %+.1f -> %+.1f ps, others %.1f -> %.1f ps, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %s" \
                    $cell $old $new $name [expr {$offset * 1e12}] [expr {$offset2 * 1e12}] [expr {$others * 1e12}] \
                    [expr {$others2 * 1e12}] [expr {$setup_ws * 1e12}] [expr {$setup_ws2 * 1e12}] \
                    [expr {$hold_ws * 1e12}] [expr {$hold_ws2 * 1e12}] [expr {$keep ? "kept" : "undone"}]]
                if {!$keep} {
                    replace_cell $cell $old
                    break
                }
                dict set swapped $cell 1
                set offsets $offsets2
                set offset $offset2
            }
            set cell $next
        }
    }
    return [dict keys $swapped]
}
