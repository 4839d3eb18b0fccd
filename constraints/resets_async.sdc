# Asynchronous resets

# Give rst_n its clock with no delay outside, so that the bound below counts from the pin
set_input_delay {*}$at_clk -max 0 [get_ports rst_n]
set_input_delay {*}$at_clk -min [expr {-$::input_hold_margin}] [get_ports rst_n]

# Bound each reset port into its synchronizer's first stage, the only register that it reaches while test_mode is 0.
# The ports are asynchronous to every clock, so hold is not checked. ring_rst_n keeps the
# register port's 4 ns input budget, so its bound is those 4 ns outside and 1 ns inside.
# The layout flow sets reset_hold_timed to 1: capture and shift mode time the
# same ports into the same stage as tester inputs, with a hold check, since
# test_mode passes the resets around their synchronizers there.
if {![info exists ::reset_hold_timed]} { set ::reset_hold_timed 0 }
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins *u_stage1/D]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins *u_stage1/D]
if {!$::reset_hold_timed} {
    set_false_path -hold -from [get_ports rst_n] -to [get_pins *u_stage1/D]
    set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins *u_stage1/D]
}
