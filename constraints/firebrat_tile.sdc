# Tile constraints, functional mode

# Compute clock
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Each output carries the largest load that its port meets in the routed release 1.2 array, pin capacitance and wire,
# with 20% for the next top's wiring. The budgets below come from release 1.1, whose noise cures had cut these nets short.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 26.6 [get_ports {out_data[*]}]
set_load 25.1 [get_ports out_valid]
set_load 22.2 [get_ports in_credit]
set_load 27.4 [get_ports {cfg_rdata[*]}]
set_load 22.6 [get_ports sts_busy]
set_load 16.5 [get_ports {scan_out[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# West link
# Data from the neighbour's link registers reaches the tile no earlier than 29 ps after its mean clock arrival, so hold
# is fixed against that, less the margins, and not against the mean itself.
set_input_delay {*}$core_outside -max 395.8 [get_ports {in_data[*]}]
set_input_delay {*}$core_outside -min 17.2 [get_ports {in_data[*]}]
set_input_delay {*}$core_outside -max 368.2 [get_ports in_valid]
set_input_delay {*}$core_outside -min 43.7 [get_ports in_valid]
# The credit may leave up to 60 ps later than in the routed array and no earlier, as the neighbour's budget assumes.
set_output_delay {*}$core_outside -max 568.0 [get_ports in_credit]
set_output_delay {*}$core_outside -min -34.1 [get_ports in_credit]

# East link
# The stream may leave up to 60 ps later than in the routed array and no earlier, as the neighbour's budget assumes.
set_output_delay {*}$core_outside -max 538.4 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -min -29.5 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -max 565.1 [get_ports out_valid]
set_output_delay {*}$core_outside -min -40.2 [get_ports out_valid]
set_input_delay {*}$core_outside -max 322.8 [get_ports out_credit]
set_input_delay {*}$core_outside -min 22.3 [get_ports out_credit]

# Configuration and status
set_input_delay {*}$core_outside -max 490.2 [get_ports {cfg_addr[*]}]
set_input_delay {*}$core_outside -min 25.4 [get_ports {cfg_addr[*]}]
set_input_delay {*}$core_outside -max 558.8 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$core_outside -min 29.0 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 448.1 [get_ports cfg_valid]
set_input_delay {*}$core_outside -min 47.8 [get_ports cfg_valid]
set_input_delay {*}$core_outside -max 526.1 [get_ports cfg_write]
set_input_delay {*}$core_outside -min 61.0 [get_ports cfg_write]
set_output_delay {*}$core_outside -max 635.6 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core_outside -min 38.1 [get_ports {cfg_rdata[*]}]
# The register block's busy synchronizer takes sts_busy on clk_fab under the array's clk_core to clk_fab crossing bound
# of one compute period. This budget is the top's share of that bound, not of the period, so it holds only while the
# bound equals the period of clk_core above.
set_output_delay {*}$core_outside -max 283.9 [get_ports sts_busy]
set_output_delay {*}$core_outside -min 41.4 [get_ports sts_busy]

# Reset and scan enable
# Both reach every flop and clock gate through the top's buffer trees, so they arrive late in the period.
set_input_delay {*}$core_outside -max 543.7 [get_ports rst_n]
set_input_delay {*}$core_outside -min 108.8 [get_ports rst_n]
set_input_delay {*}$core_outside -max 386.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 46.8 [get_ports scan_en]

# Scan chains
# Every chain comes straight from the array's scan ports, whose own budgets count from the top's mean arrival. That is
# earlier than this tile's, so a chain input can change just before the tile's mean.
set_input_delay {*}$core_outside -max 462.4 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min -3.9 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 569.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 1.0 [get_ports {scan_out[*]}]
