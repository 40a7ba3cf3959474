# Top floorplan

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the tiles and the SRAMs by their masters
set tiles [dict create]
set ingress_srams [list]
set egress_srams [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "firebrat_tile"} {
    regexp {u_tile_([0-9]+)} [$inst getName] -> index
    dict set tiles $index $inst
    set tile_width [expr {double([$master getWidth]) / $dbu}]
    set tile_height [expr {double([$master getHeight]) / $dbu}]
  } elseif {[$master getType] eq "BLOCK"} {
    set sram_width [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    if {[string match *ingress* [$inst getName]]} {
      lappend ingress_srams [$inst getName]
    } else {
      lappend egress_srams [$inst getName]
    }
  }
}
set ingress_srams [lsort -dictionary $ingress_srams]
set egress_srams [lsort -dictionary $egress_srams]
puts [format "floorplan: %d tiles of %.3f x %.3f um, %d ingress and %d egress SRAMs" \
  [dict size $tiles] $tile_width $tile_height [llength $ingress_srams] [llength $egress_srams]]

# Size the die from the west column, two rows of four tiles and the south strip
# Start the tiles on the 48 nm grid that place_macro snaps them to, so that no channel grows
set placement_grid 0.048
set tiles_left [expr {ceil(($west_column_width + $tile_channel) / $placement_grid) * $placement_grid}]
set lower_row_y $south_strip
set upper_row_y [expr {$south_strip + $tile_height + $tile_channel}]
set die_width [expr {$tiles_left + 4 * $tile_width + 3 * $tile_channel + $east_margin}]
set die_height [expr {$upper_row_y + $tile_height + $north_margin}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the upper row west to east in R0 and the lower row east to west in MY, closing the ring
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$tiles_left + $column * ($tile_width + $tile_channel)}]
  place_macro -macro_name [[dict get $tiles $column] getName] -location [list $x $upper_row_y] -orientation R0
  place_macro -macro_name [[dict get $tiles [expr {7 - $column}]] getName] -location [list $x $lower_row_y] -orientation MY
}

# Place the ingress SRAMs in two columns of two with pins facing the logic channel
set west_sram_x $sram_inset
set east_sram_x [expr {$sram_inset + $sram_width + $sram_channel}]
set sram_gap [expr {$tile_height - 2 * $sram_height}]
foreach name $ingress_srams slot {0 1 2 3} {
  set x [expr {$slot < 2 ? $west_sram_x : $east_sram_x}]
  set orientation [expr {$slot < 2 ? "MY" : "R0"}]
  set y [expr {$upper_row_y + ($slot % 2 == 0 ? $tile_height - $sram_height : 0)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Place the egress SRAMs one each side of the channel beside the lower row
foreach name $egress_srams slot {0 1} {
  set x [expr {$slot == 0 ? $west_sram_x : $east_sram_x}]
  set orientation [expr {$slot == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x [expr {$lower_row_y + $tile_height - $sram_height}]] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}

# Check that each SRAM is unrotated and faces its signal pins to the logic channel
set channel_middle [expr {round(($west_sram_x + $sram_width + $east_sram_x) / 2 * $dbu)}]
foreach name [concat $ingress_srams $egress_srams] {
  set inst [$block findInst $name]
  set bbox [$inst getBBox]
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
  }
  set pin_distance [expr {abs($pin_sum / $pin_count - $channel_middle)}]
  set body_distance [expr {abs(([$bbox xMin] + [$bbox xMax]) / 2 - $channel_middle)}]
  if {[$inst getOrient] ni {R0 MY} || $pin_distance >= $body_distance} {
    error "floorplan: $name in [$inst getOrient] does not face its pins to the channel"
  }
}
puts "floorplan: every SRAM is in R0 or MY with its pins facing the channel"

# Hold the ingress and egress logic in the west column's channel beside their SRAMs. Repair adds
# the buffers of a region's drivers to its group, so only these short links get regions.
set channel_left [expr {$west_sram_x + $sram_width + $macro_halo}]
set channel_right [expr {$east_sram_x - $macro_halo}]

# Hold the register block and the configuration bridge in the south strip, with the register port below the
# strip's west end, beside the west column. With the port below the middle of the tile rows, the wires between
# the west column, the tiles and the bridge overflowed the strip's few horizontal tracks.
set region_boxes [dict create \
  ingress_channel [list $channel_left $upper_row_y $channel_right [expr {$upper_row_y + $tile_height}]] \
  egress_channel [list $channel_left $lower_row_y $channel_right [expr {$lower_row_y + $tile_height}]] \
  register_strip [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$lower_row_y - $macro_halo}]]]
set groups [dict create]
foreach {region_name box} $region_boxes {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $region_name]
  dict set groups $region_name $group
}

