# Timing ECO on the routed database
#
# The stage mends the last setup, hold and slew misses by threshold-voltage
# swaps alone (flow/vt_swap.tcl): the three flavours share outline and pins, so no
# wire changes and the routed database stays as the router left it. Buffers or
# resizing would need routing again, and the detailed router in a new session
# takes up every net of the design: on run layout-1's routed database, 40 nets
# to route again took 12 minutes of pin access, track assignment of all
# 958,000 guide wires and 18 minutes and 37 GB for the first 30% of its first
# iteration on four threads (runs/layout-3.rst). A miss that swaps cannot mend
# is left to sign-off, which reports it.

source flow/settings.tcl
source flow/checks.tcl
source flow/vt_swap.tcl
set_thread_count $thread_count

# Setup slack in ps that a hold swap may not take a path below, and the most
# passes of each kind of swap
set eco_setup_floor 10
set eco_passes 6

# Setup slack in ps that the setup swaps aim for. Run layout-4's stage left
# cam_in_data[272] at +0.1 ps by its own figures, and sign-off read -0.9 ps on
# the same database; after many swaps in one session the stage's setup figures
# drift (see the report below), so the swaps aim a little above zero.
set eco_setup_target 5

read_libraries $timing_corners
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
# Extracted wires need no margin on the input budgets (flow SDC)
set ::input_hold_margin 0
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The master of every cell as routed, to list what the swaps change
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Extract the routed wires and read them at both corners. Extraction drops the
# router's patches (min-area and via-enclosure fills), so this session's
# database is never written: flow/eco_apply.tcl makes the swaps on the routed
# database as read from disk.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/7_eco.spef
write_spef $spef
foreach {corner process} $timing_corners {
    read_spef -corner $corner $spef
}
reread_constraints

# Time rst_n at the tester budget of scan capture as well. The flow SDC gives
# rst_n the func mode's asynchronous bound, with no delay outside the pin, but
# in capture test_mode passes it around the synchronizer to the banks' reset
# flops, and the capture SDC gives it 40% of the period outside (Pupil tracker
# interface, Reset). Run layout-4 missed capture setup there by 10.7 ps at SS
# (rst_n to u_ts_bank[1].u_reset.u_flop), which the stage did not see. The
# hold budget is the same. The func bound into the synchronizer's first stage,
# a max delay that ignores clock latency, would count the tester budget from
# the ideal edge and miss by about 185 ps, which no mode checks: capture times
# that path as the other reset paths. OpenSTA has no reset_path, so this
# session leaves that one setup check out; sign-off times it in every mode.
set clk_period 1000
set at_clk [at_mean_arrival clk]
source [file join [file dirname $sdc_file] resets_scan.sdc]
set_false_path -setup -from [get_ports rst_n] -to [get_pins *u_stage1/D]

# Port budgets at each corner as sign-off counts them. The SDC counts every
# port budget from one register's clock pin, the one nearest the mean clock
# arrival, chosen when the SDC is read. Sign-off reads the SDC on the final
# layout, one corner per session; this session chose its register before the
# swaps, and hold swaps of clock buffers move both that register's latency and
# the mean. On run layout-6 the stage's register (u_ts_bank[1].u_bank.
# s1_addr[9]) ended 4.2 ps earlier and the mean 2.7 ps later at SS; sign-off's
# register arrived 8.1 ps after the stage's, so the stage saw every input
# setup check 8.1 ps better than sign-off: it left cam_in_data[96] at
# +5.4 ps and sign-off read -2.7 ps (func, capture, bist and tap at SS).
#
# So before every pass of swaps each referenced budget is moved by its
# register's offset from the mean arrival, taking at each check the corner
# that makes it hardest: input max by the smallest offset, input min by the
# largest, output max by the largest and output min by the smallest. The clock
# leaf buffers ahead of the reference registers, and their parents, are kept
# out of the swaps, since a swap there would move every port budget at once
# inside a pass. The budgets as the SDC set them are kept, so each move starts
# from them.
set port_budgets {}
proc align_port_budgets {} {
    global build_dir port_budgets
    if {[llength $port_budgets] == 0} {
        set sdc $build_dir/7_eco_ports.sdc
        write_sdc -no_timestamp $sdc
        set in [open $sdc]
        set lines [split [read $in] \n]
        close $in
        file delete $sdc
        foreach line $lines {
            if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command value rest]} continue
            if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference]} continue
            if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
                stage_error "a referenced port budget without a clock: $line"
            }
            if {![regexp {\s-(min|max)\s} $rest -> side]} { stage_error "a port budget without -min or -max: $line" }
            lappend port_budgets [list $command $value $rest $clock $reference $side]
        }
        if {[llength $port_budgets] == 0} { stage_error "no referenced port budget in the SDC as written" }
        set kept {}
        foreach budget $port_budgets {
            set reference [lindex $budget 4]
            set leaf [clock_leaf $reference]
            if {$leaf eq ""} { stage_error "no clock buffer drives $reference" }
            foreach buffer [list $leaf [clock_parent $leaf]] { if {$buffer ne ""} { dict set kept $buffer 1 } }
        }
        set ::vt_kept_cells $kept
        puts "ECO: [llength $port_budgets] referenced port budgets; clock buffers kept out of the swaps: [dict keys $kept]"
    }
    # Latencies of every register at each corner, and their mean per clock
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set offsets {}
    foreach budget $port_budgets {
        lassign $budget command value rest clock reference side
        if {![dict exists $offsets $clock,$reference]} {
            if {![dict exists $latencies $clock]} { stage_error "$clock reaches no register" }
            set pins [dict get $latencies $clock]
            set sums {}
            dict for {pin corners} $pins {
                dict for {corner time} $corners {
                    dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
                }
            }
            set pin [sta::find_pin $reference]
            if {$pin eq "NULL" || ![dict exists $pins $pin]} {
                stage_error "$reference, the reference of $clock's port budgets, is no register clock pin of $clock"
            }
            set off {}
            dict for {corner time} [dict get $pins $pin] {
                lappend off [sta::time_sta_ui [expr {$time - [dict get $sums $corner] / [dict size $pins]}]]
            }
            if {[llength $off] != [dict size $sums]} { stage_error "$reference has no arrival at every corner" }
            set low [tcl::mathfunc::min {*}$off]
            set high [tcl::mathfunc::max {*}$off]
            dict set offsets $clock,$reference [list $low $high]
            puts [format "ECO: %s's port budgets count from %s, %+.1f to %+.1f ps from the mean arrival" \
                $clock $reference $low $high]
        }
        lassign [dict get $offsets $clock,$reference] low high
        # Input: the data leaves at the register's arrival plus the budget.
        # Output: the data is due at the register's arrival less the budget.
        switch $command,$side {
            set_input_delay,max  { set shift [expr {-$low}] }
            set_input_delay,min  { set shift [expr {-$high}] }
            set_output_delay,max { set shift $high }
            set_output_delay,min { set shift $low }
        }
        eval [list $command [expr {$value + $shift}]] $rest
    }
}
proc vt_pass_start {} { align_port_budgets }
align_port_budgets

