# Split the nets that the extracted wires show over a Liberty limit (part 1:
# the patch)
#
# The ECO stage mends slew by swapping the driver's flavour only. Run layout-7
# left one net over the SS slew limit after it, and run layout-8, whose global
# route repaired design rules with a 20% slew margin, left the same net: a
# BUFx24 (SLVT, from placement's wire repair) drives 116 loads, and the loads
# farthest from it see 333 ps at SS and 368 ps at FF against 320 ps on the
# extracted wires; an AOI21x1 also drives 24.3 fF into one load 105 um away
# against its 23.0 fF. A flavour swap cannot mend either, so this stage gives
# each such net a buffer: the loads farther from the driver than the median
# go to a new buffer at their centroid, and a single load is driven through a
# buffer by the driver. Only the new buffers are legalized.
#
# The nets that change, and the nets of the cells beside each new buffer,
# lose their wires; every other wire stays as routed. The patch is written as
# a database and a DEF, from which flow/eco_route_nets.tcl routes the changed
# nets alone and flow/eco_route_splice.py puts their wires into the patch.
#
# Violations are read at both corners from a SPEF of the ECO stage's database,
# extracted in a session of its own (flow/extract.tcl), since extraction drops
# the router's patches from the session's database.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries $timing_corners
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
set ::input_hold_margin 0
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set spef $build_dir/7_eco_route_in.spef
if {![file readable $spef]} { stage_error "$spef is missing" }
foreach {corner process} $timing_corners {
    read_spef -corner $corner $spef
}
reread_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_buffer BUFx12f_ASAP7_75t_L
set single_buffer BUFx4f_ASAP7_75t_L

# The nets with a pin over its slew or capacitance limit, from the violator
# report; a line that names no pin it can find stops the stage
proc limit_nets {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set nets {}
    set pins 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { stage_error "violator $name is not one pin" }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} { stage_error "violator $name has no net" }
        incr pins
        set name [get_full_name $net]
        if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
    }
    return [list $pins $nets]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

lassign [limit_nets] pin_count nets
puts "ECO route: $pin_count pins over a slew or capacitance limit on [llength $nets] nets: [join $nets {, }]"

set new_insts {}
set changed_nets {}
if {[llength $nets] > 0} {
    set index 0
    foreach name $nets {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} { stage_error "no net $name in the database" }
        if {[llength [$net getBTerms]] > 0} { stage_error "net $name reaches a port; this stage splits only nets between cells" }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {$driver ne ""} { stage_error "net $name has two drivers" }
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq ""} { stage_error "net $name has no driver" }
        lassign [iterm_xy $driver] dx dy
        set ranked {}
        foreach iterm $loads {
            lassign [iterm_xy $iterm] x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $iterm]
        }
        set ranked [lsort -real -index 0 $ranked]
        if {[llength $ranked] == 1} {
            # One load: the new buffer stands by the driver and drives the wire
            set moved $ranked
            set cell $single_buffer
            set bx $dx
            set by $dy
        } else {
            set moved [lrange $ranked [expr {[llength $ranked] / 2}] end]
            set cell $split_buffer
            set bx 0
            set by 0
            foreach entry $moved {
                set bx [expr {$bx + [lindex $entry 1]}]
                set by [expr {$by + [lindex $entry 2]}]
            }
            set bx [expr {$bx / [llength $moved]}]
            set by [expr {$by / [llength $moved]}]
        }
        set load_pins {}
        foreach entry $moved {
            set iterm [lindex $entry 3]
            lappend load_pins [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
        }
        set buffer_name eco_split_$index
        set net_name eco_split_net_$index
        # insert_buffer appends a number to the names it is given
        set made [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
            -buffer_name $buffer_name -net_name $net_name]
        set buffer_name [get_full_name $made]
        set inst [$block findInst $buffer_name]
        if {$inst eq "NULL"} { stage_error "insert_buffer made no buffer for $name" }
        set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]]
        if {$new_net eq "NULL" || $new_net eq $net} { stage_error "insert_buffer moved no load of $name" }
        lappend new_insts $inst
        lappend changed_nets $net $new_net
        puts [format "ECO route: %s (%d loads, driver %s) gives %d loads %.1f to %.1f um from the driver to %s %s at (%.1f, %.1f)" \
            $name [llength $loads] [[$driver getInst] getName] [llength $moved] \
            [expr {[lindex $moved 0 0] / double($dbu)}] [expr {[lindex $moved end 0] / double($dbu)}] \
            $buffer_name $cell [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
        incr index
    }

    # Legalize the new buffers only: every other cell is held where it is
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] >= 0} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst $new_insts {
        set box [$inst getBBox]
        puts [format "ECO route: %s legalized at (%.2f, %.2f)" [$inst getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    connect_supplies

    # The changed nets are routed again from scratch, and so are the nets of
    # the cells beside each new buffer. In this stage's first run the
    # detailed router stopped with DRT-1231 at the scan enable pin of a flop
    # 5 um from a new buffer in its row (u_gate.u_slots.row_stamp[42][8]), a
    # net the stage had not touched: the buffer took the pin's access points
    # that the old wires left free.
    set reach_x [expr {round(3.0 * $dbu)}]
    set reach_y [expr {round(0.3 * $dbu)}]
    set neighbours 0
    foreach new $new_insts {
        set box [$new getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        foreach inst [$block getInsts] {
            if {$inst eq $new} continue
            set ibox [$inst getBBox]
            if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[lsearch -exact $changed_nets $net] < 0} {
                    lappend changed_nets $net
                    incr neighbours
                }
            }
        }
    }
    puts "ECO route: [llength $changed_nets] nets to route again, $neighbours of them on the cells beside the new buffers"
    foreach net $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# The patch, and the names of the nets to route
set out [open $build_dir/7_eco_patch_nets.txt w]
foreach net $changed_nets { puts $out [$net getName] }
close $out
check_stage 7_eco_patch
write_db $build_dir/7_eco_patch.odb
write_def $build_dir/7_eco_patch.def
