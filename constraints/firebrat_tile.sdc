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
# Each output carries the largest net that its port meets in a routed array, pin capacitance and wire, with 20% for the
# next top's wiring. The stream takes its net from round H1 of release 1.5.1 at 833 ps (24.2 fF), the read data from run
# F14 and the others from run F5, whose loads cover round H1's nets with their 20%.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 29.1 [get_ports {out_data[*]}]
set_load 25.1 [get_ports out_valid]
set_load 22.2 [get_ports in_credit]
set_load 39.3 [get_ports {cfg_rdata[*]}]
set_load 22.6 [get_ports sts_busy]
set_load 16.5 [get_ports {scan_out[*]}]

# Port budgets from the mean clock arrival
# Every budget comes from the routed array of round H1 of release 1.5.1 at 833 ps, timed flat, with a 45 ps margin for the
# next top's tree: 1.2 times the 36.9 ps spread of that array's tile clock pins at FF.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# West link
# Data from the neighbour's link registers reaches the tile no earlier than 40 ps after its mean clock arrival, so hold
# is fixed against that, less the margin, and not against the mean itself.
set_input_delay {*}$core_outside -max 375.3 [get_ports {in_data[*]}]
set_input_delay {*}$core_outside -min -4.7 [get_ports {in_data[*]}]
set_input_delay {*}$core_outside -max 330.2 [get_ports in_valid]
set_input_delay {*}$core_outside -min 3.1 [get_ports in_valid]
# The credit may leave up to 60 ps later than in the routed array and no earlier, as the neighbour's budget assumes.
set_output_delay {*}$core_outside -max 501.5 [get_ports in_credit]
set_output_delay {*}$core_outside -min -58.2 [get_ports in_credit]

# East link
# The stream may leave up to 60 ps later than in the routed array, as the neighbour's budget assumes, and no earlier than
# there less the margin, so that the neighbour's entries hold.
set_output_delay {*}$core_outside -max 462.3 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -min -44.7 [get_ports {out_data[*]}]
set_output_delay {*}$core_outside -max 513.7 [get_ports out_valid]
set_output_delay {*}$core_outside -min -40.4 [get_ports out_valid]
set_input_delay {*}$core_outside -max 345.6 [get_ports out_credit]
set_input_delay {*}$core_outside -min -8.9 [get_ports out_credit]

# Configuration and status
set_input_delay {*}$core_outside -max 472.7 [get_ports {cfg_addr[*]}]
set_input_delay {*}$core_outside -min -14.0 [get_ports {cfg_addr[*]}]
set_input_delay {*}$core_outside -max 457.5 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$core_outside -min -31.6 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 418.3 [get_ports cfg_valid]
set_input_delay {*}$core_outside -min -4.6 [get_ports cfg_valid]
set_input_delay {*}$core_outside -max 365.8 [get_ports cfg_write]
set_input_delay {*}$core_outside -min 3.8 [get_ports cfg_write]
set_output_delay {*}$core_outside -max 593.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core_outside -min -16.3 [get_ports {cfg_rdata[*]}]
# The register block's busy synchronizer takes sts_busy on clk_fab under the array's clk_core to clk_fab crossing bound
# of one compute period. This budget is the top's share of that bound, not of the period, so it holds only while the
# bound equals the period of clk_core above. The array checks no hold there, so -min keeps release 1.4.1's figure.
set_output_delay {*}$core_outside -max 240.8 [get_ports sts_busy]
set_output_delay {*}$core_outside -min 41.4 [get_ports sts_busy]

# Reset and scan enable
# Both reach every flop and clock gate through the top's buffer trees, so they arrive late in the period.
set_input_delay {*}$core_outside -max 518.2 [get_ports rst_n]
set_input_delay {*}$core_outside -min 16.3 [get_ports rst_n]
set_input_delay {*}$core_outside -max 429.6 [get_ports scan_en]
set_input_delay {*}$core_outside -min 27.6 [get_ports scan_en]

# Scan chains
# Every chain comes straight from the array's scan ports, whose own budgets count from the top's mean arrival. That is
# earlier than this tile's, so a chain input can change just before the tile's mean.
set_input_delay {*}$core_outside -max 469.1 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min -36.4 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 426.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min -21.4 [get_ports {scan_out[*]}]
