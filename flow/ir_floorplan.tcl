# Floorplan IR drop

set design $::env(DESIGN)
source [file join [file dirname [info script]] $design.tcl]
set out_dir $::env(IR_DIR)
file mkdir $out_dir

# Read technology, cells, macros and the typical corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[string match *.def $::env(STAGE_IN)]} {
  read_def $::env(STAGE_IN)
} else {
  read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists layer_resistance]} {
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate a hardened level's power at the default activity, for the level above, and stop
if {[info exists ::env(POWER_ESTIMATE)]} {
  report_power
  set power [lindex [sta::design_power [sta::cmd_scene]] 3]
  set channel [open $::env(POWER_ESTIMATE) w]
  puts $channel $power
  close $channel
  puts [format "ir: %s draws %.3f mW at the default activity" $design [expr {$power * 1e3}]]
  exit 0
}

# Count each SRAM at its budgeted power and each tile at its own estimate
set channel [open $::env(TILE_POWER)]
set tile_power [string trim [read $channel]]
close $channel
set macro_power 0.0
set srams [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match $sram_master [$master getName]]} {
    set power $sram_power
    lappend srams $inst
  } else {
    set power $tile_power
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}

# Share the top's own cell power among the regions by their members' power
set cell_power 0.0
set region_power [dict create]
set region_count [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set cell_power [expr {$cell_power + $power}]
  set group [$inst getGroup]
  set region_name [expr {$group eq "NULL" ? "core" : [$group getName]}]
  dict incr region_count $region_name
  if {![dict exists $region_power $region_name]} {
    dict set region_power $region_name 0.0
  }
  dict set region_power $region_name [expr {[dict get $region_power $region_name] + $power}]
}

# Spread each region's power over the well taps inside it, since no cell is placed yet
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  set region_name core
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set region_name [$region getName]
      }
    }
  }
  dict lappend taps $region_name [$inst getName]
  dict lappend taps all [$inst getName]
}
dict for {region_name power} $region_power {
  set names [dict get $taps [expr {[dict exists $taps $region_name] ? $region_name : "all"}]]
  foreach name $names {
    set_pdnsim_inst_power -inst $name -power [expr {$power / [llength $names]}]
  }
  puts [format "ir: %d cells of region %s draw %.3f mW over %d taps" [dict get $region_count $region_name] \
    $region_name [expr {$power * 1e3}] [llength $names]]
}

# Leave out the unplaced cells themselves, since the taps carry their power
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
puts [format "ir: %.3f mW in macros (tile %.3f mW, SRAM %.3f mW), %.3f mW in the top's own cells" \
  [expr {$macro_power * 1e3}] [expr {$tile_power * 1e3}] [expr {$sram_power * 1e3}] [expr {$cell_power * 1e3}]]

# Find the ingress SRAM group's outline
set group_box [list 1e12 1e12 -1e12 -1e12]
foreach inst $srams {
  if {[string match $ingress_sram_pattern [$inst getName]]} {
    set box [$inst getBBox]
    set group_box [list [expr {min([lindex $group_box 0], [$box xMin])}] [expr {min([lindex $group_box 1], [$box yMin])}] \
      [expr {max([lindex $group_box 2], [$box xMax])}] [expr {max([lindex $group_box 3], [$box yMax])}]]
  }
}
lassign [lmap value $group_box {expr {$value / double($dbu)}}] group_x0 group_y0 group_x1 group_y1

