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

set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Buffer ports that meet anything but a buffer, and hold port nets that reach only buffers
# An input may reach buffers and inverters alone, since a register's data pin counts as logic at the port
# check. An output comes from a buffer or an inverter.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set plain 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        set plain 0
      }
    }
    if {!$plain} {
      insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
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

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report where the tiles and the SRAM clock pins sit against the top's registers
source [file join [file dirname [info script]] reports_top.tcl]
report_macro_clocks clock

# Repair setup, then hold at both corners
set_opt_config -copy_registers off -close_reachable $close_reachable
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
