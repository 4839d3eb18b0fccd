# Clock slew at one corner and mode

source flow/settings.tcl
source flow/checks.tcl
set database $::env(FINAL_DB)
set step $::env(SLEW_STEP)
set spef $::env(SLEW_SPEF)

# Take the corner's Liberty in place of SS, the macros keep their only view
if {$step ne "extract"} {
    set corner [expr {$step eq "check" ? $::env(SLEW_CORNER) : "SS"}]
    set cell_libs [lmap lib $cell_libs { string map [list _SS_ _${corner}_] $lib }]
    set wrapper_libs [lmap lib $wrapper_libs { string map [list _SS_ _${corner}_] $lib }]
}
read_libraries
read_db $database
set block [ord::get_db_block]

# Extract once for every run
if {$step eq "extract"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
        puts "FAIL clock_slew: $database has no routed net to extract"
        exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "clock_slew: $routed routed nets extracted to $spef"
    exit 0
}

# Record the clock-path limits as the SDC sets them
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    set value ""
    set objects {}
    foreach arg $args {
        if {[string match -* $arg]} continue
        if {$value eq "" && [string is double -strict $arg]} { set value $arg } else { lappend objects $arg }
    }
    if {"-clock_path" in $args} {
        foreach clock [concat {*}$objects] {
            set name [get_name $clock]
            if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} { dict set clock_limits $name $value }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_constraints

# Hold a mode without limits of its own to the tightest that any mode sets
if {$step eq "limits"} {
    dict for {clock limit} $clock_limits { puts "LIMIT $clock $limit" }
    exit 0
}
foreach {clock limit} $::env(SLEW_LIMITS) {
    if {![dict exists $clock_limits $clock] || $limit < [dict get $clock_limits $clock]} { dict set clock_limits $clock $limit }
}
set_propagated_clock [all_clocks]
if {$::env(SLEW_PARASITICS) eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate"
} else {
    read_spef $spef
    set source "extracted parasitics"
}

# Compare every clock network pin with the limit of its clocks
set mode $::env(SLEW_MODE)
set checked 0
set over {}
set worst_slack 1e30
set worst ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set limit ""
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_limits $name] && ($limit eq "" || [dict get $clock_limits $name] < $limit)} { set limit [dict get $clock_limits $name] }
    }
    if {$limit eq ""} continue
    incr checked
    set slew [get_property $pin slew_max]
    set slack [expr {$limit - $slew}]
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst [format "%.1f ps at %s against %s ps" $slew [get_full_name $pin] $limit]
    }
    if {$slack < 0} { lappend over [get_full_name $pin] }
}
set detail "$checked clock pins under [dict size $clock_limits] clock limits ([join [lmap {c l} $clock_limits { string cat $c " " $l }] {, }]), worst $worst, $source"
if {$checked == 0} {
    puts "FAIL clock_slew $mode $corner: no clock pin falls under a limit, $detail"
    exit 1
}
if {[llength $over] > 0} {
    puts "FAIL clock_slew $mode $corner: [llength $over] pins over their limit, such as [lrange $over 0 4], $detail"
    exit 1
}
puts "PASS clock_slew $mode $corner: $detail"
