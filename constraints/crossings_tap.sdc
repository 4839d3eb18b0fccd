# Crossings between clk and tck

# Bound the BIST start and clear levels with the held order bit into the core to one core cycle.
# The clocks are asynchronous in every mode, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Bound the BIST done level with the held status into the TAP to one core cycle.
# The clocks are asynchronous in every mode, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
