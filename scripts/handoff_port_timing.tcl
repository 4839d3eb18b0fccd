# Port timing at the block boundary

proc check_fail {message} {
    puts "FAIL port timing: $message"
    exit 1
}

# Run a script and return what it printed, in openroad or in sta
proc captured {script} {
    set tee [expr {[info commands utl::teeStringBegin] ne ""}]
    if {$tee} { utl::teeStringBegin } else { sta::redirect_string_begin }
    set status [catch { uplevel 1 $script } message]
    set log [expr {$tee ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
    if {!$tee} { puts -nonewline $log }
    if {$status} { check_fail $message }
    return $log
}

foreach name {PORT_TIMING_SIDE PORT_TIMING_MODE PORT_TIMING_CORNER PORT_TIMING_SDC PORT_TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
}
set side $::env(PORT_TIMING_SIDE)
set mode $::env(PORT_TIMING_MODE)
set corner $::env(PORT_TIMING_CORNER)
set out_file $::env(PORT_TIMING_OUT)
file mkdir [file dirname $out_file]

# Read the boundary constraints with every port delay counted from the clock's ideal edge
proc constraint_lines {} {
    set path $::env(PORT_TIMING_SDC)
    if {![file readable $path]} { check_fail "$path is missing" }
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    foreach line $lines {
        if {[string index [string trimright $line] end] eq "\\"} { check_fail "$path continues a line, which this check cannot filter" }
        lappend kept [regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
    }
    return $kept
}

# A model knows only its ports, so commands on internal pins and cells are left out, and so
# are the commands that use a variable which such a command set (the shift mode's
# ring_data_pins, for one). The global derates stay, because the top applies them to the
# model's arcs as to any cell's.
proc model_lines {lines} {
    set kept {}
    set internal {}
    foreach line $lines {
        set uses_internal 0
        foreach name $internal {
            if {[string first "\$$name" $line] >= 0 || [string first "\${$name}" $line] >= 0} { set uses_internal 1 }
        }
        if {$uses_internal || [regexp {get_pins|get_cells|get_lib_cells|all_registers} $line]} {
            if {[regexp {^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s} $line -> name]} { lappend internal $name }
            continue
        }
        lappend kept $line
    }
    return $kept
}

proc read_lines {lines file} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    set log [captured { read_sdc $file }]
    if {[regexp -line {^.*(not found|no valid objects|matches? nothing|ERROR|Error).*$} $log line]} {
        check_fail "reading $file: $line"
    }
}

# Write a top that instantiates the model with every port of the netlist
proc model_top {netlist file} {
    if {![file readable $netlist]} { check_fail "$netlist is missing" }
    set in [open $netlist]
    set declarations {}
    set names {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] > 0 && ![regexp {^\s*(wire|$)} $line]} {
            break
        }
    }
    close $in
    if {[llength $names] == 0} { check_fail "no port declaration in $netlist" }
    set out [open $file w]
    puts $out "module model_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  pupil_tracker u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $out "endmodule"
    close $out
    return [llength $names]
}

set work [file dirname $out_file]
set lines [constraint_lines]
if {$side eq "flat"} {
    source flow/settings.tcl
    source flow/checks.tcl
    set_thread_count $thread_count
    read_libraries [list $corner $corner]
    if {![file readable $::env(FINAL_DB)]} { check_fail "$::env(FINAL_DB) is missing" }
    read_db $::env(FINAL_DB)
    if {![file readable $::env(PORT_TIMING_SPEF)]} { check_fail "$::env(PORT_TIMING_SPEF) is missing" }
    set log [captured { read_spef $::env(PORT_TIMING_SPEF) }]
    if {[regexp -line {^.*(not found|ERROR|Error).*$} $log line]} { check_fail "reading $::env(PORT_TIMING_SPEF): $line" }
    read_lines $lines $work/${mode}_$corner.flat.sdc
} elseif {$side eq "model"} {
    # The model for max analysis and its early view for min analysis, as the top reads them
    foreach {name side} {PORT_TIMING_LIB -max PORT_TIMING_EARLY_LIB -min} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { check_fail "$name is not set" }
        set library $::env($name)
        if {![file readable $library]} { check_fail "$library is missing" }
        set log [captured { read_liberty $side $library }]
        if {[regexp -line {^.*(ERROR|Error|error).*$} $log line]} { check_fail "reading $library: $line" }
    }
    set count [model_top $::env(PORT_TIMING_NETLIST) $work/model_top.v]
    read_verilog $work/model_top.v
    link_design model_top
    puts "port timing: model top with $count ports"
    read_lines [model_lines $lines] $work/${mode}_$corner.model.sdc
} else {
    check_fail "unknown side $side"
}

# Ports that an exception names are bounded by it rather than by a register's check
proc excepted_ports {lines} {
    set names {}
    foreach line $lines {
        if {![regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} continue
        foreach {match pattern} [regexp -all -inline {\[get_ports \{?([^\]\}]*)\}?\]} $line] {
            foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
        }
    }
    return [lsort -unique $names]
}

set excepted [excepted_ports [expr {$side eq "model" ? [model_lines $lines] : $lines}]]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

source scripts/port_slacks.tcl

proc port_figure {ends name} {
    if {![dict exists $ends $name]} { return {- 0} }
    lassign [dict get $ends $name] slack bound
    return [list [format %.2f $slack] $bound]
}

# Worst setup and hold slack of every data port, in ps
set start [clock seconds]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set data_inputs [data_inputs]
set setup_ends [dict merge [output_ends max] [input_ends max $data_inputs]]
set hold_ends [dict merge [output_ends min] [input_ends min $data_inputs]]
set out [open $out_file w]
puts $out [join {port direction setup_ps setup_bound hold_ps hold_bound} \t]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set named [expr {$name in $excepted}]
    lassign [port_figure $setup_ends $name] setup setup_bound
    lassign [port_figure $hold_ends $name] hold hold_bound
    puts $out [join [list $name [get_property $port direction] $setup [expr {$setup_bound || $named}] \
        $hold [expr {$hold_bound || $named}]] \t]
    incr count
}
close $out
puts "port timing: $side $mode $corner, $count ports, [llength $excepted] named by exceptions, in [expr {[clock seconds] - $start}] s, written to $out_file"
