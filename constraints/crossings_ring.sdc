# Crossings between clk and ring_clk

# Bound the ring request level with its held address and data into the core to one core cycle.
# The clocks are asynchronous here, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the acknowledge and core ready levels with the held read data into the ring port to one core cycle.
# The clocks are asynchronous here, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
