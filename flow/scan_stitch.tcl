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

# Order flops up the west half of a region and down its east half
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set band 2000
  set order [list]
  foreach side [list $west $east] direction {increasing decreasing} {
    set keyed [list]
    foreach flop $side {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -$direction -index 1 $keyed]
    foreach item $keyed {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Collect scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}
dict for {clock flops} $flops_by_clock {
  puts "scan: [llength $flops] flops on $clock"
  if {![dict exists $scan_chains $clock]} {
    error "scan: flops on $clock belong to no chain"
  }
}

# Split each clock's flops into stripes by x, one chain a stripe
foreach {clock chains} $scan_chains {
  set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set count [llength $flops]
  set chain_count [llength $chains]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $count / $chain_count}]
    set last [expr {($k + 1) * $count / $chain_count - 1}]
    set order [chain_order [lrange $flops $first $last]]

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

source [file join [file dirname [info script]] save.tcl]
