# Top global route

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] reports_top.tcl]
set_propagated_clock [all_clocks]
set_dont_use $clock_dont_use

# Stop on any gcell edge over its adjusted capacity, which the router lets pass where free tracks remain
proc check_overflow {report} {
  set edges 0
  if {[file exists $report]} {
    set handle [open $report]
    set edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "route: $edges gcell edges overflow in [file tail $report]"
  if {$edges > 0} {
    error "route: global route overflows on $edges gcell edges"
  }
}

source [file join [file dirname [info script]] routing_rules.tcl]

# Route signals on M2 to M7 and clocks from M4, and stop on any overflow
set reports $::env(STAGE_OUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports.congestion.rpt $reports.congestion_repaired.rpt
global_route -congestion_report_file $reports.congestion.rpt -verbose
check_overflow $reports.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, then route the changed nets again
set_opt_config -copy_registers off -close_reachable $close_reachable
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$route_hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_repaired.rpt
check_overflow $reports.congestion_repaired.rpt
space_coupled_nets routed
check_placement -verbose
global_connect

# Report timing and the trees on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_macro_clocks route
report_slack_by_start route
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
set logic_cells [llength [get_cells -filter "ref_name !~ TAPCELL*"]]
puts "route: [llength [get_cells *]] cells, $logic_cells without taps and endcaps"

source [file join [file dirname [info script]] save.tcl]
