# Open the top for a late stage

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
source [file join [file dirname [info script]] $design.tcl]

# Read technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the slow and fast corners, each with its own tile and SRAM views
define_corners slow fast
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_IN)

# Read constraints, wire values and on-chip variation
set sdc_file $::env(SDC)
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -net_delay
set_dont_use $dont_use_cells

# Read the settings of the router's own
if {[info exists ::env(LAYOUT_PARTS)]} {
  source $::env(LAYOUT_PARTS)
}
