# Worst slack under a delivered mode SDC

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count

foreach name {HANDOFF_DIR FINAL_DB HANDOFF_MODE HANDOFF_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stage_error "$name is not set" }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_DIR)/spef/pupil_tracker.$corner.spef
set sdc_file $::env(HANDOFF_DIR)/sdc/pupil_tracker.$mode.sdc
foreach file [list $::env(FINAL_DB) $spef $sdc_file] {
    if {![file readable $file]} { stage_error "$file is missing" }
}

# Load one corner with its parasitics, then the delivered constraints
read_libraries [list $corner $corner]
read_db $::env(FINAL_DB)
utl::teeStringBegin
read_spef -corner $corner $spef
set log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|ERROR|Error).*$} $log line]} { stage_error "reading $spef: $line" }
read_constraints

# Report both checks, in ps from the timer's seconds
set slacks {}
foreach delay {max min} {
    set value [sta::worst_slack_cmd $delay]
    if {![string is double -strict $value] || abs($value) > 1e-6} { stage_error "$mode at $corner has no timed $delay path" }
    lappend slacks [expr {$value * 1e12}]
}
lassign $slacks setup hold
puts [format "sdc slack: %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
