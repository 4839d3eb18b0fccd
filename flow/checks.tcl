# Checks for the OpenROAD stages

proc stage_error {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_libraries {{corners {}}} {
    global tech_lef cell_lefs wrapper_lef macro_lefs cell_libs wrapper_libs macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach lef [lsort -unique [concat $cell_lefs [list $wrapper_lef]]] { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }

    # Read cell Liberty ahead of the macros', so that ps and fF stay the units
    if {[llength $corners] == 0} {
        foreach lib [lsort -unique [concat $cell_libs $wrapper_libs]] { read_liberty $lib }
        foreach lib $macro_libs { read_liberty $lib }
        return
    }

    # Load each named corner from the SS files' names; the macros have one view for all
    define_corners {*}[dict keys $corners]
    dict for {corner process} $corners {
        foreach lib [lsort -unique [concat $cell_libs $wrapper_libs]] {
            read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
        }
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
    }
}

proc set_dont_use_cells {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

# Read the SDC and fail on any object that it names and that is not found
proc read_constraints {} {
    global sdc_file
    utl::teeStringBegin
    read_sdc $sdc_file
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|matches? nothing).*$} $log]
    if {[llength $unmatched] > 0} {
        stage_error "the SDC names objects that match nothing:\n[join $unmatched \n]"
    }
    if {[regexp -line {^.*(ERROR|Error).*$} $log line]} {
        stage_error "reading the SDC failed: $line"
    }
}

# Read the SDC again once the wires have parasitics. Port budgets count from
# the register nearest the mean clock arrival, chosen when the SDC is read. Read
# before the parasitics, it was chosen from latencies without wires, and on run
# layout-3 its early arrival at SS came 37 ps after sign-off's reference, so the
# flow saw every input hold and output setup check that much too well.
proc reread_constraints {} {
    read_constraints
    set_propagated_clock [all_clocks]
}

# Fail on endpoints without a timing check
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::teeStringEnd]
    set out [open $report w]
    puts $out $log
    close $out
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count] && $count > 0} {
        stage_error "$count unconstrained endpoints, listed in $report"
    }
    puts "Constraints: no unconstrained endpoint"
}

# Every macro must be placed inside the core, on the grid and free of overlaps
proc check_macros {} {
    global macro_grid
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { stage_error "macro $name is not placed" }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stage_error "macro $name lies outside the core"
        }
        if {$x0 % $grid != 0 || $y0 % $grid != 0} { stage_error "macro $name is off the manufacturing grid" }
        if {($y0 - [$core yMin]) % round($macro_grid * $dbu) != 0} {
            stage_error "macro $name is off the macro grid of $macro_grid um"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                stage_error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    puts "Macros: [llength $boxes] legal"
}

# Every supply pin must be on its net; with a grid, every net must reach all of them
proc check_supply {with_grid} {
    set block [ord::get_db_block]
    set missing {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing] > 0} {
        stage_error "[llength $missing] supply pins unconnected, such as [lrange $missing 0 9]"
    }
    if {$with_grid} {
        foreach net {VDD VSS} {
            utl::teeStringBegin
            set status [catch {check_power_grid -net $net} result]
            set log [utl::teeStringEnd]
            if {$status || !$result || [regexp {PSM-00(39|38|69)} $log]} {
                stage_error "the $net grid leaves supply pins unconnected: $log"
            }
        }
    }
    puts "Supply: every pin connected"
}

# Run the checks that every stage owes
proc check_stage {stage {with_grid 0}} {
    global report_dir
    check_macros
    check_supply $with_grid
    check_constraints $report_dir/${stage}_unconstrained.rpt
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# List the worst path of each register family, with its logic depth, so that long RTL paths can be fixed
proc report_long_paths {report {limit 20}} {
    set families {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [$path_end slack]
        if {$slack > 0} break
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set key [regsub -all {\[\d+\]} [regsub {\$_.*$} "$start -> $end" ""] {[*]}]
        set key [regsub -all {\$_[^ ]*} $key ""]
        if {[dict exists $families $key]} {
            dict set families $key count [expr {[dict get $families $key count] + 1}]
            continue
        }
        set depth 0
        foreach pin [[$path_end path] pins] {
            if {[get_full_name $pin] eq $start} break
            if {[$pin is_driver]} { incr depth }
        }
        dict set families $key [dict create slack $slack depth $depth start $start end $end count 1]
    }
    set out [open $report w]
    puts $out [format "%-10s %6s %6s  %s" slack_ps depth ends "startpoint -> endpoint (worst of the family)"]
    set shown 0
    dict for {key info} $families {
        if {$shown >= $limit} break
        puts $out [format "%-10.1f %6d %6d  %s -> %s" [expr {[dict get $info slack] * 1e12}] \
            [dict get $info depth] [dict get $info count] [dict get $info start] [dict get $info end]]
        incr shown
    }
    close $out
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set iterm [$inst findITerm CLK] }
            BUF* - INV* - HB* { set iterm [$inst findITerm A] }
            default { return "" }
        }
    }
    return ""
}

# Put a buffer between each named port and its logic, at the port's pin. Ports
# that already meet only a buffer, or nothing, are left alone. Repair may take
# a port buffer out again, since a kept one stops its buffering (RSZ-3006), so
# the routing stages call this once more.
proc buffer_port_pins {ports input_master output_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set buffers {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { stage_error "no port $port to buffer" }
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
        }
        if {!$logic} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set name port_buffer_[regsub -all {[][]} $port _]
        while {[$block findInst $name] ne "NULL"} { append name _1 }
        set master [$db findMaster [expr {$input ? $input_master : $output_master}]]
        set buffer [odb::dbInst_create $block $master $name]
        set inner [odb::dbNet_create $block ${name}_net]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {$input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set pin [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $name
    }
    return $buffers
}

# Every signal port but the clocks, which the tree stage buffers
proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk tck}} continue
        lappend ports [$bterm getName]
    }
    return $ports
}
