# Top power grid

source [file join [file dirname [info script]] open.tcl]

# Connect supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sort the macros by the layer of their supply pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tile_masters [list]
set sram_masters [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set supply_layers [list]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {"M6" in $supply_layers} {
    lappend tile_masters [$master getName]
  } elseif {"M4" in $supply_layers} {
    lappend sram_masters [$master getName]
  }
}
set tile_masters [lsort -unique $tile_masters]
set sram_masters [lsort -unique $sram_masters]
puts "pdn: supply pins on M6 for $tile_masters, on M4 for $sram_masters"

# Offset the M8 and M9 straps from the core so that they sit on the die's bump grid
set core [$block getCoreArea]
set m8_offset [expr {$supply_strap_first - double([$core yMin]) / $dbu}]
set m9_offset [expr {$supply_strap_first - double([$core xMin]) / $dbu}]

# Build rails and M5 and M6 straps in the cell areas, M7 over the whole die, an M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset $m9_offset \
  -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via_m6_m7_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $via_m8_m9_pitch

# Land the M7 straps on the tiles' M6 pins
define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $via_m6_m7_pitch

# Join the SRAMs' M4 pins to the M5 straps that cross them
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Check the grid, and count the cuts that land on each macro's supply pins
set macros [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_layer [expr {[$master getName] in $tile_masters ? "M6" : "M4"}]
    set bbox [$inst getBBox]
    lappend macros [list [$inst getName] $pin_layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
  set landings [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set bottom [[[$box getBlockVia] getBottomLayer] getName]
      foreach macro $macros {
        lassign $macro name pin_layer x0 y0 x1 y1
        if {$bottom eq $pin_layer && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          dict incr landings $name
        }
      }
    }
  }
  foreach macro $macros {
    set name [lindex $macro 0]
    set count [expr {[dict exists $landings $name] ? [dict get $landings $name] : 0}]
    puts "pdn: $net_name reaches $name with $count vias"
    if {$count == 0} {
      error "pdn: $net_name does not reach $name"
    }
  }
}

source [file join [file dirname [info script]] save.tcl]
