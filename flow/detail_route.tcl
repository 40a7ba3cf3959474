# Detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

# Fill the rows first, so that the router sees the fill cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail and count what the checker leaves
set reports $::env(STAGE_OUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -output_drc $reports.drc.rpt -verbose 1
set markers 0
if {[file exists $reports.drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports.drc.rpt]]]
}
puts "route: $markers router violations left"

source [file join [file dirname [info script]] save.tcl]
