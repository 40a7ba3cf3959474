# ECO repair and routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_propagated_clock [all_clocks]
set_dont_use $clock_dont_use
set reports $::env(STAGE_OUT)

# Nets that the earlier stages changed
set changed_nets [dict create]
foreach stage {1_patch 3_clock 4_scan} {
  set handle [open [file join $::env(BUILD_DIR) $stage.nets]]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set changed_nets $name 1
    }
  }
  close $handle
}

# Pass the database through when the earlier stages changed no net and added no cell
set new_insts [eco_new_insts]
if {[dict size $changed_nets] == 0 && [llength $new_insts] == 0} {
  puts "eco: no net changed and no cell added, so nothing is repaired or routed"
  puts "eco: 0 nets to route again"
  eco_save
  exit
}

# Hold every cell of the start and every unchanged net, so that repair only adds cells on the changed nets
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
set held_insts [list]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets [list]
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![dict exists $eco_touched [$net getName]] \
      && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: held [llength $held_insts] cells and [llength $held_nets] nets during repair"
set start_positions [eco_positions]
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts $inst 1
}

# Lock the start's cells through repair too, since repair_design moves cells that it may not touch
set locked [list]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Route globally, then repair setup at the slow corner and hold at both
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -start_incremental -congestion_report_file $reports.congestion_start.rpt
estimate_parasitics -global_routing
eco_report_timing groute
set_opt_config -copy_registers off -close_reachable $close_reachable
repair_design
eco_moved $start_positions repair_design
repair_timing -setup -setup_margin $setup_margin
eco_moved $start_positions "setup repair"
repair_timing -hold -hold_margin $hold_margin
eco_moved $start_positions "hold repair"

# Mend the hold misses that repair leaves, a buffer ahead of each failing pin, since repair may not buffer the
# held nets of the start into registers whose leaf now also clocks new ones
set hold_mend_buffer BUFx2_ASAP7_75t_R
set mended 0
proc mend_hold {} {
  global hold_margin hold_mend_buffer mended
  set added [list]
  for {set round 1} {$round <= 4} {incr round} {
    set pins [dict create]
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $hold_margin -group_path_count 200 \
          -endpoint_path_count 1] {
        dict set pins [get_full_name [get_property $path endpoint]] 1
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    foreach name [dict keys $pins] {
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      foreach object [list [$iterm getInst] [$iterm getNet]] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
        }
      }
      eco_touch [$iterm getNet]
      lassign [eco_pin_point $iterm] x y
      set buffer [insert_buffer -load_pins $pin -buffer_cell $hold_mend_buffer \
        -buffer_name eco_hold_[incr mended] -net_name eco_hold_net_$mended]
      set buffer_inst [eco_inst [get_full_name $buffer]]
      $buffer_inst setLocation $x $y
      $buffer_inst setPlacementStatus PLACED
      foreach buffer_pin [$buffer_inst getITerms] {
        eco_touch [$buffer_pin getNet]
      }
      lappend added $buffer_inst
    }
    estimate_parasitics -global_routing
  }
  return $added
}
mend_hold
puts "eco: $mended buffers mend the hold misses that repair left"

# Legalize the repair's buffers with the new cells, every cell of the start locked
set movable $new_insts
foreach inst [$block getInsts] {
  if {![dict exists $old_insts $inst]} {
    lappend movable $inst
  }
}
puts "eco: repair added [expr {[llength $movable] - [llength $new_insts]}] cells"

# Pad the new cells by a site on each side, so that they spread out of the channel beside the egress SRAMs,
# where they overflowed the global routes
set eco_padding 1
set_placement_padding -instances $movable -left $eco_padding -right $eco_padding
eco_legalize $movable
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_moved $start_positions legalization

# Take the old wires off every changed net
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name value} [dict merge $changed_nets $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set congestion $reports.congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

set overflow 0
if {[file exists $congestion]} {
  set overflow [regexp -all -line {^violation type} [read [open $congestion]]]
}
puts "eco: $overflow gcell edges overflow after the incremental global route"

eco_moved $start_positions "global route"

# Mend the hold misses again on the new global routes, then legalize and route the buffers in
estimate_parasitics -global_routing
global_route -start_incremental
set late_buffers [mend_hold]
if {[llength $late_buffers] > 0} {
  eco_legalize $late_buffers
  foreach inst $late_buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
puts "eco: [llength $late_buffers] buffers mend the hold misses on the global routes"

# Release the held cells and nets
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -global_routing
eco_report_timing repair

# Fill the rows first, so that the router sees the fill cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Keep vias off the SRAM pin edges while routing
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set keepout [expr {round($sram_pin_keepout * $dbu)}]
set keepouts [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin_boxes [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pins_left [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
  set pins_right [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
  set pins_bottom [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
  set pins_top [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]
  set body [$inst getBBox]
  if {$pins_left - [$body xMin] < [$body xMax] - $pins_right} {
    set strip [list [expr {$pins_left - $keepout}] $pins_bottom $pins_left $pins_top]
  } else {
    set strip [list $pins_right $pins_bottom [expr {$pins_right + $keepout}] $pins_top]
  }
  foreach layer_name $sram_pin_keepout_layers {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$strip]
  }
}

# Route in detail, and route again the nets whose pins the router could not reach
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  return [regexp -all -line {^violation type} [read [open $report]]]
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set failed [catch {detailed_route -output_drc $reports.drc.rpt -verbose 1} message]
  if {!$failed} {
    break
  }
  puts "eco: detailed route stopped: $message"
  set unreachable [regexp -all -inline {net ([^ ,:]+)} $message]
  if {[llength $unreachable] == 0} {
    error $message
  }
  foreach {match name} $unreachable {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: took the wires off $name"
    }
  }
}
puts "eco: [count_markers $reports.drc.rpt] router violations left"
eco_moved $start_positions "detailed route"

# Repair antennas where the new wires break the rule, and route the diodes in
set antennas [check_antennas]
puts "eco: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports.drc.rpt -verbose 1
  puts "eco: [check_antennas] antenna violations and [count_markers $reports.drc.rpt] router violations after antenna repair"
}

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
eco_save
