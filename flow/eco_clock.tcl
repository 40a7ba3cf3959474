# ECO clock connections

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] reports_top.tcl]

# Is a cell a buffer or inverter of a clock tree
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Leaf nets of a tree from a net, through tree buffers and inverters and not through clock gates: the nets
# that clock cells, and the last nets of the tree whose registers the patch removed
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
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
            incr branches
          }
        }
      } else {
        incr sinks
      }
    }
    set driver [eco_driver $net]
    if {$sinks > 0 || ($branches == 0 && $driver ne "NULL" && [tree_cell [$driver getInst]])} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Count the cells that a net clocks
proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
      incr sinks
    }
  }
  return $sinks
}

# Leaves that already clock cells of a kind, or none, so that a new gate joins its clock at the depth of its
# sibling gates and a new register at that of its sibling registers, not beside a tile's or an SRAM's early pin
proc leaves_of {leaves pattern} {
  set result [list]
  foreach net $leaves {
    set empty 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set empty 0
      if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
        lappend result $net
        break
      }
    }
    if {$empty && $pattern ne "ICG*"} {
      lappend result $net
    }
  }
  return $result
}

# Net of a leaf whose driver lies nearest to a point, among those with room for one more sink
proc nearest_leaf {leaves x y limit} {
  set best ""
  set best_distance -1
  foreach full {0 1} {
    foreach net $leaves {
      if {!$full && [clock_sinks $net] >= $limit} {
        continue
      }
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
    if {$best ne ""} {
      break
    }
  }
  return [list $best $best_distance]
}

# Worst clock slew at the start's registers, which the new clock pins must not pass
# Spare flops stay out, since their clock pins are on tie cells.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_slews {insts} {
  set slews [list]
  foreach inst $insts {
    lappend slews [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] slew_max]
  }
  return $slews
}
set old_registers [list]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![eco_tied_spare $inst]} {
    lappend old_registers $inst
  }
}
set slew_limit [tcl::mathfunc::max {*}[clock_slews $old_registers]]
puts [format "eco: worst clock slew at the start's registers %.1f ps" $slew_limit]

# Split clock pins into groups of at most a given size, halving along the wider side
proc clock_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [clock_groups [lrange $sorted $half end] $size]]
}

