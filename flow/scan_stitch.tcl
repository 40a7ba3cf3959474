# Scan chain stitching by location

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Find the clock gate behind a clock pin, through buffers and inverters, or else the clock's driver
proc clock_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

# Order flops from a start point, each next one the nearest left
proc nearest_order {flops x y} {
  set order [list]
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst x y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  return [list $order $x $y]
}

# Collect scan flops by clock and by clock gate
set flops_by_clock [dict create]
set flops_by_gate [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_source $clock_net]
  set gate [clock_gate $clock_net]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
  dict lappend flops_by_gate [list $clock $gate] [list $inst $x $y]
}
dict for {clock flops} $flops_by_clock {
  puts "scan: [llength $flops] flops on $clock"
  if {![dict exists $scan_chains $clock]} {
    error "scan: flops on $clock belong to no chain"
  }
}

# Order each clock's flops gate by gate, the gates in columns up and down the core
# A scan link between flops behind different clock gates sees the skew between their branches, and half of
# such links needed a hold buffer at the fast corner. Links within one gate's branch needed almost none.
set core [$block getCoreArea]
foreach {clock chains} $scan_chains {
  set chain_count [llength $chains]
  set column_width [expr {max(1, [$core dx] / (2 * $chain_count))}]
  set keyed [list]
  dict for {key flops} $flops_by_gate {
    lassign $key gate_clock gate
    if {$gate_clock ne $clock} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set column [expr {int(($sum_x / [llength $flops] - [$core xMin]) / $column_width)}]
    set along [expr {$sum_y / [llength $flops]}]
    if {$column % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $key $column $along]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  set sequence [list]
  set x [$core xMin]
  set y [$core yMin]
  foreach item $keyed {
    lassign [nearest_order [dict get $flops_by_gate [lindex $item 0]] $x $y] order x y
    set sequence [concat $sequence $order]
  }
  puts "scan: [llength $keyed] clock gates or roots on $clock in one sequence"

  # Cut the sequence into balanced chains
  set count [llength $sequence]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $count / $chain_count}]
    set last [expr {($k + 1) * $count / $chain_count - 1}]
    set order [lrange $sequence $first $last]

    # Keep a synchronizer's first stage off the chain's end
    set end [expr {[llength $order] - 1}]
    for {set i $end} {$i > 0} {incr i -1} {
      set name [[lindex $order $i] getName]
      set matched 0
      foreach pattern $scan_not_last {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        break
      }
    }
    if {$i != $end} {
      set order [concat [lrange $order 0 [expr {$i - 1}]] [lrange $order [expr {$i + 1}] end] [list [lindex $order $i]]]
    }

    # Connect scan_in, the flops in order, then scan_out
    set chain [lindex $chains $k]
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $in_term connect $net
    }
    foreach inst $order {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        $output connect $net
      }
    }
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    puts "scan: chain $chain on $clock with [llength $order] flops, last [[lindex $order end] getName]"

    # Remove the constant driver that scan_out had
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers [list]
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $old_net
        foreach driver $drivers {
          set input_nets [list]
          foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              lappend input_nets [$iterm getNet]
            }
          }
          odb::dbInst_destroy $driver
          foreach input_net $input_nets {
            if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
              set tie [[lindex [$input_net getITerms] 0] getInst]
              odb::dbNet_destroy $input_net
              odb::dbInst_destroy $tie
            }
          }
        }
      }
    }
  }
}

# Spare cell clusters, added after stitching so that no chain takes them
source [file join [file dirname [info script]] spare_cells.tcl]

source [file join [file dirname [info script]] save.tcl]
