# Core reset in scan test

# Time rst_n as a tester input, like the scan ports, because test_mode passes it around the synchronizer
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
