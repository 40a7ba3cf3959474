# Global route

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]

# Route on M2 to M6, clocks from M4, and stop on any overflow
set reports $::env(STAGE_OUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, then route the changed nets again
set_opt_config -copy_registers off
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [expr {$hold_margin + $hold_estimate_allowance}] {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_repaired.rpt
check_placement -verbose
global_connect

# Report timing and the tree on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
puts [format "route: mean insertion delay %.1f ps slow, %.1f ps fast" \
  [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast]]
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

source [file join [file dirname [info script]] save.tcl]
