# Scan shift mode

set sdc_dir [file dirname [info script]]
set clk_period 10000
source $sdc_dir/clocks.sdc

# Hold scan test on. scan_en stays a timed port, because an ICG whose test enable is held at 1
# passes no rising edge in the timer, and every gated flop would then lose its shift hold check.
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/ports.sdc
source $sdc_dir/resets_scan.sdc

# The tester drives clk and ring_clk from one source here, so the chains' lockup latches between
# them are timed like any other path, and only the TAP crossings keep their bound.
source $sdc_dir/crossings_tap.sdc

# Leave out the functional data paths between clk and ring_clk. While scan_en is 1 every flop
# loads its SI pin, so a path that ends on a D pin carries no shift data. The scan paths from
# the lockup latches into SI, and scan_en into SE, stay timed.
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk] -through [get_pins */D]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk] -through [get_pins */D]
