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

# Drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 29.1 [get_ports {out_data[*]}]
set_load 25.1 [get_ports out_valid]
set_load 22.2 [get_ports in_credit]
set_load 39.3 [get_ports {cfg_rdata[*]}]
set_load 22.6 [get_ports sts_busy]
set_load 16.5 [get_ports {scan_out[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Links
# Earliest arrivals and hold requirements are those of functional mode, since the same registers launch and capture.
# The latest stay at 2000 ps, far beyond any arrival that the shift period can meet.
set_input_delay {*}$core_outside -max 2000 [get_ports {in_data[*]}]
set_input_delay {*}$core_outside -min -4.7 [get_ports {in_data[*]}]
set_input_delay {*}$core_outside -max 2000 [get_ports in_valid]
set_input_delay {*}$core_outside -min 3.1 [get_ports in_valid]
set_input_delay {*}$core_outside -max 2000 [get_ports out_credit]
set_input_delay {*}$core_outside -min -8.9 [get_ports out_credit]
set_output_delay {*}$core_outside -max 2000 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -min -44.7 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports out_valid]
set_output_delay {*}$core_outside -min -40.4 [get_ports out_valid]
set_output_delay {*}$core_outside -max 2000 [get_ports in_credit]
set_output_delay {*}$core_outside -min -58.2 [get_ports in_credit]

# Configuration, status and reset
set_input_delay {*}$core_outside -max 2000 [get_ports {cfg_addr[*]}]
set_input_delay {*}$core_outside -min -14.0 [get_ports {cfg_addr[*]}]
set_input_delay {*}$core_outside -max 2000 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$core_outside -min -31.6 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 2000 [get_ports cfg_valid]
set_input_delay {*}$core_outside -min -4.6 [get_ports cfg_valid]
set_input_delay {*}$core_outside -max 2000 [get_ports cfg_write]
set_input_delay {*}$core_outside -min 3.8 [get_ports cfg_write]
set_input_delay {*}$core_outside -max 2000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 16.3 [get_ports rst_n]
set_output_delay {*}$core_outside -max 2000 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core_outside -min -16.3 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports sts_busy]
set_output_delay {*}$core_outside -min 41.4 [get_ports sts_busy]

# Scan chains
# Every chain comes straight from the array's scan ports, whose shift budgets of 2000 ps the top's buffers lengthen.
set_input_delay {*}$core_outside -max 2219.1 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min -36.4 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2176.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min -21.4 [get_ports {scan_out[*]}]
