# Tile constraints, functional mode

# Compute clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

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

# West link, 30% of the period inside the tile
set_input_delay {*}$core_outside -max 636.3 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 636.3 [get_ports in_credit]
set_output_delay {*}$core_outside -min 0 [get_ports in_credit]

# East link, 30% of the period inside the tile
set_output_delay {*}$core_outside -max 636.3 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_outside -max 636.3 [get_ports out_credit]
set_input_delay {*}$core_outside -min 0 [get_ports out_credit]

# Configuration and status, 30% of the period inside the tile
set_input_delay {*}$core_outside -max 636.3 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core_outside -max 636.3 [get_ports {cfg_rdata[*] sts_busy}]
set_output_delay {*}$core_outside -min 0 [get_ports {cfg_rdata[*] sts_busy}]

# Reset and scan enable
# Both reach every flop and clock gate, so half the period stays inside the tile for their buffer trees.
set_input_delay {*}$core_outside -max 455 [get_ports {rst_n scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en}]

# Scan chains
set_input_delay {*}$core_outside -max 636.3 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 636.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