# Add a clock buffer for a group of clock pins at their centre, driven from a net
set clock_buffer_count 0
proc group_buffer {group cell driver_net} {
  global block db clock_buffer_count
  set group_x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
  set group_y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
  set index [incr clock_buffer_count]
  set buffer [odb::dbInst_create $block [$db findMaster $cell] eco_clock_buffer_$index]
  set net [odb::dbNet_create $block eco_clock_net_$index]
  $net setSigType CLOCK
  foreach pin $group {
    set iterm [lindex $pin 0]
    if {[$iterm getNet] ne "NULL"} {
      eco_touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }
  if {$driver_net ne "NULL"} {
    [eco_iterm $buffer A] connect $driver_net
    eco_touch $driver_net
  }
  [eco_iterm $buffer Y] connect $net
  eco_touch $net
  $buffer setLocation $group_x $group_y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Every net of a tree from a net, through tree buffers and inverters and not through clock gates
proc tree_nets {net} {
  set nets [list]
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Clock arrival at the slow corner on a net's driver, the mean of early and late
proc net_arrival {net} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [lindex [clock_arrival $pin slow] 1]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

# Mean clock arrival at the slow corner of a clock's registers in the start
proc mean_arrival {clock} {
  global old_registers
  set arrivals [list]
  foreach inst $old_registers {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    lassign [clock_arrival $pin slow] pin_clock arrival
    if {$pin_clock eq $clock} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Mean clock arrival at the slow corner of a group of clock pins
proc group_arrival {group} {
  set arrivals [list]
  foreach pin $group {
    set iterm [lindex $pin 0]
    set sta_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [lindex [clock_arrival $sta_pin slow] 1]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock port behind a tree net, through gates, buffers and inverters
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Join a clock pin to a net, freeing its register's data and scan nets for hold repair
proc join_clock {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  foreach pin {D SI QN} {
    set other [[$iterm getInst] findITerm $pin]
    if {$other ne "NULL"} {
      eco_touch [$other getNet]
    }
  }
}

# Group the added and moved registers by the gate or port that clocks them, and the added gates alone
set new_gates [dict create]
foreach row [eco_read patch.txt] {
  if {[lindex $row 0] eq "add_gate"} {
    dict set new_gates [lindex $row 1] 1
  }
}
set targets [dict create]
foreach row [eco_read clocks.txt] {
  lassign $row name kind target
  set inst [eco_inst $name]
  set pin [eco_iterm $inst CLK]
  dict lappend targets [list $kind $target [string match ICG* [[$inst getMaster] getName]]] \
    [list $pin {*}[eco_pin_point $pin]]
}

# Join each group of nearby registers through a buffer of its own, and a few registers or a gate straight,
# to the nearest leaf of the tree with room left: a leaf that clocks the same kind of cell, so that a new gate
# sits at the depth of its sibling gates and a register at that of its sibling registers, not beside a
# tile's or an SRAM's early pin. A new gate's own registers go onto its output, which is buffered below.
set leaf_registers 16
set buffered_group 4
set buffer_reach 40.0
set buffer_delay 60.0
set buffer_tries 4
set buffer_tolerance 15.0
set means [dict create]
set worst_error 0.0
set joined 0
set through 0
set farthest 0
set dbu [$block getDefUnits]
set buffers [list]
dict for {key pins} $targets {
  lassign $key kind target is_gate
  if {$kind eq "port"} {
    set root [[$block findBTerm $target] getNet]
  } else {
    set root [[eco_iterm [eco_inst $target] GCLK] getNet]
  }
  if {[dict exists $new_gates $target]} {
    foreach pin $pins {
      join_clock [lindex $pin 0] $root
      incr joined
    }
    continue
  }
  set leaves [leaf_nets $root]
  if {[llength $leaves] == 0} {
    set leaves [list $root]
  }
  set pattern [expr {$is_gate ? "ICG*" : "SDF*"}]
  if {[llength [leaves_of $leaves $pattern]] > 0} {
    set leaves [leaves_of $leaves $pattern]
  }
  set candidates [tree_nets $root]
  if {[llength $candidates] > 1} {
    set candidates [lrange $candidates 1 end]
  }
  set arrivals [dict create]
  foreach net $candidates {
    dict set arrivals $net [net_arrival $net]
  }
  set clock [expr {$kind eq "port" ? $target : [clock_port_of $root]}]
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_arrival $clock]
  }
  set target_arrival [dict get $means $clock]
  foreach group [clock_groups $pins $leaf_registers] {
    if {!$is_gate && [llength $group] >= $buffered_group} {
      set buffer [group_buffer $group [lindex $clock_buffers end] NULL]
      lappend buffers $buffer
      foreach pin $group {
        join_clock [lindex $pin 0] [[eco_iterm $buffer Y] getNet]
      }
      incr joined [llength $group]
      incr through [llength $group]

      # Hang the buffer on the tree net, among those with room within reach (or anywhere, if none is), whose
      # arrival plus the buffer's stage comes nearest the clock's mean, so that its registers line up with the
      # start's ones at the ports. The stage's delay is measured on each try and taken for the next.
      lassign [eco_pin_point [eco_iterm $buffer A]] x y
      set reachable [list]
      set roomy [list]
      foreach net $candidates {
        set driver [eco_driver $net]
        lassign [expr {$driver eq "NULL" ? [list $x $y] : [eco_pin_point $driver]}] net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        if {[clock_sinks $net] < $max_fanout} {
          lappend roomy [list $net $distance]
          if {$distance <= $buffer_reach} {
            lappend reachable [list $net $distance]
          }
        }
      }
      if {[llength $reachable] == 0} {
        set reachable $roomy
      }
      set stage_delay $buffer_delay
      set tried [list]
      set best ""
      for {set try 1} {$try <= $buffer_tries && [llength $reachable] > [llength $tried]} {incr try} {
        set pick ""
        foreach item $reachable {
          lassign $item net distance
          if {$net in $tried} {
            continue
          }
          set error [expr {abs([dict get $arrivals $net] + $stage_delay - $target_arrival)}]
          if {$pick eq "" || $error < $pick_error} {
            set pick $item
            set pick_error $error
          }
        }
        lassign $pick net distance
        lappend tried $net
        join_clock [eco_iterm $buffer A] $net
        estimate_parasitics -placement
        set arrival [group_arrival $group]
        set error [expr {abs($arrival - $target_arrival)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
          set best_distance $distance
        }
        set stage_delay [expr {$arrival - [dict get $arrivals $net]}]
        if {$error <= $buffer_tolerance} {
          break
        }
      }
      if {$best ne ""} {
        puts [format "eco: %s on %s, %d registers within %.1f ps of the mean after %d tries" [$buffer getName] [$best getName] \
          [llength $group] $best_error [llength $tried]]
        join_clock [eco_iterm $buffer A] $best
        set farthest [expr {max($farthest, $best_distance)}]
        set worst_error [expr {max($worst_error, $best_error)}]
        continue
      }
      set group [list [list [eco_iterm $buffer A] $x $y]]
    } else {
      incr joined [llength $group]
    }
    foreach pin $group {
      lassign $pin iterm x y
      lassign [nearest_leaf $leaves $x $y $max_fanout] net distance
      join_clock $iterm $net
      set farthest [expr {max($farthest, $distance / double($dbu))}]
    }
  }
}
puts [format "eco: joined %d registers and gates to their trees, %d of them through %d new buffers, the farthest %.1f um from its net" \
  $joined $through [llength $buffers] $farthest]
puts [format "eco: the new clock buffers' registers lie within %.1f ps of their clock's mean arrival" $worst_error]

# Buffer each added clock gate's output, one buffer to a group of nearby registers, since the tree
# builder's own checks want a tree under every gate, and move the gate to the middle of its registers
foreach name [dict keys $new_gates] {
  set gate [eco_inst $name]
  set gate_net [[eco_iterm $gate GCLK] getNet]
  set pins [list]
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[eco_pin_point $iterm]]
    }
  }
  set groups [clock_groups $pins $leaf_registers]
  set cell [expr {[llength $pins] <= $clock_small_registers ? $clock_small_buffer : [lindex $clock_buffers end]}]
  set sum_x 0
  set sum_y 0
  foreach group $groups {
    set buffer [group_buffer $group $cell $gate_net]
    lappend buffers $buffer
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  eco_touch $gate_net
  $gate setLocation [expr {$sum_x / [llength $groups]}] [expr {$sum_y / [llength $groups]}]
  lappend buffers $gate
  puts "eco: buffered $name with [llength $groups] $cell for [llength $pins] registers"
}
if {[llength $buffers] > 0} {
  global_connect
  eco_legalize $buffers
}

# Check the clock slew at the new and moved registers against the start's registers' worst
estimate_parasitics -placement
set clocked [list]
foreach row [eco_read clocks.txt] {
  set inst [eco_inst [lindex $row 0]]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend clocked $inst
  }
}
set slews [clock_slews $clocked]
set over [llength [lmap slew $slews {if {$slew > $slew_limit} {set slew} else continue}]]
puts [format "eco: %d of %d new clock pins over the start's registers' worst slew, worst %.1f ps" $over [llength $slews] \
  [tcl::mathfunc::max 0 {*}$slews]]
report_macro_clocks eco
eco_report_timing clock
eco_save