proc report_state {when} {
    lassign [timing_state] setup_ws setup_tns hold_ws hold_tns
    puts [format "ECO: %s, setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps, SLVT %.1f%%" \
        $when [expr {$setup_ws * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_ws * 1e12}] \
        [expr {$hold_tns * 1e12}] [expr {[slvt_share] * 100}]]
}
report_state before
set report $report_dir/7_eco_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report

# Hold first, since it fails the chip at any clock; then setup, with the hold
# target as its floor; then hold once more for what the setup swaps took.
set hold_target [expr {$eco_hold_margin * 1e-12}]
set setup_target [expr {$eco_setup_target * 1e-12}]
set hold_floor $hold_target
set setup_floor [expr {$eco_setup_floor * 1e-12}]
set swaps [vt_repair min $hold_target $setup_floor $max_slvt_share $eco_passes]
report_state "after $swaps hold swaps"
set swaps [vt_repair max $setup_target $hold_floor $max_slvt_share $eco_passes]
report_state "after $swaps setup swaps"

# Port skew: sign-off holds every register on a port path within 5% of the
# period (at least 30 ps) of its clock's mean arrival over all registers, at
# every corner. Scan stitching, after the clock tree stage, makes each chain's
# first flop a port register (its scan input takes a scan_in port) wherever it
# sits in the tree: on run layout-11b the head of chain 4
# (u_gate.u_slots.column_stamp[21][8], behind its column's RVT clock gate) was
# clocked 51.8 ps after the mean at SS. The cells on such a register's clock
# path are swapped one flavour faster (or slower for an early one) until it is
# within 80% of the limit, and the swapped cells are then kept out of the hold
# swaps that follow, which would slow them again. The at-speed modes (func,
# capture, bist, tap) hold scan_en and test_mode by case analysis, so their
# paths make no port registers there; in shift mode, where scan_en reaches
# every flop, the shift clock's period sets the limit.
set port_skew_held {scan_en test_mode}
set port_skew_limits {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    dict set port_skew_limits [get_name $clock] [expr {max(0.05 * [get_property $clock period], 30.0) * 1e-12}]
}
set skew_cells [vt_port_skew_repair $port_skew_limits $port_skew_held 0.8 $setup_floor $hold_floor $max_slvt_share]
foreach cell $skew_cells { dict set ::vt_kept_cells $cell 1 }
report_state "after [llength $skew_cells] port skew swaps"
set swaps [vt_repair min $hold_target $setup_floor $max_slvt_share $eco_passes]
report_state "after $swaps more hold swaps"
set offsets [port_register_offsets [port_registers $port_skew_held]]
set worst ""
dict for {name record} $offsets {
    if {$worst eq "" || abs([lindex $record 1]) > abs([lindex [dict get $offsets $worst] 1])} { set worst $name }
}
puts [format "ECO: largest port register offset from its clock's mean, %s on %s, %+.1f ps" \
    $worst [lindex [dict get $offsets $worst] 0] [expr {[lindex [dict get $offsets $worst] 1] * 1e12}]]

# Slew last: a pin over its limit gets its net's driver one flavour faster,
# kept only where the pin's slew falls and setup and hold stay above their
# floors. Run layout-4 left one net over the limit at SS: chain 15's last flop
# drives its camera output inverter and the scan_out[15] port buffer 98 um
# away, a wire that repair on estimated wires had not seen.
set swaps [vt_slew_repair $setup_floor $hold_floor $max_slvt_share]
report_state "after $swaps slew swaps"
align_port_budgets
report_state "with the port budgets at the last clock latencies"

# Report from the wires as routed. After many swaps in one session the setup
# figures can be far off: run layout-3's stage printed -905.6 ps, and the saved
# database, read anew on the same wires, gave +2.0 ps (runs/layout-3.rst).
# Sign-off's own timing is the judge.
set timing_report $report_dir/7_eco_timing.rpt
sta::find_requireds
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
file delete $spef

# List the swaps, one "instance master" line each, in the database's names
set swap_file $build_dir/7_eco_swaps.txt
set out [open $swap_file w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} { stage_error "the swaps added instance $name" }
    if {[dict get $masters_before $name] ne $master} {
        puts $out [list $name $master]
        incr count
    }
}
close $out
puts "ECO: $count cells swapped, listed in $swap_file"
