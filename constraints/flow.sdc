# Layout flow constraints

set sdc_dir [file dirname [info script]]
set clk_period 1000
source $sdc_dir/clocks.sdc

# Hold nothing by case analysis. scan_en, test_mode and the banks' BIST selects
# stay free, unlike in the func mode, so that repair also sees the shift paths
# through the chains and their lockup latches, the resets that test_mode passes
# around their synchronizers in capture, and the select nets of BIST.

# Time no path from test_mode itself. It is static in every mode, where each
# mode's SDC holds it by case analysis, so its own paths are never real.
set_false_path -from [get_ports test_mode]

# Repair input hold 20 ps beyond the budget. The flow's placement estimate made
# the wires from the input pins to their port buffers about twice as slow as
# extraction later did (cam_in_valid: 132 ps against 76 ps at SS in run
# layout-3), so hold repair left ports short that sign-off then missed by up to
# 28 ps. The margin is paid at FF, where delay cells are about 2.3 times
# faster than at SS: at 50 ps, hold repair put 11 buffers before a camera input
# flop and broke its setup at SS by 80 ps. Sign-off's modes time the budget
# itself (input_hold_margin 0), and so does the ECO stage, which times
# extracted wires.
if {![info exists ::input_hold_margin]} { set ::input_hold_margin 20 }

# Time the reset ports' hold into their synchronizers' first stages, which the
# func mode leaves unchecked as asynchronous, because capture and shift mode
# check it with test_mode passing the resets around the synchronizers.
set ::reset_hold_timed 1

source $sdc_dir/ports.sdc
source $sdc_dir/resets_async.sdc
source $sdc_dir/crossings_ring.sdc
source $sdc_dir/crossings_tap.sdc

# Give scan_en the shift period. It switches only in shift mode, where the
# shift SDC times it at the 10 ns tester period without an exception, and every
# at-speed mode holds it by case analysis, so a 1 GHz check on it is never real.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# Give the scan inputs the shift period too. A flop loads SI only while scan_en
# is 1, which only shift mode allows, at the 10 ns tester period, so a 1 GHz
# setup check on SI is never real. The hold check stays at the launch edge.
# Synthesis and the floorplan have no scan flops yet.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
    set_multicycle_path 10 -setup -to $scan_inputs
    set_multicycle_path 9 -hold -to $scan_inputs
}

# Leave scan_en out of the clk to ring_clk bound. It reaches ring_clk flops only
# in shift mode, where the shift SDC times it against ring_clk at 10 ns.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
