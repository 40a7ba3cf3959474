# Array constraints at 833 ps, scan shift

# Shift clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]
set_case_analysis 1 [get_ports scan_en]

# Reset pins
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Crossings
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_fab -clock_pins] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [all_registers -clock clk_core -clock_pins] -to [get_clocks clk_fab]
