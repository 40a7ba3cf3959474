# Array constraints, scan shift, without the bound from clk_fab to clk_core

# Shift clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]

# Reset pin
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Crossings
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
