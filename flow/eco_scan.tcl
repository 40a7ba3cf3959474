# ECO scan connections

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Collect the start's scan flops by clock, and the new flops and clock gates
# Spare flops stay out, since their scan enable is tied low.
set new_insts [eco_new_insts]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set old_flops [dict create]
set new_flops [list]
set new_gates [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[eco_tied_spare $inst]} {
    continue
  }
  if {[string match SDF* $master]} {
    if {[dict exists $is_new $inst]} {
      lappend new_flops $inst
    } else {
      dict lappend old_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
  } elseif {[string match ICG* $master] && [dict exists $is_new $inst]} {
    lappend new_gates $inst
  }
}

# Nearest flop of a clock to an instance
proc nearest_flop {flops inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance -1
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Drive each new scan enable from the enable tree's net at the nearest flop of the start
set all_old [concat {*}[dict values $old_flops]]
foreach inst [concat $new_flops $new_gates] {
  set neighbour [nearest_flop $all_old $inst]
  set enable_pin [eco_iterm $inst SE]
  if {[$enable_pin getNet] ne "NULL"} {
    $enable_pin disconnect
  }
  $enable_pin connect [[$neighbour findITerm SE] getNet]
  eco_touch [$enable_pin getNet]
}
puts "eco: joined the scan enable of [llength $new_flops] flops and [llength $new_gates] clock gates"

# Insert each new flop into its clock's chain, ahead of the nearest flop of that clock in the start
foreach inst $new_flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "eco: [$inst getName] is on $clock, which has no chain"
  }
  set next [nearest_flop [dict get $old_flops $clock] $inst]
  set next_scan [$next findITerm SI]
  set scan_net [$next_scan getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "eco_scan_[$inst getName]"]
    [$inst findITerm QN] connect $output_net
  }
  $next_scan disconnect
  $next_scan connect $output_net
  set own_scan [$inst findITerm SI]
  if {[$own_scan getNet] ne "NULL"} {
    $own_scan disconnect
  }
  $own_scan connect $scan_net
  eco_touch $scan_net
  eco_touch $output_net
  puts "eco: [$inst getName] on $clock ahead of [$next getName]"
}

eco_save
