# Routing rules for coupled nets

# Space the configuration broadcast, the scan enable tree, the SRAM addresses, the bridge's read mux and the
# compute reset's spread
# These nets run tens of microns beside others along the south strip, the channels and the SRAM columns.
# With every neighbour switching against them, the crosstalk estimate of run F15 moved the top's setup by
# up to 173 ps on the configuration broadcast and its hold by up to 14 ps on the egress SRAM read address,
# and in this release's first round it took the read mux's setup to -17.9 ps and, with the mux spaced, the
# link reset's setup into the ingress feeder to -11.5 ps. The rule keeps an empty track on each side of them.
set block [ord::get_db_block]
if {[$block findNonDefaultRule $coupling_rule] eq "NULL"} {
  create_ndr -name $coupling_rule -spacing $coupling_spacing
}

# Tell a repeater by its one signal input and one output, and return that input
proc repeater_input {inst} {
  if {[[$inst getMaster] isBlock]} {
    return NULL
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Follow a net back through repeaters to the net that logic drives
proc nets_behind {net} {
  set found {}
  while {$net ne "NULL" && [lsearch -exact $found $net] < 0} {
    lappend found $net
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [repeater_input [$iterm getInst]]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Follow a net forward through repeaters to the nets that reach logic
proc nets_ahead {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [repeater_input [$iterm getInst]] eq "NULL"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Follow the data pins of the named registers back through logic to the registers, ports and blocks that
# start their paths, and return the nets on the way
proc nets_in_cone {pattern} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Find the nets of each class: the configuration broadcast from the tiles' input pins, the addresses from the
# SRAMs' pins and the scan enable tree from its port
proc coupled_nets {} {
  global coupling_tile_pins coupling_sram_pins sram_master scan_enable coupling_cone_registers coupling_reset_registers
  set block [ord::get_db_block]
  set classes [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set pattern [expr {[$master getName] eq $sram_master ? $coupling_sram_pins : $coupling_tile_pins}]
    set class [expr {[$master getName] eq $sram_master ? "SRAM address" : "configuration broadcast"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach net [nets_behind $net] {
        dict set classes $net $class
      }
    }
  }
  foreach net [nets_ahead [[$block findBTerm $scan_enable] getNet]] {
    dict set classes $net "scan enable"
  }
  foreach inst [$block getInsts] {
    if {![string match $coupling_reset_registers [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach net [nets_ahead [$iterm getNet]] {
          dict set classes $net "reset spread"
        }
      }
    }
  }
  foreach net [nets_in_cone $coupling_cone_registers] {
    if {![dict exists $classes $net]} {
      dict set classes $net "configuration read mux"
    }
  }
  return $classes
}

# Give the rule to the nets of each class that end on no tile or SRAM pin before global route, and to the
# rest once it is done
# Global route charges a spaced wire for tracks on every layer, and the gcell rows at the tiles' pin edges
# have only a part of theirs, so with the pin nets spaced from the start it overflowed 17 to 28 gcell edges
# there in trials on run F15's placement. The detailed router keeps their spacing within the routes of the
# default rule. The configuration read data keeps the default rule, because with it spaced as well the
# detailed router gave up the rule on 369 to 880 nets in those trials.
proc space_coupled_nets {stage} {
  global coupling_rule
  set rule [[ord::get_db_block] findNonDefaultRule $coupling_rule]
  set counts [dict create]
  set totals [dict create]
  dict for {net class} [coupled_nets] {
    dict incr counts $class 0
    dict incr totals $class
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set at_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_block 1
      }
    }
    # The read mux's nets at the tiles' pins keep the default rule
    if {$at_block && $class eq "configuration read mux"} {
      continue
    }
    if {$stage eq "routed" || !$at_block} {
      $net setNonDefaultRule $rule
      dict incr counts $class
    }
  }
  dict for {class count} $counts {
    puts "route: $count more of [dict get $totals $class] $class nets spaced by rule $coupling_rule"
  }
}

space_coupled_nets placed
