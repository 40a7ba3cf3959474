# Top final checks and reports

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] reports_top.tcl]
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)

# Check placement and antennas
check_placement -verbose
set antenna_count [check_antennas -report_file $reports.antenna.rpt]
puts "final: $antenna_count antenna violations"

# Save before extraction, which drops the router's patches
write_verilog $reports.v
source [file join [file dirname [info script]] save.tcl]

# Report timing on extracted wires at both corners, with setup read at SS and hold at FF as sign-off reads them
source [file join [file dirname [info script]] signoff_timing.tcl]
read_signoff_wires $reports.def $reports.spef $sdc_file
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -format full_clock_expanded > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_macro_clocks final
report_slack_by_start final
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# Report each mode at each corner alone
report_signoff_corners final $reports.spef [list func $sdc_file shift [file rootname $sdc_file]_shift.sdc]

set logic_cells [llength [get_cells -filter "ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*"]]
puts "final: [llength [get_cells *]] cells, $logic_cells without taps, endcaps and fill"
