# Failing paths of a placed or routed level

source [file join [file dirname [info script]] open.tcl]

# Estimate wires from the placement, or read the extracted ones
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# List every failing setup and hold endpoint with its start
set out $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json > $out.setup.json
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json > $out.hold.json
report_worst_slack -max
report_tns
puts "path classes: written"
