# Clock tree report

source flow/settings.tcl
source flow/checks.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set step [setting CLOCK_REPORT_STEP all]
set database [setting FINAL_DB build/pupil_tracker/7_final.odb]
set out [setting CLOCK_REPORT_DIR build/pupil_tracker/clock_report]
set constraints [setting CONSTRAINTS_DIR constraints]
set clock_names [setting CLOCK_REPORT_CLOCKS {clk ring_clk tck}]
set modes [setting CLOCK_REPORT_MODES {func shift capture bist tap}]
set corners [setting CLOCK_REPORT_CORNERS {SS FF}]
set jobs [setting CLOCK_REPORT_JOBS 2]
set spef_dirs [setting CLOCK_REPORT_SPEF_DIRS build/signoff/*/parasitics]
set columns {mode corner clock sinks pins min_ps max_ps mean_ps skew_ps earliest latest parasitics}

proc fail {where message} {
    puts "FAIL clock-report$where: $message"
    exit 1
}

proc say {message} {
    puts "clock-report: $message"
    flush stdout
}

# Find a corner's Liberty by the SS files' names, and return the first file that is missing
proc corner_libraries {corner {load 0}} {
    global cell_libs wrapper_libs
    set cells [lmap lib $cell_libs { string map [list _SS_ _${corner}_] $lib }]
    set wrappers [lmap lib $wrapper_libs { string map [list _SS_ _${corner}_] $lib }]
    foreach lib [concat $cells $wrappers] {
        if {![file exists $lib]} { return $lib }
    }
    if {$load} {
        set cell_libs $cells
        set wrapper_libs $wrappers
    }
    return ""
}

# Extract the routed database once
if {$step eq "extract"} {
    read_libraries
    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} { fail "" "$database has no routed net to extract" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CLOCK_REPORT_SPEF)
    say "$routed routed nets extracted to $::env(CLOCK_REPORT_SPEF)"
    exit 0
}

# Measure every clock of one mode at one corner
if {$step eq "measure"} {
    set corner $::env(CLOCK_REPORT_CORNER)
    set mode $::env(CLOCK_REPORT_MODE)
    set spef $::env(CLOCK_REPORT_SPEF)
    set where " $mode $corner"
    if {[set missing [corner_libraries $corner 1]] ne ""} { fail $where "no Liberty for the corner: $missing" }
    read_libraries
    read_db $database

    # Read the mode and its parasitics
    utl::teeStringBegin
    set status [catch { read_sdc $constraints/$mode.sdc } message]
    set sdc_log [utl::teeStringEnd]
    if {$status} { fail $where "cannot read $constraints/$mode.sdc: $message" }
    if {[regexp -line {^.*(ERROR|Error).*$} $sdc_log line]} { fail $where "$constraints/$mode.sdc: $line" }
    set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|matches? nothing).*$} $sdc_log]
    if {[llength $unmatched] > 0} {
        say "note: $mode.sdc names [llength $unmatched] objects that this database lacks, such as [lindex $unmatched 0]"
    }
    utl::teeStringBegin
    set status [catch { read_spef $spef } message]
    set spef_log [utl::teeStringEnd]
    if {$status} { fail $where "cannot read $spef: $message" }
    if {[regexp -line {^.*not found.*$} $spef_log line]} { fail $where "the parasitics do not fit $database: $line" }
    set_propagated_clock [all_clocks]

    # Report the timer's own latency first, since the pin properties below need a timed graph
    set timer_logs {}
    foreach name $clock_names {
        if {[llength [get_clocks -quiet $name]] == 0} continue
        utl::teeStringBegin
        report_clock_latency -clock [get_clocks $name] -digits 3
        dict set timer_logs $name [utl::teeStringEnd]
    }

    # Group the register and macro clock pins by clock
    set macros {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} { dict set macros [string map {\\ {}} [$instance getName]] 1 }
    }
    set latency {}
    set unmeasured {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_register_clock]} continue
        set instance [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        set sinks [expr {[dict exists $macros $instance] ? "macros" : "registers"}]
        # Take the late arrival of the rising edge, derated as the mode's SDC says, at every sink.
        # The timer's own latency report does the same, negative-edge flops included.
        set arrival [get_property $pin arrival_max_rise]
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                lappend unmeasured "[get_full_name $pin] ($name: $arrival)"
                continue
            }
            dict lappend latency "$name $sinks" [list $arrival [get_full_name $pin]]
        }
    }
    if {[llength $unmeasured] > 0} {
        fail $where "[llength $unmeasured] clock pins have no clock arrival, such as [lrange $unmeasured 0 2]"
    }

    # Write the figures of each clock
    file mkdir $out/parts
    set part [open $out/parts/${mode}_$corner.partial w]
    set problems {}
    foreach name $clock_names {
        if {[llength [get_clocks -quiet $name]] == 0} {
            lappend problems "clock $name is not defined"
            continue
        }
        if {![dict exists $latency "$name registers"]} {
            lappend problems "clock $name reaches no register clock pin"
            continue
        }
        set groups {}
        foreach sinks {registers macros} {
            if {[dict exists $latency "$name $sinks"]} { dict set groups $sinks [dict get $latency "$name $sinks"] }
        }
        dict set groups all [concat {*}[dict values $groups]]
        set summary {}
        foreach sinks {registers macros all} {
            if {![dict exists $groups $sinks]} {
                puts $part [join [list $mode $corner $name $sinks 0 - - - - - - $spef] \t]
                continue
            }
            set sorted [lsort -real -index 0 [dict get $groups $sinks]]
            set count [llength $sorted]
            set earliest [lindex $sorted 0]
            set latest [lindex $sorted end]
            set total 0.0
            foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
            set min [lindex $earliest 0]
            set max [lindex $latest 0]
            set row [list $mode $corner $name $sinks $count [format %.1f $min] [format %.1f $max] [format %.1f [expr {$total / $count}]] \
                [format %.1f [expr {$max - $min}]] [lindex $earliest 1] [lindex $latest 1] $spef]
            puts $part [join $row \t]
            if {$sinks ne "all"} { lappend summary [format "%d %s %.1f to %.1f ps (mean %.1f)" $count $sinks $min $max [expr {$total / $count}]] }
            if {$sinks eq "all"} {
                set all_max $max
                set skew [expr {$max - $min}]
            }
        }
        say "$mode $corner $name: [join $summary {, }], skew [format %.1f $skew] ps"

        # Compare the largest latency with the timer's
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} [dict get $timer_logs $name] -> timer_min timer_max]} {
            lappend problems "no rising-edge latency from report_clock_latency for $name"
        } elseif {abs($timer_max - $all_max) > 0.01} {
            lappend problems "the timer's largest latency of $name is $timer_max ps, the pins' $all_max ps"
        }
    }
    close $part
    if {[llength $problems] > 0} { fail $where [join $problems {; }] }
    file rename -force $out/parts/${mode}_$corner.partial $out/parts/${mode}_$corner.tsv
    exit 0
}

if {$step ne "all"} { fail "" "unknown step $step" }

# Check the inputs before any session starts
if {![file exists $database]} { fail "" "$database is missing" }
foreach mode $modes {
    if {![file exists $constraints/$mode.sdc]} { fail " $mode" "$constraints/$mode.sdc is missing" }
}
foreach corner $corners {
    if {[set missing [corner_libraries $corner]] ne ""} { fail " $corner" "no Liberty for the corner: $missing" }
}
file delete -force $out/parts
file mkdir $out/parts

# Take each corner's parasitics from a sign-off run of this database, else extract them
set digest [lindex [exec sha256sum $database] 0]
set extracted $out/extracted.spef
set spefs {}
foreach corner $corners {
    set found {}
    foreach folder [glob -nocomplain -type d $spef_dirs] {
        set report [file dirname $folder]/report.json
        if {![file exists $folder/$corner.spef] || ![file exists $report]} continue
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {[string first "\"$digest\"" $text] >= 0} { lappend found [list [file mtime $folder/$corner.spef] $folder/$corner.spef] }
    }
    if {[llength $found] > 0} {
        dict set spefs $corner [lindex [lsort -integer -index 0 $found] end 1]
        say "$corner: parasitics of this database from [dict get $spefs $corner]"
    } else {
        dict set spefs $corner $extracted
        say "$corner: no sign-off parasitics of this database, extracting"
    }
}
if {$extracted in [dict values $spefs]} {
    set ::env(CLOCK_REPORT_STEP) extract
    set ::env(CLOCK_REPORT_SPEF) $extracted
    if {[catch { exec openroad -no_init -threads 1 -exit [info script] > $out/extract.log 2>@1 }]} {
        fail "" "extraction of $database failed, log in $out/extract.log"
    }
}

# Run one session per mode and corner, a few at a time
proc relay {channel name} {
    global running logs out
    while {[gets $channel line] >= 0} {
        puts [dict get $logs $name] $line
        if {[regexp {^(clock-report:|FAIL)} $line]} {
            puts $line
            flush stdout
        }
    }
    if {![eof $channel]} return
    fconfigure $channel -blocking 1
    if {[catch { close $channel }]} { say "$name: session failed, log in $out/$name.log" }
    close [dict get $logs $name]
    incr running -1
}

set running 0
set logs {}
set sessions {}
foreach corner $corners {
    foreach mode $modes { lappend sessions [list $mode $corner] }
}
foreach session $sessions {
    lassign $session mode corner
    while {$running >= $jobs} { vwait running }
    set name ${mode}_$corner
    set ::env(CLOCK_REPORT_STEP) measure
    set ::env(CLOCK_REPORT_MODE) $mode
    set ::env(CLOCK_REPORT_CORNER) $corner
    set ::env(CLOCK_REPORT_SPEF) [dict get $spefs $corner]
    dict set logs $name [open $out/$name.log w]
    say "$mode at $corner: measuring"
    set channel [open "|openroad -no_init -threads 1 -exit [info script] 2>@1" r]
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list relay $channel $name]
    incr running
}
while {$running > 0} { vwait running }

# Join the parts and fail on any clock, mode or corner left unmeasured
set table [open $out/clock_report.tsv w]
puts $table [join $columns \t]
set missing {}
foreach corner $corners {
    foreach mode $modes {
        set path $out/parts/${mode}_$corner.tsv
        if {![file exists $path]} {
            lappend missing "$mode at $corner"
            continue
        }
        set channel [open $path]
        set rows [split [string trim [read $channel]] \n]
        close $channel
        foreach name $clock_names {
            if {[llength [lsearch -all -regexp $rows "^$mode\t$corner\t$name\t"]] != 3} { lappend missing "$name in $mode at $corner" }
        }
        foreach row $rows { puts $table $row }
    }
}
close $table

# Summarize all sinks of each clock
say "latency of the rising edge at register and macro clock pins, in ps"
say [format "%-8s %-7s %-9s %6s %8s %8s %8s %8s" mode corner clock pins min max mean skew]
set channel [open $out/clock_report.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 3] ne "all"} continue
    say [format "%-8s %-7s %-9s %6s %8s %8s %8s %8s" {*}[lrange $fields 0 2] {*}[lrange $fields 4 8]]
}
close $channel
if {[llength $missing] > 0} {
    fail "" "[llength $missing] not measured: [join $missing {, }]; table in $out/clock_report.tsv"
}
say "PASS every clock measured in [llength $modes] modes at [llength $corners] corners, table in $out/clock_report.tsv"
