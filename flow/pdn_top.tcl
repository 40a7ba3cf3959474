# Top power grid

source [file join [file dirname [info script]] open.tcl]

# Connect supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 and M6 straps in the cell areas, M7 over the whole die, an M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid top -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the tiles' M6 pins
define_pdn_grid -name tiles -macro -cells firebrat_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 pins to the M5 straps
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] save.tcl]
