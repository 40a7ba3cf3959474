# Top clock trees

source [file join [file dirname [info script]] open_top.tcl]

set_dont_use $clock_dont_use

# Stop if the placed tile abstract differs from the views' LEF, which sign-off reads
# A top placed against another tile's abstract routes to pins that the views don't have.
set block [ord::get_db_block]
set tile_lef [lindex $::env(MACRO_LEFS) end]
set lef_corners [dict create]
set handle [open $tile_lef]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    dict set lef_corners $pin_name {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)} $line -> x y] && [info exists pin_name]} {
    dict lappend lef_corners $pin_name [list $x $y]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && [info exists pin_name] && $ended eq $pin_name} {
    unset pin_name
  }
}
close $handle
set tile_master [[ord::get_db] findMaster [file rootname [file tail $tile_lef]]]
set master_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set differing 0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set corners [list]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend corners [list [$box xMin] [$box yMin]]
    }
  }
  set lef_pin [expr {[dict exists $lef_corners [$mterm getName]] ? [dict get $lef_corners [$mterm getName]] : {}}]
  set lef_points [lmap point $lef_pin {
    list [expr {round([lindex $point 0] * $master_dbu)}] [expr {round([lindex $point 1] * $master_dbu)}]
  }]
  if {[lsort $corners] ne [lsort $lef_points]} {
    incr differing
  }
}
if {$differing > 0} {
  error "clock: $differing tile pins of the placed design differ from $tile_lef; place the top against those views"
}
puts "clock: the placed tile abstract matches $tile_lef"

# Move far clock gates to their loads, where the settings or the environment turn it on
if {[info exists ::env(CLOCK_GATES_TO_LOADS)]} {
  set clock_gates_to_loads $::env(CLOCK_GATES_TO_LOADS)
}
if {$clock_gates_to_loads} {
  source [file join [file dirname [info script]] clock_gate_place.tcl]
}

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Buffer ports that meet anything but a buffer, and hold port nets that reach only buffers
# Each input gets one buffer beside its pin. The level's timing view lumps the net between the pin and its
# first cell into the pin's capacitance, while a flat session drives that net's wire from the outside
# driving cell, so a long port net parts the two by its wire delay.
# An output comes from a buffer or an inverter.
set port_buffers 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }

    # Insert a buffer unless a single buffer is the port's only load
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set buffer [lindex $loads 0]
    } else {
      set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers]
      set buffer [sta::sta_to_db_inst $buffer]
    }

    # Move it to the core point nearest the pin, where detailed placement legalizes it
    set pin_box [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Join the group of a fenced region that holds that point, such as the register strip over the south edge
    if {[$buffer getGroup] eq "NULL"} {
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            [$block findGroup [$region getName]] addInst $buffer
          }
        }
      }
    }
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![regexp {^(BUF|INV)} $driver]} {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
    }
  }
  set port_net [$bterm getNet]
  set held 1
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set held 0
    }
  }
  if {$held} {
    set_dont_touch [get_nets [$port_net getName]]
  }
}
puts "clock: buffered $port_buffers ports that met logic, a register or a tile"

# Buffer small gated clocks ahead of the tree, which would leave them bare
# The buffers are held, so that the tree balances the other branches against them.
set small 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $registers <= $clock_small_registers} {
    set buffer [insert_buffer -buffer_cell $clock_small_buffer -net [$net getName] \
      -buffer_name clock_small_[incr small] -net_name clock_small_net_$small]
    set_dont_touch $buffer
  }
}
puts "clock: buffered $small gated clocks of $clock_small_registers registers or fewer"
detailed_placement

# Build both trees through the clock gates, bounded in skew
# The tiles are sinks whose insertion delay comes from their timing views, so the tree clocks their
# pins early by that much and their flops line up with the top's own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr $clock_ndr

