# Tile constraints that read files outside the hand-off folder

# Compute clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 636.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]

# Scan budgets kept beside the project's constraints
read_sdc ../../constraints/firebrat_tile_scan.sdc
