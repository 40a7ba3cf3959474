# Last hold misses on the routed layout

set ::clock_tree_built 1
if {$::env(DESIGN) eq "firebrat"} {
  source [file join [file dirname [info script]] open_top.tcl]
} else {
  source [file join [file dirname [info script]] open.tcl]
}
set_propagated_clock [all_clocks]
set reports $::env(STAGE_OUT)
set block [ord::get_db_block]

# Time the routed layout on its extracted wires at both corners, as sign-off reads them
source [file join [file dirname [info script]] signoff_timing.tcl]
set shift_sdc [file rootname $sdc_file]_shift.sdc
write_def $reports.before.def
read_signoff_wires $reports.before.def $reports.before.spef $sdc_file
report_worst_slack -min
report_worst_slack -max

# List the register and macro inputs whose hold is short of the goal in either mode at either corner
# The estimates at global route read some ends a few ps better than extraction does, so these ends are mended
# here by a delay cell in front of the pin, where setup has room for it.
# Pins of a coupled class, where it has one, are held to a goal of their own.
set coupled_pins {}
if {[info exists fix_hold_coupled_pins]} {
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $sram_master"]] {
    if {[get_property $pin direction] eq "input" && [string match $fix_hold_coupled_pins [get_property $pin lib_pin_name]]} {
      lappend coupled_pins $pin
    }
  }
  puts "fix: [llength $coupled_pins] SRAM pins held to the goal of $fix_hold_coupled_goal ps"
}
set misses [list]
foreach {mode sdc} [list shift $shift_sdc func $sdc_file] {
  read_signoff_constraints $sdc slow fast
  foreach corner {slow fast} {
    read_spef -corner $corner $reports.before.spef
  }
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $fix_hold_goal]
  if {[llength $coupled_pins] > 0} {
    lappend paths {*}[find_timing_paths -path_delay min -to $coupled_pins -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $fix_hold_coupled_goal]
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    set known [lsearch -exact -index 0 $misses $name]
    if {$known < 0} {
      lappend misses [list $name $slack $mode]
    } elseif {$slack < [lindex $misses $known 1]} {
      lset misses $known [list $name $slack $mode]
    }
  }
}
puts "fix: [llength $misses] ends under their hold goal"

# Put a delay cell in front of each, beside its pin, where setup keeps the room that the cell takes
set fixed [list]
foreach miss $misses {
  lassign $miss name slack mode
  set pin [get_pins $name]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  if {$setup < $fix_hold_setup_room} {
    puts "fix: $name keeps its hold miss of [format %.2f $slack] ps, since setup has [format %.1f $setup] ps"
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  # A net with two pins under their goal loses its wire at the first
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set index [llength $fixed]
  insert_buffer -buffer_cell $fix_hold_cell -load_pins $pin -buffer_name hold_fix_$index -net_name hold_fix_net_$index
  lappend fixed [list $name $slack $setup [$net getName]]
  puts "fix: $name hold [format %.2f $slack] ps in $mode mode, setup [format %.1f $setup] ps, delay cell hold_fix_$index"
}

# Legalize the cells among the fill, then route the opened nets again
if {[llength $fixed] > 0} {
  remove_fillers
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set_routing_layers -signal $routing_layers -clock $clock_layers
  global_route
  detailed_route -output_drc $reports.drc.rpt -verbose 1
  set markers 0
  if {[file exists $reports.drc.rpt]} {
    set markers [regexp -all -line {^violation type} [read [open $reports.drc.rpt]]]
  }
  puts "fix: $markers router violations left"
  write_def $reports.after.def
  read_signoff_wires $reports.after.def $reports.after.spef $sdc_file
}
puts "fix: [llength $fixed] delay cells"
report_worst_slack -min
report_worst_slack -max

source [file join [file dirname [info script]] save.tcl]
