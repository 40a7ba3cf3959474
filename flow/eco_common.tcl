# ECO stage helpers

set block [ord::get_db_block]
set db [ord::get_db]
set eco_patch_dir $::env(ECO_PATCH_DIR)
set eco_flow_dir [file dirname [file normalize [info script]]]

# Read a tab-separated file of the patch folder
proc eco_read {name} {
  global eco_patch_dir
  set rows [list]
  set handle [open [file join $eco_patch_dir $name]]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $handle
  return $rows
}

# Find an instance or stop
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Find a pin of an instance or stop
proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Escape bus brackets as the database stores names
proc eco_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Driver of a net, or NULL
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Spare flop whose clock pin is still on a tie cell, which no clock or scan connection may take as a neighbour
proc eco_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set driver [eco_driver [$clock getNet]]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Centre of a pin or port in database units
proc eco_pin_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances that the patch added: every cell with the eco prefix, and the added registers and clock gates
proc eco_new_insts {} {
  set names [dict create]
  foreach row [eco_read patch.txt] {
    if {[lindex $row 0] in {add_register add_gate add_cell}} {
      dict set names [lindex $row 1] 1
    }
  }
  set insts [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [dict exists $names [string map {"\\" ""} $name]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Lock every placed cell but the given ones around a legalization, so that only those move
proc eco_legalize {movable} {
  set keep [dict create]
  foreach inst $movable {
    dict set keep $inst 1
  }
  set locked [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Record where every placed cell stands, and count those that have left their place since
proc eco_positions {} {
  set positions [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set positions $inst [$inst getLocation]
  }
  return $positions
}
proc eco_moved {positions step} {
  set moved [list]
  set new [dict create]
  foreach inst [eco_new_insts] {
    dict set new $inst 1
  }
  dict for {inst location} $positions {
    if {[$inst getLocation] ne $location && ![dict exists $new $inst]} {
      lappend moved [$inst getName]
    }
  }
  puts "eco: [llength $moved] cells of the start moved by $step [lrange $moved 0 4]"
  return [llength $moved]
}

# Report worst slack overall and on the paths through the patched cells, at both corners
proc eco_report_timing {stage} {
  set new_pins [list]
  foreach inst [eco_new_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend new_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set through [get_pins -quiet $new_pins]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set name [expr {$delay eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1]
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set changed "none"
      if {[llength $through] > 0} {
        set changed_paths [find_timing_paths -through $through -path_delay $delay -scene $corner -group_path_count 1]
        set changed [format "%.1f ps" [tcl::mathfunc::min {*}[lmap path $changed_paths {get_property $path slack}] 1e9]]
      }
      puts [format "eco: %s %s worst %s slack %.1f ps, on changed paths %s" $stage $corner $name $worst $changed]
    }
  }
}

# Note a net whose pins change, so that the route stage takes its old wires off
set eco_touched [dict create]
proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    dict set eco_touched [$net getName] 1
  }
}

# Save the stage as database, DEF and netlist, with the nets it changed
proc eco_save {} {
  global eco_flow_dir eco_touched
  set handle [open $::env(STAGE_OUT).nets w]
  puts $handle [join [dict keys $eco_touched] "\n"]
  close $handle
  write_verilog $::env(STAGE_OUT).v
  uplevel #0 [list source [file join $eco_flow_dir save.tcl]]
}

# Write every cell with its master, place and orientation
proc eco_write_cells {path} {
  set handle [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
  }
  close $handle
}

# Count the cells added, removed, moved and resized since a written list, fill apart
proc eco_compare_cells {path fill_patterns} {
  set start [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      set fields [split $line "\t"]
      dict set start [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $handle
  set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0]

  # Sort each cell of the database against the list
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start $name]} {
      dict incr counts [expr {[eco_is_fill $master $fill_patterns] ? "fill_added" : "added"}]
      continue
    }
    dict set seen $name 1
    lassign [dict get $start $name] start_master start_x start_y start_orient
    if {$master ne $start_master} {
      dict incr counts resized
    }
    if {$x != $start_x || $y != $start_y || [$inst getOrient] ne $start_orient} {
      dict incr counts moved
    }
  }

  # Count the listed cells that are gone
  dict for {name fields} $start {
    if {![dict exists $seen $name]} {
      dict incr counts [expr {[eco_is_fill [lindex $fields 0] $fill_patterns] ? "fill_removed" : "removed"}]
    }
  }
  puts [format "eco: against the start %d cells added, %d removed, %d moved, %d resized, %d fill cells added, %d removed" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts moved] [dict get $counts resized] \
    [dict get $counts fill_added] [dict get $counts fill_removed]]
}
proc eco_is_fill {master patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
