# Failing paths of a placed or routed level

# Count port budgets from the built tree's arrivals once the level is routed, as the final stage does
set ::clock_tree_built [info exists ::env(SPEF)]
source [file join [file dirname [info script]] open.tcl]

# Read the extracted wires with the built clock tree, or estimate wires from the placement
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Time the whole level first, so that its messages stay out of the lists
report_worst_slack -max
report_worst_slack -min
report_tns

# List every failing setup and hold endpoint with its start
set out $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json > $out.setup.json
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json > $out.hold.json
puts "path classes: written"
