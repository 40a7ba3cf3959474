# Tile abstract for one corner

source [file join [file dirname [info script]] open.tcl]

set corner $::env(VIEW_CORNER)
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner $::env(STAGE_OUT).lib
puts "abstract: timing view $corner"

# Write the physical view once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "abstract: LEF"
}
