# ECO placement of the new cells

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Place each new cell at the centre of its placed neighbours' pins, repeating until every cell has a place
set new_insts [eco_new_insts]
set pending [list]
foreach inst $new_insts {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend pending $inst
  }
}
puts "eco: [llength $pending] of [llength $new_insts] new cells to place"
set placed_now [dict create]
for {set round 1} {[llength $pending] > 0 && $round <= 50} {incr round} {
  set next [list]
  set located [list]
  foreach inst $pending {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [eco_pin_point $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [eco_pin_point $bterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      lappend next $inst
    } else {
      lappend located [list $inst [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  foreach item $located {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_now $inst [list $x $y]
  }
  if {[llength $located] == 0} {
    error "eco: [llength $next] new cells have no placed neighbour"
  }
  set pending $next
}
puts "eco: placed the new cells at their neighbours' centres"

# Legalize the new cells alone, each a site apart from its neighbours, as in the route stage
if {[llength $new_insts] > 0} {
  set eco_padding 1
  set_placement_padding -instances $new_insts -left $eco_padding -right $eco_padding
  eco_legalize $new_insts
}

# Report how far legalization took the new cells
set total 0.0
set farthest 0.0
set dbu [$block getDefUnits]
dict for {inst point} $placed_now {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco: legalization moved the %d new cells %.2f um on average, at most %.2f um" \
  [dict size $placed_now] [expr {$total / max(1, [dict size $placed_now])}] $farthest]

# Report timing on the placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
eco_report_timing place
eco_save
