# Hand-off views

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count

foreach name {HANDOFF_VIEW HANDOFF_DIR FINAL_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stage_error "$name is not set" }
}
set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set final_db $::env(FINAL_DB)
set spef_dir $handoff_dir/spef
set work_dir $handoff_dir/work
set corner_names {SS TT FF}
source scripts/port_slacks.tcl

proc env_or_fail {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stage_error "$name is not set" }
    return $::env($name)
}

proc timed {label script} {
    set start [clock milliseconds]
    uplevel 1 $script
    puts [format "%s: %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc read_final {} {
    global final_db
    if {![file readable $final_db]} { stage_error "$final_db is missing" }
    timed "read $final_db" { read_db $final_db }
}

proc read_corner_spef {corner} {
    global spef_dir
    set spef $spef_dir/pupil_tracker.$corner.spef
    if {![file readable $spef]} { stage_error "$spef is missing" }
    utl::teeStringBegin
    timed "read $spef" { read_spef -corner $corner $spef }
    set log [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|ERROR|Error).*$} $log line]} { stage_error "reading $spef: $line" }
}

# Masters with no signal pin: taps, fill and decaps
proc physical_masters {} {
    set block [ord::get_db_block]
    set counts {}
    foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
    set physical {}
    foreach {name count} $counts {
        set master [[ord::get_db] findMaster $name]
        set signals 0
        foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [list $name $count] }
    }
    return [lsort -index 0 $physical]
}

proc rect_text {box dbu} {
    format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]
}

# Netlists and the physical cell list
proc write_netlists {} {
    global handoff_dir
    set physical [physical_masters]
    if {[llength $physical] == 0} { stage_error "the final database holds no tap or fill cell" }
    set out [open $handoff_dir/netlist/physical_cells.txt w]
    puts $out [format "%-28s %s" master instances]
    foreach entry $physical { puts $out [format "%-28s %d" {*}$entry] }
    close $out
    set masters [lmap entry $physical { lindex $entry 0 }]
    timed "netlist with physical cells" {
        write_verilog -include_pwr_gnd $handoff_dir/netlist/pupil_tracker.physical.v
    }
    timed "netlist without physical cells" {
        write_verilog -remove_cells $masters $handoff_dir/netlist/pupil_tracker.v
    }
    puts "Netlist: [llength $masters] physical masters left out of pupil_tracker.v: $masters"
}

# Abstract with full obstructions on the signal layers and the M8 mesh as drawn
proc write_lef {} {
    global handoff_dir work_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set raw $work_dir/pupil_tracker.raw.lef
    timed "abstract" { write_abstract_lef -bloat_occupied_layers $raw }
    set in [open $raw]
    set text [read $in]
    close $in
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs]} { stage_error "$raw has no obstruction section" }

    # Gather the M8 shapes of the supply nets
    set mesh {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend mesh [rect_text $box $dbu]
            }
        }
    }
    if {[llength $mesh] == 0} { stage_error "no M8 supply shape in the final database" }

    set lines [list "  OBS"]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend lines "    LAYER $layer ;" "      RECT [rect_text $die $dbu] ;"
    }
    lappend lines "    LAYER M8 ;"
    foreach rect [lsort -unique $mesh] { lappend lines "      RECT $rect ;" }
    lappend lines "  END"
    set text [string replace $text [lindex $obs 0] [lindex $obs 1] "\n[join $lines \n]\n"]

    # Supplies must be pins on the top mesh
    foreach net {VDD VSS} {
        if {![regexp "\n  PIN $net\n.*?\n      LAYER M9 ;\n.*?\n  END $net\n" $text]} {
            stage_error "the abstract has no M9 pin for $net"
        }
    }
    set out [open $handoff_dir/lef/pupil_tracker.lef w]
    puts -nonewline $out $text
    close $out
    puts "Abstract: die [rect_text $die $dbu], [llength [$block getBTerms]] pins, [llength [lsort -unique $mesh]] M8 shapes"
}

