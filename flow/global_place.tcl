# Global placement

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] save.tcl]
