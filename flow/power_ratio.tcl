# Power of one workload run

# Read technology, cells and macros at the typical corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Estimate one level's wires from its placement, write them as SPEF, and stop
if {[info exists ::env(ESTIMATE_SPEF)]} {
  read_def $::env(PLACED_DEF)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  puts "power: wires of [current_design] estimated from $::env(PLACED_DEF)"
  exit 0
}

# Link the top over the tile's netlist, keeping the hierarchy
set tile_instances [list]
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Linking gives each copy a module of its own, named after the tile and the instance
foreach cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ $::env(TILE)*" *] {
  lappend tile_instances [get_full_name $cell]
}
if {[llength $tile_instances] == 0} {
  puts "power: no copy of $::env(TILE) found in $::env(TOP)"
  exit 1
}
puts "power: $::env(TOP) linked with [llength $tile_instances] copies of $::env(TILE)"

# Read the parasitics of each level, the tile's once for every copy
read_spef $::env(TOP_SPEF)
foreach instance $tile_instances {
  read_spef -path $instance $::env(TILE_SPEF)
}
puts "power: parasitics from [file tail $::env(TOP_SPEF)] and [file tail $::env(TILE_SPEF)]"

# Annotate the run's activity under the scope that its notes give
set channel [open $::env(ACTIVITY_INFO)]
set activity_notes [read $channel]
close $channel
if {![regexp -line {^scope (\S+)$} $activity_notes -> scope]} {
  puts "power: no scope in $::env(ACTIVITY_INFO)"
  exit 1
}
read_vcd -scope $scope $::env(ACTIVITY)
puts "power: activity of run $::env(RUN) from $::env(ACTIVITY)"

# Report power by group, the SRAM macros one by one, and the annotated share of pins
set srams [get_cells -hier -filter "ref_name == $::env(SRAM)" *]
set report $::env(POWER_REPORT)
puts "power: writing $report"
set channel [open $report w]
puts $channel "run $::env(RUN)"
puts $channel "activity $::env(ACTIVITY)"
puts -nonewline $channel $activity_notes
puts $channel "parasitics $::env(TOP_SPEF) $::env(TILE_SPEF)"
puts $channel "sram_instances [llength $srams]"
close $channel
report_power -digits 4 >> $report
report_power -digits 4 -instances $srams >> $report
report_activity_annotation >> $report
report_parasitic_annotation >> $report
