# Tile abstract for one corner

# Time a routed tile through its tree on extracted wires, a placed one on estimates
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set ::clock_tree_built $routed
source [file join [file dirname [info script]] open.tcl]

set corner $::env(VIEW_CORNER)
set_routing_layers -signal $routing_layers
if {$routed} {
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] signoff_timing.tcl]
  extract_wires [file rootname $::env(STAGE_IN)].def $::env(STAGE_OUT).spef
  read_spef $::env(STAGE_OUT).spef
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -library_name ${design}_$corner $::env(STAGE_OUT).lib
puts "abstract: timing view $corner"

# Write the mean insertion delay from the clock pin once, from the routed slow session
# The views' clock tree paths give the earliest and latest flop alone, so the top lines the tile's flops up on this.
if {$routed && $corner eq "ss"} {
  set insertion [open [file dirname $::env(STAGE_OUT)]/${design}_ss.insertion w]
  puts $insertion [format "clk_core %.1f" [mean_clock_arrival clk_core]]
  close $insertion
  puts "abstract: mean insertion delay at SS"
}

# Write the physical view once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(STAGE_OUT)]/$design.lef
  puts "abstract: LEF"
}
