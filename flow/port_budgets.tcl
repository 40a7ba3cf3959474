# Tile port figures, alone and in the array

set top firebrat
set tile firebrat_tile
set clock_name clk_core
set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
if {$level ni {tile array} || $corner ni {ss ff}} {
  error "ports: level $level at corner $corner, expected tile or array at ss or ff"
}

# Read the cells of one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# Record each port delay as the constraints set it
# The budgets count from a register that the constraints pick, so a report can't give the delay alone.
set ::port_delays {}
proc record_delay {arguments} {
  set sides {max min}
  set values {}
  set key ""
  foreach argument $arguments {
    if {$key ne ""} {
      set key ""
      continue
    }
    if {$argument in {-clock -reference_pin}} {
      set key $argument
    } elseif {$argument in {-max -min}} {
      set sides [string range $argument 1 end]
    } elseif {![string match -* $argument] || [string is double -strict $argument]} {
      lappend values $argument
    }
  }
  if {[llength $values] != 2} {
    error "ports: can't read the delay and the ports of '$arguments'"
  }
  lassign $values delay objects
  foreach object $objects {
    set name [get_full_name $object]
    foreach delay_side $sides {
      dict set ::port_delays $name $delay_side $delay
    }
  }
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::port_budgets_$command
  proc ::$command {args} "record_delay \$args; uplevel 1 \[list ::port_budgets_$command\] \$args"
}

# Record each output load alike
set ::port_loads {}
rename ::set_load ::port_budgets_set_load
proc ::set_load {args} {
  if {[llength $args] == 2 && [string is double -strict [lindex $args 0]]} {
    foreach object [lindex $args 1] {
      dict set ::port_loads [get_full_name $object] [lindex $args 0]
    }
  }
  uplevel 1 [list ::port_budgets_set_load] $args
}

# Link the level with its extracted wires
if {$level eq "tile"} {
  read_verilog $::env(TILE_NETLIST)
  link_design $tile
  read_spef $::env(TILE_SPEF)
  set instances {{}}
} else {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $top
  read_spef $::env(TOP_SPEF)
  set instances {}
  foreach instance [get_cells -filter "ref_name == $tile" *] {
    read_spef -path [get_full_name $instance] $::env(TILE_SPEF)
    lappend instances [get_full_name $instance]
  }
  if {[llength $instances] == 0} {
    error "ports: no instance of $tile in $::env(TOP_NETLIST)"
  }
}
puts "ports: linked the $level with [llength [get_cells -hierarchical *]] instances at $corner"

# Read the constraints with the clocks as built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[dict size $::port_delays] == 0} {
  error "ports: $::env(SDC) sets no port delay"
}

# Take the latest arrivals and setup at the slow corner, the earliest and hold at the fast one
set side [expr {$corner eq "ss" ? "max" : "min"}]

set out [open $::env(PORT_OUT).part w]
puts $out "ports $level $corner"
puts $out "tile_netlist $::env(TILE_NETLIST) $::env(TILE_SPEF)"
if {$level eq "array"} {
  puts $out "top_netlist $::env(TOP_NETLIST) $::env(TOP_SPEF)"
}
puts $out "period [get_property [get_clocks $clock_name] period]"
dict for {port sides} $::port_delays {
  dict for {delay_side delay} $sides {
    puts $out "delay $port $delay_side $delay"
  }
}
dict for {port load} $::port_loads {
  puts $out "set_load $port $load"
}
puts "ports: [dict size $::port_delays] port budgets in $::env(SDC)"

# Name an object of the level and an instance in the report
proc in_level {instance name} {
  expr {$instance eq {} ? $name : "$instance/$name"}
}
proc label {instance} {
  expr {$instance eq {} ? "-" : $instance}
}

# Find each tile's mean clock arrival, midway between early and late, as the budgets' reference does
# Clock gates and macros are no sinks of the tree and are left out.
set falling [all_registers -fall_clock $clock_name -edge_triggered]
if {[llength $falling] > 0} {
  error "ports: [llength $falling] flops on the falling edge of $clock_name, which the means leave out"
}
set sums {}
set counts {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  set owner [expr {$level eq "tile" ? {} : [lindex [split [get_full_name $pin] /] 0]}]
  if {$gate || $owner ni $instances} {
    continue
  }
  set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  dict incr counts $owner
  dict set sums $owner [expr {[dict exists $sums $owner] ? [dict get $sums $owner] + $middle : $middle}]
}
foreach instance $instances {
  if {![dict exists $counts $instance]} {
    error "ports: no register of $clock_name in [expr {$instance eq {} ? $tile : $instance}]"
  }
  puts $out [format "mean %s %.3f %d" [label $instance] \
    [expr {[dict get $sums $instance] / [dict get $counts $instance]}] [dict get $counts $instance]]
}
if {$level eq "tile"} {
  puts $out [format "mean_reference %.3f" [mean_clock_arrival $clock_name]]
}

