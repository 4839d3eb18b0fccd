# Split the nets that the extracted wires show over a Liberty limit (part 4:
# extract the result and report it)
#
# Reports what is left over a slew or capacitance limit and the worst slack
# at both corners on the extracted wires of the spliced database; sign-off
# judges it. Reads the SPEF that flow/extract.tcl wrote in a session of its
# own.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries $timing_corners
read_db $build_dir/7_eco_route.odb
set ::clock_tree_built 1
set ::input_hold_margin 0
read_constraints
set_propagated_clock [all_clocks]
set spef $build_dir/7_eco_route.spef
if {![file readable $spef]} { stage_error "$spef is missing" }
foreach {corner process} $timing_corners {
    read_spef -corner $corner $spef
}
reread_constraints
check_stage 7_eco_route
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::teeStringEnd]
set pins [regexp -all -line {\(VIOLATED\)} $text]
puts "ECO route: after routing, $pins pins over a slew or capacitance limit"
set timing_report $report_dir/7_eco_route_timing.rpt
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max
report_worst_slack -min
