# Array constraints, scan shift

# Compute clock at the shift rate
# Keep the functional period beside it, because the reset and crossing bounds below are those of functional mode.
set core_period 833
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Fabric clock at the shift rate
# Keep the functional period here too, for the fabric reset bound.
set fabric_period 1667
create_clock -name clk_fab -period 5000 [get_ports clk_fab]
set_clock_uncertainty -setup 50 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# Shift
# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% each way, because their timing view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# Ingress, egress and register port on the fabric clock
set_input_delay {*}$fab_outside -max 2000 [get_ports {ing_valid ing_addr[*] ing_data[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ing_valid ing_addr[*] ing_data[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {egr_valid egr_last egr_data[*] reg_ack reg_err reg_rdata[*] reg_irq}]
set_output_delay {*}$fab_outside -min 0 [get_ports {egr_valid egr_last egr_data[*] reg_ack reg_err reg_rdata[*] reg_irq}]

# Scan chains on the compute clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan chain on the fabric clock
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[17]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[17]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[17]}]

# Reset pins
# Give each reset pin an arrival at its own clock, so the bounds below have a path to act on.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
# Bound the compute reset pin, which is asynchronous and enters a two-flop synchronizer in each domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Drop its hold check, which means nothing for an asynchronous pin.
set_false_path -hold -from [get_ports rst_core_n]
# Bound the fabric reset pin alike, to one fabric period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fab_n]
# Drop its hold check as well.
set_false_path -hold -from [get_ports rst_fab_n]

# Crossings from the fabric clock to the compute clock
# Bound them as in functional mode. The clocks stay asynchronous in shift, and the chains never cross between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Drop the hold checks of paths that start at a register, since the two clocks are asynchronous. Input ports whose
# delay is given on clk_fab keep theirs.
set_false_path -hold -from [all_registers -clock clk_fab -clock_pins] -to [get_clocks clk_core]

# Crossings from the compute clock to the fabric clock
# Bound them as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Drop the hold checks of paths that start at a register, since the two clocks are asynchronous. Input ports whose
# delay is given on clk_core keep theirs.
set_false_path -hold -from [all_registers -clock clk_core -clock_pins] -to [get_clocks clk_fab]
