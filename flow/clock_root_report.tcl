# Clock root and register arrival of a top clock tree

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] reports_top.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set tree $::env(TREE_NAME)

# Find the root buffer on the clk_core port net
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm clk_core]
set roots [list]
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_root_buffer} {
    lappend roots [$iterm getInst]
  }
}
if {[llength $roots] != 1} {
  error "root: $tree has [llength $roots] $clock_root_buffer cells on the clk_core port net, not one"
}

# Measure the root's offset from the port, cell center against pin center
set root [lindex $roots 0]
set root_box [$root getBBox]
set port_box [$port getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $micron}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $micron}]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
set offset [expr {$root_x - $port_x}]
puts [format "root: %s clk_core root %s at (%.1f, %.1f) um, port at (%.1f, %.1f) um, %.1f um %s of the port" \
  $tree [$root getName] $root_x $root_y $port_x $port_y [expr {abs($offset)}] [expr {$offset < 0 ? "west" : "east"}]]

# Measure the clk_core arrival at the top's own registers, as the clock stage reports it
foreach corner {slow fast} {
  set arrivals [list]
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {[llength $arrival] != 2} {
      error "root: $tree has no clk_core arrival at [get_full_name $pin] at $corner"
    }
    lappend arrivals [lindex $arrival 1]
  }
  if {[llength $arrivals] == 0} {
    error "root: $tree has no clk_core registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "root: %s %s clk_core at %d registers, mean %.1f ps, %.1f to %.1f ps" $tree $corner \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Measure the worst scan_en hold, overall and into u_cfg_bridge.core_kind
set core_kind [get_cells -quiet {u_cfg_bridge.core_kind*}]
if {[llength $core_kind] == 0} {
  error "root: $tree has no u_cfg_bridge.core_kind registers"
}
foreach corner {slow fast} {
  foreach {name to} [list all {} u_cfg_bridge.core_kind [list -to $core_kind]] {
    set paths [find_timing_paths -from [get_ports scan_en] {*}$to -path_delay min -scene $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "root: $tree has no hold path from scan_en to $name at $corner"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
      list [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }]] 0]
    puts [format "root: %s %s scan_en hold into %s %+.1f ps at %s" $tree $corner $name [lindex $worst 0] [lindex $worst 1]]
  }
}