# Parasitics of the routed layout
proc write_spef_views {} {
    global platform_dir spef_dir
    # The technology LEF gives the cuts no resistance, so they take the platform's via values (kilohms)
    set lines [regexp -all -inline -line {^set_layer_rc -via \S+ -resistance \S+} [exec cat $platform_dir/setRC.tcl]]
    if {[llength $lines] == 0} { stage_error "no via resistance in $platform_dir/setRC.tcl" }
    foreach line $lines {
        regexp {\-via (\S+) -resistance (\S+)} $line -> layer kilohms
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { stage_error "setRC.tcl names the unknown cut layer $layer" }
        $tech_layer setResistance [expr {$kilohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 rcx
    timed "extraction" { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules }
    timed "write SPEF" { write_spef $spef_dir/pupil_tracker.SS.spef }
}

# Register pins that each mode's port budgets count from, with every corner loaded
proc record_arrivals {mode} {
    global corner_names sdc_file work_dir
    set constraints [env_or_fail HANDOFF_CONSTRAINTS]
    read_libraries [concat {*}[lmap corner $corner_names { list $corner $corner }]]
    read_final
    foreach corner $corner_names { read_corner_spef $corner }
    set ::clock_tree_built 1
    set sdc_file $constraints/$mode.sdc
    timed "read $sdc_file" { read_constraints }
    set names [lsort [info vars ::at_*]]
    if {[llength $names] == 0} { stage_error "$sdc_file counts no budget from a clock arrival" }
    set out [open $work_dir/$mode.arrivals w]
    foreach name $names {
        set words [set $name]
        if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
            stage_error "$name is '$words', not a clock with a reference pin; is the clock tree in the database?"
        }
        set clock [lindex $words 1]
        set pin [get_full_name [lindex $words 3]]
        puts $out "[string range $name 2 end]\t$clock\t$pin"
        puts "Arrival: $mode $clock counts from $pin"
    }
    close $out
}

# One timing model for one mode at one corner, with only that corner loaded
proc write_model {mode corner} {
    global sdc_file work_dir handoff_dir
    read_libraries [list $corner $corner]
    read_final
    read_corner_spef $corner
    # Drop set_load from the driverless copy, since the model sweeps the output
    # load itself, and count every port delay from the clock's ideal edge, as
    # the top will: the model's arcs do not depend on the port delays, but the
    # derates' share measured below would then include the 5% of the reference
    # register's latency, which the top does not have (25 ps on run layout-3).
    set in [open $work_dir/$mode.boundary.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_load\s}]
    close $in
    set lines [lmap line $lines { regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $line "" }]
    set sdc_file $work_dir/${mode}_$corner.model.sdc
    set out [open $sdc_file w]
    puts $out [join $lines \n]
    close $out
    timed "read $sdc_file" { read_constraints }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # write_timing_model leaves set_timing_derate out of every arc, so a model
    # written with the block's derates equals one written without them, and
    # its input checks lack the 5% that the derates take from the block's own
    # clock tree and data paths (17 to 44 ps at SS on run layout-1). Measure,
    # for each input, how much slack the derates take from its worst setup and
    # hold path in this session, for scripts/handoff_model_derate.py to add to
    # that input's check arcs. Outputs need nothing: the top derates the
    # model's clock-to-output arcs as it derates any cell.
    set inputs [data_inputs]
    timed "inputs with derates" { set derated [list [input_ends max $inputs] [input_ends min $inputs]] }
    unset_timing_derate
    timed "inputs without derates" { set plain [list [input_ends max $inputs] [input_ends min $inputs]] }
    set out [open $work_dir/${mode}_$corner.derate.tsv w]
    puts $out [join {port setup_ps hold_ps} \t]
    foreach port $inputs {
        set name [get_full_name $port]
        set row [list $name]
        foreach with $derated without $plain {
            if {[dict exists $with $name] && [dict exists $without $name]} {
                lappend row [format %.2f [expr {[lindex [dict get $without $name] 0] - [lindex [dict get $with $name] 0]}]]
            } else {
                lappend row -
            }
        }
        puts $out [join $row \t]
    }
    close $out

    # A Liberty arc has one delay, which write_timing_model takes from each
    # output's slowest path, so the model's clock-to-output arcs are late for
    # the top's hold check (8 to 104 ps at SS on run layout-3). Measure each
    # output's latest and earliest arrival without derates, for the early
    # view that scripts/handoff_model_derate.py writes beside the model.
    timed "outputs without derates" {
        set arrivals {}
        foreach edge {rise fall} { foreach delay {max min} { lappend arrivals [output_arrivals $delay $edge] } }
    }
    set out [open $work_dir/${mode}_$corner.outputs.tsv w]
    puts $out [join {port late_rise_ps early_rise_ps late_fall_ps early_fall_ps} \t]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set row [list $name]
        foreach arrival $arrivals {
            lappend row [expr {[dict exists $arrival $name] ? [format %.2f [dict get $arrival $name]] : "-"}]
        }
        puts $out [join $row \t]
    }
    close $out

    timed "timing model" {
        write_timing_model -library_name pupil_tracker_${mode}_$corner -cell_name pupil_tracker \
            $work_dir/pupil_tracker_${mode}_$corner.raw.lib
    }
    puts "Model: $mode at $corner written"
}

if {[catch {
    switch $view {
        layout {
            read_final
            file mkdir $handoff_dir/netlist $handoff_dir/lef $work_dir
            write_netlists
            write_lef
        }
        spef {
            read_libraries
            read_final
            file mkdir $spef_dir
            write_spef_views
        }
        arrival {
            file mkdir $work_dir
            record_arrivals [env_or_fail HANDOFF_MODE]
        }
        model {
            file mkdir $handoff_dir/lib
            write_model [env_or_fail HANDOFF_MODE] [env_or_fail HANDOFF_CORNER]
        }
        default { stage_error "unknown view $view" }
    }
} message]} {
    stage_error "$view: $message"
}
puts "Handoff: $view done"
