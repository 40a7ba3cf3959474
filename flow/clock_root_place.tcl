# Clock roots at their ports

# Move each named clock's root buffer beside its port, in the group of the fenced region there
# The tree builder puts the root at the middle of its first branches, so the port's own driver would
# otherwise drive the whole wire from the port to the root.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_roots [list]
foreach clock $clock_roots_at_ports {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "clock: no port $clock for its root"
  }
  set roots [list]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1 || [[[lindex $roots 0] getMaster] getName] ne $clock_root_buffer} {
    error "clock: the $clock port net has [llength $roots] loads, not one $clock_root_buffer"
  }
  set root [lindex $roots 0]

  set pin_box [$port getBBox]
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  set box [$root getBBox]
  set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  if {[$root getGroup] eq "NULL"} {
    foreach region [$block getRegions] {
      foreach region_box [$region getBoundaries] {
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
          [$block findGroup [$region getName]] addInst $root
        }
      }
    }
  }
  lappend moved_roots [list $clock $root $from $pin_box]
}

# Legalize the moved roots
if {[llength $moved_roots] > 0} {
  detailed_placement
}

# Report each root at its legal place
foreach moved $moved_roots {
  lassign $moved clock root from pin_box
  set box [$root getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  puts [format "clock: moved the %s root %s from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from its port at (%.1f, %.1f)" \
    $clock [$root getName] {*}$from $root_x $root_y [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}] $pin_x $pin_y]
}