# Move the roots of the named clocks to their ports, where the settings or the environment name them
if {[info exists ::env(CLOCK_ROOTS_AT_PORTS)]} {
  set clock_roots_at_ports $::env(CLOCK_ROOTS_AT_PORTS)
}
if {[llength $clock_roots_at_ports] > 0} {
  source [file join [file dirname [info script]] clock_root_place.tcl]
}

# Take the non-default rule off the nets into SRAM clock pins, whose double width can't pass the macro's
# supply stripe 24 nm beside each pin
set plain_clock_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin_name $sram_clock_pins {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain_clock_nets
    }
  }
}
puts "clock: $plain_clock_nets SRAM clock nets routed without the non-default rule"

# Time the ports against the tree on its estimated wires, as sign-off reads them
set ::clock_tree_built 1
source [file join [file dirname [info script]] signoff_timing.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_signoff_constraints $sdc_file slow fast
estimate_parasitics -placement

source [file join [file dirname [info script]] reports_top.tcl]

# Delay each tile's clock pin until the tile's flops meet the top's registers on the mean at SS
# The tree lines up the latest flop of each tile, as its timing view gives it, with the top's registers, so in flat
# timing the tiles' flops came 20 to 49 ps ahead of the top's. That widened the skew, and it put the array's mean
# arrival, from which the scan_en budget counts, as far ahead of the top's registers, whose scan_en hold then failed.
set insertion_file [open $::env(TILE_INSERTION)]
set tile_insertion [lindex [read $insertion_file] 1]
close $insertion_file
set register_arrivals [register_clock_arrivals clk_core slow]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set tile_delays 0
foreach pin [get_pins u_tile_*/clk_core] {
  set tile [lindex [split [get_full_name $pin] /] 0]
  set start [lindex [clock_arrival $pin slow] 1]
  set arrival $start
  set step $tile_clock_delay_guess
  for {set count 0} {$count < $tile_clock_delay_most} {incr count} {
    if {$register_mean - $arrival - $tile_insertion < $step / 2} {
      break
    }
    set buffer [insert_buffer -buffer_cell $tile_clock_delay_cell -load_pins $pin \
      -buffer_name ${tile}_clock_delay_$count -net_name ${tile}_clock_delay_net_$count]
    set_dont_touch $buffer
    set_dont_touch [get_nets ${tile}_clock_delay_net_$count]
    incr tile_delays
    estimate_parasitics -placement
    set later [lindex [clock_arrival $pin slow] 1]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  puts [format "clock: %s flops %.1f ps from the registers' mean, %d delay buffers, %.1f ps before" $tile \
    [expr {$arrival + $tile_insertion - $register_mean}] $count [expr {$start + $tile_insertion - $register_mean}]]
}
if {$tile_delays > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Report where the tiles and the SRAM clock pins sit against the top's registers
report_macro_clocks clock

# Clock each SRAM ahead of the registers that write and address it
# Its pins want data held 50 ps past the clock edge, which a register's clock-to-output can't give at the fast
# corner, so each SRAM clock gate moves up the tree to a net near by whose fast arrival lies nearest the lead.
proc buffer_tree_nets {net} {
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
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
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
proc driver_arrival {net corner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [lindex [clock_arrival $pin $corner] 1]
    }
  }
  return ""
}
set register_means [dict create]
foreach clock {clk_core clk_fab} {
  set arrivals [list]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend arrivals [lindex [clock_arrival $pin fast] 1]
    }
  }
  dict set register_means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set tree_nets [dict create]
foreach clock {clk_core clk_fab} {
  set candidates [list]
  foreach net [buffer_tree_nets [[$block findBTerm $clock] getNet]] {
    set arrival [driver_arrival $net fast]
    if {$arrival ne ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] driver_x driver_y
        }
      }
      lappend candidates [list $net $arrival $driver_x $driver_y]
    }
  }
  dict set tree_nets $clock $candidates
}
# Move a tree sink to the net near by whose arrival brings a measured pin nearest the desired fast arrival
# The nets are tried in order of their own arrival, and a move stays only if the pin comes nearer, since a
# net far off adds its wire.
proc move_sink {sink measured clock desired} {
  global tree_nets clock_move_reach clock_move_tries master_dbu
  set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  set sink_arrival [lindex [clock_arrival $sink_pin fast] 1]
  set pin_arrival [lindex [clock_arrival $measured fast] 1]
  set target [expr {$sink_arrival - ($pin_arrival - $desired)}]
  lassign [[$sink getInst] getLocation] sink_x sink_y
  set nearby [list]
  foreach candidate [dict get $tree_nets $clock] {
    lassign $candidate net arrival driver_x driver_y
    if {abs($driver_x - $sink_x) + abs($driver_y - $sink_y) <= $clock_move_reach * $master_dbu} {
      lappend nearby [list $net [expr {abs($arrival - $target)}]]
    }
  }
  set start_net [$sink getNet]
  set error [expr {abs($pin_arrival - $desired)}]
  foreach candidate [lrange [lsort -real -index 1 $nearby] 0 [expr {$clock_move_tries - 1}]] {
    set net [lindex $candidate 0]
    if {$net eq [$sink getNet]} {
      continue
    }
    set last_net [$sink getNet]
    $sink disconnect
    $sink connect $net
    estimate_parasitics -placement
    set new_arrival [lindex [clock_arrival $measured fast] 1]
    if {abs($new_arrival - $desired) < $error} {
      set error [expr {abs($new_arrival - $desired)}]
    } else {
      $sink disconnect
      $sink connect $last_net
    }
  }
  estimate_parasitics -placement
  return [expr {[$sink getNet] ne $start_net}]
}

