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

# Place every pin where the pin file holds it, so that the tile's pins stay put for the top
# Take another pin file from PIN_FILE, which the bad-input tests use
source [file join [file dirname [info script]] pin_file.tcl]
set pin_path [file join [file dirname [info script]] $pin_file]
if {[info exists ::env(PIN_FILE)]} {
  set pin_path $::env(PIN_FILE)
}
place_pin_file $pin_path

# Insert well taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

source [file join [file dirname [info script]] save.tcl]
