# Layout flow constraints

set sdc_dir [file dirname [info script]]
set clk_period 1000
source $sdc_dir/clocks.sdc

# Hold scan test and BIST off as in mission mode. scan_en stays free, unlike in
# the func mode, so that repair also sees the shift paths through the chains and
# their lockup latches and closes their hold.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins u_mbist.u_select_buf.u_buf/Y]

source $sdc_dir/ports.sdc
source $sdc_dir/resets_async.sdc
source $sdc_dir/crossings_ring.sdc
source $sdc_dir/crossings_tap.sdc

# Give scan_en the shift period. It switches only in shift mode, where the
# shift SDC times it at the 10 ns tester period without an exception, and every
# at-speed mode holds it by case analysis, so a 1 GHz check on it is never real.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# Leave scan_en out of the clk to ring_clk bound. It reaches ring_clk flops only
# in shift mode, where the shift SDC times it against ring_clk at 10 ns.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