# Move each SRAM clock gate, measured at the SRAM's own clock pin
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin_name $sram_lead_pins {
    set gate ""
    set net [[$inst findITerm $pin_name] getNet]
    while {$gate eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate $driver
      } else {
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      }
    }
    set sram_pin [get_pins [$inst getName]/$pin_name]
    set clock [lindex [clock_arrival $sram_pin fast] 0]
    set desired [expr {[dict get $register_means $clock] - $sram_clock_lead}]
    incr moved_gates [move_sink [$gate findITerm CLK] $sram_pin $clock $desired]
  }
}
# Remove the tree buffers that the moves left without loads, up the tree until every buffer drives something
set removed_buffers 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed_buffers
      set swept 1
    }
  }
}
estimate_parasitics -placement
puts "clock: removed $removed_buffers tree buffers left without loads"
puts "clock: $moved_gates SRAM clock gates moved up the tree, $sram_clock_lead ps ahead of the registers at the fast corner"
report_macro_clocks clock

# Read the constraints again on the tree as the moves left it
read_signoff_constraints $sdc_file slow fast
estimate_parasitics -placement

# Repair setup, then hold at both corners
set_opt_config -copy_registers off -close_reachable $close_reachable
repair_design
repair_timing -setup -setup_margin $setup_margin
# Let hold repair take the library's delay cells here, then bar them again with the other fractional drives
# The port buffers keep their size through it, since a delay cell in their place drives the whole port net weakly,
# and its delay on extracted wires then falls short of the estimate (2.4 ps under at FF on reg_wdata in a trial).
set port_buffer_cells [list]
foreach cell [get_cells -quiet port_buffer_*] {
  if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    lappend port_buffer_cells $cell
  }
}
set_dont_touch $port_buffer_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
unset_dont_touch $port_buffer_cells
detailed_placement
check_placement -verbose
global_connect

# Report the trees and timing
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
report_cts -out_file $reports.cts.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_macro_clocks clock
report_slack_by_start clock
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
set logic_cells [llength [get_cells -filter "ref_name !~ TAPCELL*"]]
puts "clock: [llength [get_cells *]] cells, $logic_cells without taps and endcaps"

source [file join [file dirname [info script]] save.tcl]
