# Array constraints at 833 ps, functional mode, with the crossing from clk_core made false from its registers

# Compute clock
set core_period 833
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Fabric clock
set fabric_period 1667
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max [expr {round(0.2 * $core_period)}] [get_ports scan_en]

# Reset pins
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fab_n]

# Crossings
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_fab -clock_pins] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -from [all_registers -clock clk_core -clock_pins] -to [get_clocks clk_fab]
