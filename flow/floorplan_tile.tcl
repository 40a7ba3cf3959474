# Tile floorplan

source [file join [file dirname [info script]] open.tcl]

# Sum the cell area as it will be after the scan swap
set scan_area [dict create]
foreach {flop scan_flop} $scan_swap {
  set scan_master [[ord::get_db] findMaster $scan_flop]
  dict set scan_area $flop [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_area $name]} {
    set area [dict get $scan_area $name]
  } else {
    set area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set cell_area [expr {$cell_area + double($area) / ($dbu * $dbu)}]
}
puts [format "floorplan: cell area after scan swap %.1f um2" $cell_area]

# Size a square core for the utilization, snapped to the site, rows and strap pitches
# The outline frozen with the RTL takes the place of the computed one, so the top's floorplan stays put.
set core_side [expr {sqrt($cell_area / $core_utilization)}]
set die_width [expr {round(($core_side + 2 * $core_margin) / $die_step_x) * $die_step_x}]
set die_height [expr {round(($core_side + 2 * $core_margin) / $die_step_y) * $die_step_y}]
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
  puts [format "floorplan: frozen outline, %.1f%% of the core at the floorplan" \
    [expr {100.0 * $cell_area / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]
}
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_right [expr {$die_width - $core_margin}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place link pins at equal heights on the west and east edges
set link_pins [list]
foreach west {in_valid in_credit} east {out_valid out_credit} {
  lappend link_pins $west $east
}
set data_width [llength [get_ports in_data*]]
for {set bit 0} {$bit < $data_width} {incr bit} {
  lappend link_pins "in_data\[$bit\]" "out_data\[$bit\]"
}
set pair_count [expr {[llength $link_pins] / 2}]
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $edge_pin_layer]]
set track_y [expr {double([lindex [$tracks getGridY] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]) / $dbu}]
set band_bottom [expr {$die_height / 2 - $pair_count * $link_pin_step / 2}]
set band_bottom [expr {$track_y + round(($band_bottom - $track_y) / $track_pitch) * $track_pitch}]
set index 0
foreach {west east} $link_pins {
  set y [expr {$band_bottom + $index * $link_pin_step}]
  place_pin -pin_name $west -layer $edge_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $edge_pin_layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# Place configuration, clock, reset and scan pins on the south edge
set south_ports [list]
foreach pattern $south_pins {
  foreach port [get_ports $pattern] {
    lappend south_ports [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $edge_pin_layer -ver_layers $south_pin_layer \
  -exclude left:* -exclude right:* -exclude top:* -min_distance 2 -min_distance_in_tracks

# Insert well taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

source [file join [file dirname [info script]] save.tcl]
