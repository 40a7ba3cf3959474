# Tile constraints, scan shift

# Compute clock at the shift rate
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Shift
# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Links
set_input_delay {*}$core_outside -max 2000 [get_ports {in_valid in_data[*] out_credit}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*] out_credit}]
set_output_delay {*}$core_outside -max 2000 [get_ports {in_credit out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_credit out_valid out_data[*]}]

# Configuration, status and reset
set_input_delay {*}$core_outside -max 2000 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set_output_delay {*}$core_outside -max 2000 [get_ports {cfg_rdata[*] sts_busy}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_rdata[*] sts_busy}]

# Scan chains
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
