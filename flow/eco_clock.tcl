# ECO clock connections

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Is a cell a buffer or inverter of a clock tree
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Leaf nets of a tree from a net, through tree buffers and inverters and not through clock gates
proc leaf_nets {net} {
  set leaves [list]
  set work [list $net]
  set seen [dict create]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Leaves that already clock gates, where a new gate joins its clock at the depth of its siblings
proc gate_leaves {leaves} {
  set result [list]
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend result $net
        break
      }
    }
  }
  return $result
}

# Net of a leaf whose driver lies nearest to a point
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance -1
  foreach net $leaves {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      lassign [eco_pin_point [lindex [$net getBTerms] 0]] net_x net_y
    } else {
      lassign [eco_pin_point $driver] net_x net_y
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Join each added or moved register and each added clock gate to a leaf of its tree
set new_gates [dict create]
foreach row [eco_read patch.txt] {
  if {[lindex $row 0] eq "add_gate"} {
    dict set new_gates [lindex $row 1] 1
  }
}
set joined 0
set farthest 0
set dbu [$block getDefUnits]
foreach row [eco_read clocks.txt] {
  lassign $row name kind target
  set inst [eco_inst $name]
  if {$kind eq "port"} {
    set root [[$block findBTerm $target] getNet]
  } else {
    set root [[eco_iterm [eco_inst $target] GCLK] getNet]
  }
  set leaves [leaf_nets $root]
  if {[dict exists $new_gates $target] || [llength $leaves] == 0} {
    set leaves [list $root]
  }
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [gate_leaves $leaves]] > 0} {
    set leaves [gate_leaves $leaves]
  }
  lassign [eco_pin_point [eco_iterm $inst CLK]] x y
  lassign [nearest_leaf $leaves $x $y] net distance
  set clock_pin [eco_iterm $inst CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    eco_touch [$clock_pin getNet]
    $clock_pin disconnect
  }
  $clock_pin connect $net
  eco_touch $net

  # Free the data and scan nets of a register on a new branch for hold repair
  foreach pin {D SI QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      eco_touch [$iterm getNet]
    }
  }
  set farthest [expr {max($farthest, $distance / double($dbu))}]
  incr joined
}
puts [format "eco: joined %d registers and clock gates to their trees, the farthest %.1f um from its leaf driver" $joined $farthest]

# Buffer each added clock gate's output, since the tree builder's own checks want a tree under every gate,
# and move the gate beside its registers
set buffers [list]
foreach name [dict keys $new_gates] {
  set gate [eco_inst $name]
  set net [[eco_iterm $gate GCLK] getNet]
  set registers [expr {[llength [$net getITerms]] - 1}]
  set cell [expr {$registers <= $clock_small_registers ? $clock_small_buffer : [lindex $clock_buffers end]}]
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [eco_pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [$net getITerms]]
  set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name eco_clock_buffer_[llength $buffers] \
    -net_name eco_clock_net_[llength $buffers]]
  set buffer_inst [eco_inst [get_full_name $buffer]]
  foreach iterm [$buffer_inst getITerms] {
    eco_touch [$iterm getNet]
  }
  $buffer_inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer_inst setPlacementStatus PLACED
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  lappend buffers $buffer_inst $gate
  puts "eco: buffered $name with $cell for $registers registers"
}
if {[llength $buffers] > 0} {
  eco_legalize $buffers
}

# Check the clock slew at the new gates' registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slow_pins 0
foreach row [eco_read clocks.txt] {
  if {[string first "[lindex $row 0]/CLK" $slew_report] >= 0} {
    incr slow_pins
  }
}
puts "eco: $slow_pins new clock pins over the slew limit"
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1
}
eco_report_timing clock
eco_save
