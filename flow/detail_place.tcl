# Detailed placement

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $routing_layers
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report placed timing and size
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports.hold.rpt
check_setup -verbose > $reports.check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# Report setup slack by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [get_property [find_timing_paths -path_group $name -group_path_count 1] slack]
  set total 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "placed: clock %s WNS %.1f ps TNS %.1f ps" $name $worst $total]
}
set logic_cells [llength [get_cells -filter "ref_name !~ TAPCELL*"]]
set flops [llength [all_registers -edge_triggered]]
puts "placed: [llength [get_cells *]] cells, $logic_cells without taps and endcaps, $flops flops"

write_verilog $::env(STAGE_OUT).v
source [file join [file dirname [info script]] save.tcl]
