# Clock gates at their loads

# Take the median of a list
proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Count the levels of clock gates below a gate
proc gate_height {inst} {
  global gate_heights
  if {[dict exists $gate_heights $inst]} {
    return [dict get $gate_heights $inst]
  }
  set height 0
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$load getMaster] getName]]} {
        set height [expr {max($height, [gate_height $load] + 1)}]
      }
    }
  }
  dict set gate_heights $inst $height
  return $height
}

# Order the gates from the leaves up, so that a gate that clocks a moved gate follows it
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_heights [dict create]
set gates [list]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $inst [gate_height $inst]]
  }
}

# Move each gate that lies far from its loads onto their median
# The tree builder starts a gate's branch at the gate, so a gate left far from its loads can pull the
# clock root and the whole tree after it.
set moves [list]
foreach gate [lsort -integer -index 1 $gates] {
  set inst [lindex $gate 0]
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set load_x [list]
  set load_y [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "clock: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$inst getName] has no location"
      }
      lappend load_x $x
      lappend load_y $y
    }
  }
  if {[llength $load_x] == 0} {
    continue
  }
  set median_x [median $load_x]
  set median_y [median $load_y]

  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {(abs($median_x - $center_x) + abs($median_y - $center_y)) / $micron}]
  if {$distance <= $clock_gate_distance} {
    continue
  }
  $inst setLocation [expr {round($median_x - [$box getDX] / 2.0)}] [expr {round($median_y - [$box getDY] / 2.0)}]
  lappend moves [list $inst [llength $load_x] $center_x $center_y $median_x $median_y $distance]
}

# Legalize the moved gates
if {[llength $moves] > 0} {
  detailed_placement
}

# Report each move at the legal place
foreach move $moves {
  lassign $move inst loads from_x from_y median_x median_y distance
  set box [$inst getBBox]
  puts [format "clock: moved %s with %d load%s from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from their median (%.1f, %.1f)" \
    [$inst getName] $loads [expr {$loads == 1 ? "" : "s"}] [expr {$from_x / $micron}] [expr {$from_y / $micron}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    $distance [expr {$median_x / $micron}] [expr {$median_y / $micron}]]
}
puts "clock: moved [llength $moves] of [llength $gates] clock gates more than $clock_gate_distance um from the median of their loads"