# Place the bumps on their grid, each pad wholly over the die, and feed it at the crossings of its
# rail's M9 and M8 straps under the pad
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half_pad [expr {$bump_pad / 2}]
set toml [open $out_dir/sources.toml w]
set bump_file [open $out_dir/bumps.csv w]
puts $bump_file "net,x_um,y_um,feed_points"
set worst [dict create]
foreach {net_name origin} $bump_origin {
  if {[info exists ::env(IR_PICTURE)] && $::env(IR_PICTURE) ne $net_name} {
    continue
  }
  set straps [dict create M8 [list] M9 [list]]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        set middle [expr {[[$box getTechLayer] getName] eq "M9" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
        dict lappend straps [[$box getTechLayer] getName] [expr {$middle / $dbu}]
      }
    }
  }
  set points [list]
  set over_group 0
  for {set bump_x [lindex $origin 0]} {$bump_x + $half_pad <= $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y [lindex $origin 1]} {$bump_y + $half_pad <= $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set feeds [list]
      foreach strap_x [lsort -real -unique [dict get $straps M9]] {
        if {abs($strap_x - $bump_x) + $strap_m9_width / 2 > $half_pad} {
          continue
        }
        foreach strap_y [lsort -real -unique [dict get $straps M8]] {
          if {abs($strap_y - $bump_y) + $strap_m8_width / 2 <= $half_pad} {
            lappend feeds [list $strap_x $strap_y]
          }
        }
      }
      if {[llength $feeds] == 0} {
        error "ir: the $net_name bump at $bump_x $bump_y covers no strap of its rail"
      }
      if {$bump_x > $group_x0 && $bump_x < $group_x1 && $bump_y > $group_y0 && $bump_y < $group_y1} {
        puts "ir: $net_name bump at $bump_x $bump_y sits over the ingress SRAMs"
        incr over_group
      }
      puts $bump_file "$net_name,$bump_x,$bump_y,[llength $feeds]"
      lappend points $feeds
    }
  }
  if {$over_group == 0} {
    error "ir: no $net_name bump sits over the ingress SRAMs"
  }

  # Write the feed points for the analysis and for the sign-off configuration
  set voltage [expr {$net_name eq $power_net ? $supply_voltage : 0.0}]
  set sources [open $out_dir/$net_name.vsrc w]
  puts $toml "sources.$net_name = \["
  foreach feeds $points {
    set entries [list]
    foreach point $feeds {
      puts $sources [format "%.3f,%.3f,%.3f,%.3f" {*}$point $strap_m9_width $voltage]
      lappend entries [format "\[\"M9\", %.1f, %.1f\]" {*}$point]
    }
    puts $toml "  [join $entries {, }],"
  }
  puts $toml "\]"
  close $sources
  puts [format "ir: %s fed by %d bumps at %d points" $net_name [llength $points] [llength [concat {*}$points]]]

  # Analyze the rail at the typical corner
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.errors

  # Draw the rail's drop at the cell rails, in the viewer only
  if {[info exists ::env(IR_PICTURE)]} {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    set picture $out_dir/${net_name}_drop.png
    save_image -resolution $ir_picture_resolution -display_option {{Layers/*} false} \
      -display_option {{Nets/*} false} -display_option {{Instances/*} false} \
      -display_option {{Heat Maps/IR Drop} true} $picture
    puts "ir: drew $picture"
  }

  # Find the worst pin voltage and where it is
  set channel [open $out_dir/$net_name.voltage.csv]
  set worst_drop -1.0
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($voltage - [lindex $fields end])}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_line $line
    }
  }
  close $channel
  if {$worst_drop < 0} {
    error "ir: $out_dir/$net_name.voltage.csv holds no pin voltage"
  }
  dict set worst $net_name [list $worst_drop $worst_line]
}
close $toml
close $bump_file

# Report each rail's worst drop against the top's share
set report [open $out_dir/ir.rpt w]
set missed 0
dict for {net_name result} $worst {
  lassign $result drop line
  set percent [expr {100.0 * $drop / $supply_voltage}]
  set verdict [expr {$percent <= $ir_share_pct ? "meets" : "misses"}]
  if {$percent > $ir_share_pct} {
    incr missed
  }
  lassign [split $line ,] instance - - x y
  set text [format "ir: %s worst drop %.2f mV, %.3f%% of %.2f V, %s the top's %.1f%%, at %s (%.1f, %.1f um)" \
    $net_name [expr {$drop * 1e3}] $percent $supply_voltage $verdict $ir_share_pct $instance $x $y]
  puts $text
  puts $report $text
}
close $report

# Fail when a rail misses the share
if {$missed > 0} {
  error "ir: $missed rails miss the top's share of the drop"
}
