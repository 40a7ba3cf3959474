# ECO fill and supply connections

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Fill what the routed rows still leave open, and join every cell to the supplies
set cells_before [llength [$block getInsts]]
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "eco: added [expr {[llength [$block getInsts]] - $cells_before}] fill cells"

# Report the cells of the ECO against the start
set logic_cells [llength [get_cells -filter "ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*"]]
puts "eco: [llength [$block getInsts]] cells, $logic_cells without taps, endcaps and fill"
eco_compare_cells [file join $::env(BUILD_DIR) start_cells.txt] $fill_cells
eco_save
