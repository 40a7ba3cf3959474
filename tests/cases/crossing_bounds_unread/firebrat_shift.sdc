# Array constraints, scan shift, with the clocks grouped apart

# Shift clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]

# Reset pin
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]

# Crossings
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks clk_fab]
