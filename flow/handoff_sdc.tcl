# Resolved constraints of a hand-off level

set design $::env(DESIGN)

# Read the layouts of the kit's cells and the blocks below this level, where the session keeps a database
# The sign-off helper leaves the blocks out of the mean clock arrival only when it finds them among the database's
# masters, as sign-off does. In a plain timer the top's mean counted the SRAMs and tiles, and named another register.
if {[info exists ::env(LEFS)] && $::env(LEFS) ne ""} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}

# Read the kit's cells and the views below this level
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the routed netlist and its wires
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Read the constraints
# The project's constraints measure the clock arrival at the registers only once the tree is built. While they are
# resolved, case analysis waits until the port budgets are set: OpenSTA passes no rising edge through a clock gate whose
# test enable is held at 1, so in shift mode the mean clock arrival, and the register nearest it, would be found among
# the ungated registers alone, where sign-off finds them among all.
if {$::env(RESOLVE)} {
  set ::clock_tree_built 1
  set held_cases {}
  rename ::set_case_analysis ::project_set_case_analysis
  proc ::set_case_analysis {args} {
    lappend ::held_cases $args
  }
}
read_sdc $::env(SDC)
if {$::env(RESOLVE)} {
  rename ::set_case_analysis {}
  rename ::project_set_case_analysis ::set_case_analysis
  foreach case $held_cases {
    set_case_analysis {*}$case
  }
}

# Write them back with every value resolved
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  puts "handoff: wrote $::env(SDC_OUT)"
}

# Hold the scan enable at the registers and the blocks instead of the port, so that clock gates pass the clock
# OpenSTA would leave every register behind a clock gate untimed in shift mode, which sign-off times.
if {[info exists ::env(OPEN_CLOCK_GATES)] && $::env(OPEN_CLOCK_GATES)} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~SDF*"] -filter "lib_pin_name==SE"]
  set enables [concat $enables [get_pins -quiet */scan_en]]
  set held_enables [lmap pin $enables { expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]} }]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $held_enables
  puts "handoff: scan_en held at [llength $held_enables] register and block pins instead of its port"
}

# Record the figures that the constraints decide
# Slacks at every endpoint of a port path, and the worst of each path group
set figures [open $::env(FIGURES) w]
foreach command {
  {report_clock_properties}
  {check_setup -verbose}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_tns -digits 3}
  {report_checks -path_delay min_max -format end -group_path_count 20 -digits 3}
  {report_checks -from [all_inputs] -path_delay min_max -format end -group_path_count 100000 -digits 3}
  {report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 100000 -digits 3}
} {
  puts $figures "== $command"

  # Capture the report, and stop on an error that a captured command would hide
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "handoff: $command failed: $message"
  }
  puts $figures $text
}
close $figures
puts "handoff: wrote $::env(FIGURES)"
