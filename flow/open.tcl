# Open a level for a stage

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
set corner_libs $::env(LIBS_SLOW)
if {[info exists ::env(CORNER_LIBS)]} {
  set corner_libs $::env(CORNER_LIBS)
}
if {[info exists ::env(HOLD_LIBS)]} {
  # Load the fast corner beside the slow one, so that hold is repaired at both
  define_corners slow fast
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(HOLD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Read the design from the netlist or the previous stage
if {[info exists ::env(STAGE_IN)] && [string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Read constraints, wire values and on-chip variation
set sdc_file $::env(SDC)
if {[info exists ::env(VIEW_SDC)]} {
  set sdc_file $::env(VIEW_SDC)
}
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists layer_resistance]} {
  foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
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
