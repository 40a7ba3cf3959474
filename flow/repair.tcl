# Repair after placement

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
set_max_fanout $max_fanout [current_design]
repair_design

# Copy no registers, so that the equivalence check pairs them with the RTL
set_opt_config -copy_registers off
repair_timing -setup -setup_margin $setup_margin

report_design_area
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] save.tcl]
