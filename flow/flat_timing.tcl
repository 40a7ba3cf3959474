# Flat timing across the hierarchy

set top firebrat
set tile firebrat_tile
set clock_name clk_core

# Read the cells of one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# Estimate or extract one level's wires from its layout, then stop
# A linked netlist has no placement, so each level's wires come from a session of its own and are read
# back as that level's parasitics.
if {[info exists ::env(WIRES_LAYOUT)]} {
  read_db $::env(WIRES_LAYOUT)
  source [file join [file dirname [info script]] $::env(WIRES_DESIGN).tcl]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists clock_layers]} {
    set_routing_layers -signal $routing_layers -clock $clock_layers
    set_wire_rc -clock -layer $clock_wire_layer
  } else {
    set_routing_layers -signal $routing_layers
  }
  write_verilog $::env(WIRES_NETLIST)
  if {$::env(WIRES_FROM) eq "extraction"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(WIRES_SPEF)
  } else {
    estimate_parasitics -$::env(WIRES_FROM) -spef_file $::env(WIRES_SPEF)
  }
  puts "flat: wires of $::env(WIRES_DESIGN) from [file tail $::env(WIRES_LAYOUT)] by $::env(WIRES_FROM)"
  exit
}

# Link the top with the tiles as netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
set tiles [get_cells -filter "ref_name == $tile" *]
if {[llength $tiles] == 0} {
  error "flat: no instance of $tile in $::env(TOP_NETLIST)"
}
foreach instance $tiles {
  if {![get_property $instance is_hierarchical]} {
    error "flat: [get_full_name $instance] is linked to a cell, not to the netlist of $tile"
  }
}
puts "flat: linked $top with [llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances"

# Read the top's wires, and the tile's once for every instance
read_spef $::env(TOP_SPEF)
foreach instance $tiles {
  read_spef -path [get_full_name $instance] $::env(TILE_SPEF)
}
puts "flat: read parasitics of both levels"

# Read the mode's constraints, with the clocks as built
# Port budgets follow the tree only once clock_tree_built is set. Before the top has its tree the clocks stay
# ideal, and the arrivals measured below are then only those of the bare clock nets.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the summary as it is measured
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]
set summary [open $out.summary.part w]
proc figure {key value} {
  puts $::summary "$key $value"
  puts "flat: $key $value"
}
figure design $top
figure mode $::env(FLAT_MODE)
figure corner $::env(FLAT_CORNER)
figure top_netlist $::env(TOP_NETLIST)
figure tile_netlist $::env(TILE_NETLIST)
figure top_parasitics $::env(TOP_SPEF)
figure tile_parasitics $::env(TILE_SPEF)
figure top_parasitics_source $::env(TOP_SPEF_SOURCE)
figure tile_parasitics_source $::env(TILE_SPEF_SOURCE)
figure clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
figure tile_instances [llength $tiles]

# Count nets that carry a signal but got no wires
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
set partial ""
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listing 1
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins $name]
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$partial eq ""} {
  error "flat: no count of partially annotated drivers in the annotation report"
}
figure unannotated_driven_nets $unannotated
figure partially_annotated_nets $partial

# Report worst setup and hold slack per clock, and over all path groups
# Paths under set_max_delay between the clocks form a group of their own, which only the figure over all
# groups covers.
foreach {check delay} {setup max hold min} {
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] all] {
    set selection [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set worst ""
    foreach path [find_timing_paths {*}$selection -path_delay $delay] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      figure ${check}_slack_${group}_ps none
      continue
    }
    set failing {}
    foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
      dict set failing [get_full_name [get_property $path endpoint]] 1
    }
    figure ${check}_slack_${group}_ps [format %.1f [get_property $worst slack]]
    figure ${check}_failing_${group} [dict size $failing]
    figure ${check}_path_${group} \
      "[get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $out.hold.rpt

# Measure the compute clock's insertion delay from the port to every flop
set falling [all_registers -fall_clock $clock_name -edge_triggered]
if {[llength $falling] > 0} {
  error "flat: [llength $falling] flops on the falling edge of $clock_name, which this measurement leaves out"
}
set arrivals [open $out.insertion w]
set tile_names [lmap instance $tiles {get_full_name $instance}]
set flops 0
set tile_flops 0
set late_max -1e30
set late_min 1e30
set early_min 1e30
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $arrivals [format "%s %.2f %.2f" $name $late $early]
  incr flops
  if {[lindex [split $name /] 0] in $tile_names} {
    incr tile_flops
  }
  if {$late > $late_max} {
    set late_max $late
    set latest $name
  }
  if {$late < $late_min} {
    set late_min $late
    set earliest $name
  }
  if {$early < $early_min} {
    set early_min $early
    set earliest_early $name
  }
}
close $arrivals
if {$flops == 0} {
  error "flat: no flops on $clock_name"
}
figure flops_${clock_name} $flops
figure flops_${clock_name}_in_tiles $tile_flops
figure insertion_max_ps [format %.1f $late_max]
figure insertion_max_flop $latest
figure insertion_min_ps [format %.1f $late_min]
figure insertion_min_flop $earliest
figure insertion_early_min_ps [format %.1f $early_min]
figure insertion_early_min_flop $earliest_early
figure skew_ps [format %.1f [expr {$late_max - $late_min}]]
figure skew_derated_ps [format %.1f [expr {$late_max - $early_min}]]

# Measure the clock pins of the memories beside the flops
set memory_max ""
set memory_min ""
foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$memory_max eq "" || $late > $memory_max} {
      set memory_max $late
    }
    if {$memory_min eq "" || $late < $memory_min} {
      set memory_min $late
    }
  }
}
if {$memory_max ne ""} {
  figure memory_clock_max_ps [format %.1f $memory_max]
  figure memory_clock_min_ps [format %.1f $memory_min]
}

# Report the skew between registers that share a path
# This also pairs registers with the clock gates that they enable, whose clock pins sit high in the tree,
# so it can read far above the spread of arrivals at the flops.
foreach check {setup hold} {
  with_output_to_variable text {
    report_clock_skew -clocks $clock_name -$check -digits 2
  }
  if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $text -> skew]
      || ![regexp -line {^\s*(-?[0-9.]+) clock uncertainty} $text -> uncertainty]} {
    error "flat: no $check skew in the report of $clock_name"
  }
  figure clock_skew_${check}_ps $skew
  figure clock_skew_${check}_uncertainty_ps $uncertainty
}
report_clock_latency -digits 1 > $out.latency.rpt
report_clock_skew -digits 1 >> $out.latency.rpt

# Close the summary, which counts only once complete
figure status complete
close $summary
file rename -force $out.summary.part $out.summary
