# ECO paths and clock arrivals

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Pins of the change: every input of a flop that the patch connects or moves
set endpoints [list]
set handle [open $::env(ECO_NETLIST_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)/(D|SI|SE)\s} $line -> inst pin]} {
    lappend endpoints "$inst/$pin"
  }
}
close $handle
foreach flop {spare_0_SDFHx1_0 spare_17_SDFHx1_0 u_reg_block.reg_irq$_DFF_P_} {
  foreach pin {D SI} {
    if {"$flop/$pin" ni $endpoints} {
      lappend endpoints "$flop/$pin"
    }
  }
}

# Report the worst setup and hold slack into each pin at both corners
proc slack_into {pin delay corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scene $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps from %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
foreach pin [lsort -unique $endpoints] {
  foreach corner {slow fast} {
    puts "eco path: $pin $corner setup [slack_into $pin max $corner]"
    puts "eco path: $pin $corner hold [slack_into $pin min $corner]"
  }
}

# Report the new flops' clock arrivals against the register block's flops at the slow corner
set sum 0.0
set count 0
foreach cell [get_cells u_reg_block.*] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq "" || ![get_property [get_lib_cells -of $cell] is_sequential]} {
    continue
  }
  set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
  incr count
}
puts [format "eco clock: register block flops %d, mean arrival %.1f ps at the slow corner" $count [expr {$sum / $count}]]
foreach flop {spare_0_SDFHx1_0 spare_17_SDFHx1_0 u_reg_block.reg_irq$_DFF_P_} {
  set clock_pin [get_pins $flop/CLK]
  puts [format "eco clock: %s on %s, arrival %.1f ps at the slow corner" $flop [get_full_name [get_nets -of $clock_pin]] \
    [get_property $clock_pin arrival_max_rise]]
}
