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

# Bound the functional data paths between clk and ring_clk as in the other modes, without a
# hold check. While scan_en is 1 every flop loads its SI pin, so a path that ends on a D pin
# carries no shift data. The scan paths from the lockup latches into SI, and scan_en into SE,
# stay timed as related.
set ring_data_pins [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "name == D"]
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_data_pins
set_false_path -hold -from [get_clocks clk] -to $ring_data_pins
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins
