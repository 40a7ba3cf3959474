# Top detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
set_propagated_clock [all_clocks]

# Fill the rows first, so that the router sees the fill cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Keep vias off the SRAM pin edges while routing
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set keepout [expr {round($sram_pin_keepout * $dbu)}]
set keepouts [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin_boxes [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pins_left [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
  set pins_right [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
  set pins_bottom [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
  set pins_top [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]
  set body [$inst getBBox]
  if {$pins_left - [$body xMin] < [$body xMax] - $pins_right} {
    set strip [list [expr {$pins_left - $keepout}] $pins_bottom $pins_left $pins_top]
  } else {
    set strip [list $pins_right $pins_bottom [expr {$pins_right + $keepout}] $pins_top]
  }
  foreach layer_name $sram_pin_keepout_layers {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$strip]
  }
}
puts "route: [llength $keepouts] keep-outs along the SRAM pin edges"

# Route in detail and count what the checker leaves
set reports $::env(STAGE_OUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -output_drc $reports.drc.rpt -verbose 1
set markers 0
if {[file exists $reports.drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports.drc.rpt]]]
}
puts "route: $markers router violations left"

# Remove the keep-outs, which only steered the router
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

source [file join [file dirname [info script]] save.tcl]