# Assign the named registers and clock gates by module
set group_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set module [lindex [split [$inst getName] .] 0]
  foreach {region_name modules} $region_modules {
    if {$module in $modules} {
      dict set group_of [$inst getName] $region_name
    }
  }
}

# Let each unnamed gate join the region of all the named cells that it shares a net with
for {set round 0} {$round < $region_rounds} {incr round} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $group_of [$inst getName]]} {
      continue
    }
    set neighbours [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $group_of $name]} {
          dict set neighbours [dict get $group_of $name] 1
        } elseif {[string first . $name] > 0 && ![[[$other getInst] getMaster] isBlock]} {
          dict set neighbours free 1
        }
      }
    }
    if {[dict size $neighbours] == 1 && ![dict exists $neighbours free]} {
      dict set joined [$inst getName] [lindex [dict keys $neighbours] 0]
    }
  }
  set group_of [dict merge $group_of $joined]
}
dict for {name region_name} $group_of {
  [dict get $groups $region_name] addInst [$block findInst $name]
}
foreach region_name [dict keys $region_boxes] {
  puts [format "floorplan: region %s at %s holds %d cells" $region_name \
    [dict get $region_boxes $region_name] [llength [[dict get $groups $region_name] getInsts]]]
}

# Keep global placement out of the tile channels, so that the register block, bridge and reset
# synchronizers settle in the south strip by their pins; repair may still buffer in the channels
set tile_boxes [list]
dict for {index inst} $tiles {
  set bbox [$inst getBBox]
  lappend tile_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
set rows_top [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]
set columns_left [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
set columns_right [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
set lower_top [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 3}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 1}]]
set channel_boxes [list \
  [list [expr {round(($west_sram_x + $west_column_width - $sram_inset) * $dbu)}] $rows_bottom $columns_left $rows_top] \
  [list $columns_left $lower_top $columns_right $upper_bottom]]
foreach box $tile_boxes {
  lassign $box x0 y0 x1 y1
  foreach other $tile_boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 == $y0 && $u0 > $x1 && $u0 - $x1 <= round($tile_channel * $dbu) + 100} {
      lappend channel_boxes [list $x1 $y0 $u0 $y1]
    }
  }
}
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
puts "floorplan: [llength $channel_boxes] soft blockages over the tile channels"

# Place every pin where the pin file holds it, so that the top stays a drop-in for release 1.4's
# Take another pin file from PIN_FILE, which the bad-input tests use
source [file join [file dirname [info script]] pin_file.tcl]
set pin_path [file join [file dirname [info script]] $pin_file]
if {[info exists ::env(PIN_FILE)]} {
  set pin_path $::env(PIN_FILE)
}
place_pin_file $pin_path

# Share the SRAMs' write-mask ties
# Repair gives every tied pin a cell of its own, 384 ties on the six masks, so each SRAM gets a few ties
# instead, each holding one run of its mask pins on a held net.
set tie_master [[ord::get_db] findMaster $sram_mask_tie_cell]
set mask_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set mask_pins [list]
  foreach iterm [$inst getITerms] {
    if {[string first "$sram_mask_pins\[" [[$iterm getMTerm] getName]] == 0} {
      lappend mask_pins [list [[$iterm getBBox] yMin] $iterm]
    }
  }
  set mask_pins [lsort -integer -index 0 $mask_pins]
  set run_length [expr {int(ceil([llength $mask_pins] / double($sram_mask_ties)))}]
  for {set first 0} {$first < [llength $mask_pins]} {incr first $run_length} {
    set tie [odb::dbInst_create $block $tie_master sram_mask_tie_[incr mask_ties]]
    set net [odb::dbNet_create $block sram_mask_high_$mask_ties]
    [$tie findITerm H] connect $net
    foreach pin [lrange $mask_pins $first [expr {$first + $run_length - 1}]] {
      set iterm [lindex $pin 1]
      set old_net [$iterm getNet]
      $iterm disconnect
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set old_tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $old_net
      }
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
puts "floorplan: $mask_ties shared ties hold the SRAMs' write masks"

# Insert well taps, keeping rows clear of the macros' halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] save.tcl]
