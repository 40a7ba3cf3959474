# Resolved constraints of a hand-off level

set design $::env(DESIGN)

# Read the kit's cells and the views below this level
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the routed netlist and its wires
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Read the constraints
# The project's constraints measure the clock arrival at the registers only once the tree is built.
if {$::env(RESOLVE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Write them back with every value resolved
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  puts "handoff: wrote $::env(SDC_OUT)"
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