# Give each tile clock pin's early and late arrival
if {$level eq "array"} {
  foreach instance $instances {
    set pin [get_pins $instance/$clock_name]
    puts $out [format "clock_pin %s %.3f %.3f" $instance [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
}

# Report paths and read them back as lists of {startpoint endpoint slack points}, each point {part pin arrival}
# The report is read as text, because path objects go stale after the first 1,024 of a session. It gives
# four digits, so a path is taken as the one to a pin's arrival when it comes within that.
proc report_paths {args} {
  with_output_to_variable text {
    report_checks {*}$args -format json
  }
  set paths {}
  set path {}
  set part ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*"type": "check"} $line]} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [dict create points {}]
    } elseif {[regexp {^\s*"(startpoint|endpoint)": "(.*)",?$} $line -> key value]} {
      dict set path $key $value
    } elseif {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> part]} {
    } elseif {[regexp {^\s*"pin": "(.*)",?$} $line -> pin]} {
    } elseif {[regexp {^\s*"arrival": ([-0-9.eE+]+)} $line -> arrival]} {
      dict lappend path points [list $part $pin [expr {$arrival * 1e12}]]
    } elseif {[regexp {^\s*"slack": ([-0-9.eE+]+)} $line -> slack]} {
      dict set path slack [expr {$slack * 1e12}]
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  foreach path $paths {
    foreach key {startpoint endpoint slack} {
      if {![dict exists $path $key]} {
        error "ports: a path of 'report_checks $args' has no $key"
      }
    }
  }
  return $paths
}

# Write the path that brings an input's latest or earliest arrival to one of its first cells
# A path starts at a register's output, or at an array port whose budget counts from a reference register, and
# the last point of its launching clock path is that register's clock pin.
proc write_launch {instance port pin transition} {
  global out side
  set name [get_full_name $pin]
  set wanted [get_property $pin arrival_${side}_$transition]
  set chosen ""
  foreach count {1 20} {
    foreach path [report_paths -${transition}_through $pin -path_delay $side -group_path_count $count \
      -endpoint_path_count $count -unique_paths_to_endpoint] {
      foreach point [dict get $path points] {
        lassign $point part point_pin at
        if {$part ne "source_path" || $point_pin ne $name} {
          continue
        }
        if {$chosen eq "" || abs($at - $wanted) < abs($at_chosen - $wanted)} {
          set chosen $path
          set at_chosen $at
        }
        break
      }
    }
    if {$chosen ne "" && abs($at_chosen - $wanted) <= 5e-4 * abs($wanted) + 0.001} {
      break
    }
  }
  if {$chosen eq ""} {
    puts $out "unlaunched [label $instance] $port $name $transition"
    return
  }
  set clock_pin ""
  set start ""
  foreach point [dict get $chosen points] {
    lassign $point part point_pin at
    if {$part eq "source_clock_path"} {
      set clock_pin $point_pin
      set clock_at $at
    } elseif {$part eq "source_path" && $start eq ""} {
      set start $point_pin
      set start_at $at
    }
  }
  if {$clock_pin eq "" || $start eq ""} {
    error "ports: the path into $name has no launching clock or start"
  }
  puts $out [format "launch %s %s %s %s %s %s %.3f %.3f %.3f" [label $instance] $port $name $transition \
    $start $clock_pin $clock_at $start_at $at_chosen]
}

# Read a net's capacitance from its report: wire alone, or the largest total
proc net_capacitance {net kind} {
  with_output_to_variable text {
    report_net -digits 4 [get_full_name $net]
  }
  set pattern {Total capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)}
  if {$kind eq "wire"} {
    set pattern {Wire capacitance: ([-0-9.e]+)}
  }
  if {![regexp $pattern $text -> value]} {
    error "ports: no $kind capacitance in the report of [get_full_name $net]"
  }
  return $value
}

# Write every input's first cells and every output's driver
set first_cells {}
set ports [expr {$level eq "tile" ? [get_ports *] : [get_pins -of_objects [get_cells [lindex $instances 0]]]}]
set port_names {}
foreach port $ports {
  set port_name [lindex [split [get_full_name $port] /] end]
  if {$port_name ne $clock_name} {
    dict set port_names $port_name [get_property $port direction]
  }
}
foreach instance $instances {
  dict for {port direction} $port_names {
    set net [get_nets [in_level $instance $port]]
    if {[llength $net] != 1} {
      error "ports: no net on [in_level $instance $port]"
    }
    if {$direction eq "input"} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 0} {
        puts $out "unloaded [label $instance] $port"
      }
      foreach pin $loads {
        foreach transition {rise fall} {
          puts $out [format "input %s %s %s %s %.3f" [label $instance] $port [get_full_name $pin] $transition \
            [get_property $pin arrival_${side}_$transition]]
          if {$level eq "array"} {
            write_launch $instance $port $pin $transition
          }
        }
        lappend first_cells [list $instance $port $pin]
      }
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ports: [in_level $instance $port] has [llength $driver] drivers"
    }
    foreach transition {rise fall} {
      puts $out [format "output %s %s %s %s %.3f %s" [label $instance] $port [get_full_name $driver] $transition \
        [get_property $driver arrival_${side}_$transition] [get_property $driver slack_${side}_$transition]]
    }
    if {$level eq "array"} {
      foreach path [report_paths -through $driver -path_delay $side] {
        puts $out [format "capture %s %s %s %.3f" $instance $port [dict get $path endpoint] [dict get $path slack]]
      }
      puts $out [format "load %s %s %.4f" $instance $port [net_capacitance $net total]]
    } else {
      puts $out [format "load - %s %.4f" $port [net_capacitance $net wire]]
    }
  }
  puts "ports: [dict size $port_names] ports of [expr {$instance eq {} ? $tile : $instance}] written"
}

# Time the first cells again without on-chip variation, which leaves its share in each arrival
if {$level eq "array"} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late 1.0 -$kind
  }
  foreach item $first_cells {
    lassign $item instance port pin
    foreach transition {rise fall} {
      puts $out [format "nominal %s %s %s %s %.3f" $instance $port [get_full_name $pin] $transition \
        [get_property $pin arrival_${side}_$transition]]
    }
  }
}

# Close the report, which counts only once complete
puts $out "status complete"
close $out
file rename -force $::env(PORT_OUT).part $::env(PORT_OUT)
puts "ports: $::env(PORT_OUT) written"
