# Crosstalk estimate on the worst paths

set top firebrat
set tile firebrat_tile
set corners $::env(XTALK_CORNERS)
set out $::env(XTALK_OUT)

# Read the cells of each corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the tile alone as its final stage times it, with the constraints ahead of the parasitics
set ::clock_tree_built 1
if {$::env(XTALK_LEVEL) eq "tile"} {
  read_verilog $::env(TILE_NETLIST)
  link_design $tile
  read_sdc $::env(SDC)
  foreach corner $corners {
    read_spef -corner $corner $::env(TILE_SPEF)
  }
  set tiles {}
} else {

  # Link the top with the tiles as netlists, and read the constraints after the parasitics as flat timing does
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $top
  set tiles [get_cells -filter "ref_name == $tile" *]
  if {[llength $tiles] == 0} {
    error "crosstalk: no instance of $tile in $::env(TOP_NETLIST)"
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach instance $tiles {
      read_spef -corner $corner -path [get_full_name $instance] $::env(TILE_SPEF)
    }
  }
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
puts "crosstalk: $::env(XTALK_LEVEL) read at [join $corners {, }] with [llength $tiles] tile instances"

# Checks of each corner: setup at the slow corner, hold at every corner
set checks {}
foreach corner $corners {
  if {$corner eq "slow"} {
    lappend checks max $corner
  }
  lappend checks min $corner
}

# Worst paths of a check at a corner, one to an endpoint, over all path groups
proc worst_paths {delay corner count} {
  set found [find_timing_paths -path_delay $delay -scene $corner -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  return [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
  }}} $found] 0 [expr {$count - 1}]]
}

# Write a check's worst slack and its count of failing endpoints
proc worst_line {channel kind delay corner} {
  set worst [lindex [worst_paths $delay $corner 1] 0]
  set failing [llength [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $channel [format "worst %s %s %s %.3f %d" $kind $delay $corner [get_property $worst slack] $failing]
  puts "crosstalk: $kind $delay slack at $corner [format %.2f [get_property $worst slack]] ps, $failing endpoints failing"
}

# Least slack of a list of paths, or none
proc least_slack {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# Find a pin or a port by name
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return $port
  }
  error "crosstalk: no pin or port $name"
}

# List the worst paths and their points, then stop
if {$::env(XTALK_STEP) eq "paths"} {
  set channel [open $out.paths.part w]
  set index 0
  foreach {delay corner} $checks {
    set paths [worst_paths $delay $corner $::env(XTALK_PATHS)]
    if {[llength $paths] == 0} {
      error "crosstalk: no $delay paths at $corner"
    }
    worst_line $channel nominal $delay $corner
    foreach path $paths {
      incr index
      puts $channel [format "path %d %s %s %.3f %s %s" $index $delay $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      foreach point [get_property $path points] {
        puts $channel "point $index [get_full_name [get_property $point pin]]"
      }
    }
    puts "crosstalk: [llength $paths] $delay paths at $corner, worst [format %.2f [get_property [lindex $paths 0] slack]] ps"
  }

  # List the drivers of the clock network, whose nets keep their coupling in the bound below
  set clocks 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $channel "clock [get_full_name $source]"
    }
  }
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  foreach pin [get_pins -of_objects $leaves -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      puts $channel "clock [get_full_name $pin]"
      incr clocks
    }
  }
  if {$clocks == 0} {
    error "crosstalk: no clock drivers found"
  }
  puts "crosstalk: $clocks clock drivers"
  close $channel
  file rename -force $out.paths.part $out.paths
  exit
}

# Read the listed SPEF files of one kind, setup ones on the late side at the slow corner, hold ones on the early side
proc read_victims {kind scale} {
  global corners
  set channel [open $::env(XTALK_VICTIMS)]
  set files 0
  while {[gets $channel line] >= 0} {
    if {![string match "spef $kind *" $line]} {
      continue
    }
    lassign $line - - check factor scope file
    set path_option [expr {$scope eq "-" ? {} : [list -path $scope]}]
    foreach corner $corners {
      if {$check eq "setup" && $corner ne "slow"} {
        continue
      }
      set side [expr {$check eq "setup" ? "-max" : "-min"}]
      read_spef -corner $corner $side -coupling_reduction_factor [expr {$scale eq "" ? $factor : $scale}] \
        {*}$path_option $file
      incr files
    }
  }
  close $channel
  if {$files == 0} {
    error "crosstalk: no $kind files listed in $::env(XTALK_VICTIMS)"
  }
  puts "crosstalk: $files $kind files read"
}

# Read the victims again with their coupling counted twice for setup and not at all for hold
read_victims victims ""

# Time each listed path again through the same pins, and the worst path to its endpoint
set channel [open $out.paths]
set points [dict create]
set listed {}
while {[gets $channel line] >= 0} {
  if {[regexp {^path (\d+) (\S+) (\S+) \S+ \S+ (\S+)$} $line -> index delay corner endpoint]} {
    lappend listed $index $delay $corner $endpoint
    dict set points $index {}
  } elseif {[regexp {^point (\d+) (\S+)$} $line -> index pin]} {
    dict lappend points $index $pin
  }
}
close $channel
set result [open $out.retimed.part w]
foreach {index delay corner endpoint} $listed {
  set through {}
  foreach pin [lrange [dict get $points $index] 0 end-1] {
    lappend through -through [pin_or_port $pin]
  }
  set end [pin_or_port $endpoint]
  set same [find_timing_paths -path_delay $delay -scene $corner {*}$through -to $end]
  set worst [find_timing_paths -path_delay $delay -scene $corner -to $end]
  puts $result "retimed $index $delay $corner [least_slack $same] [least_slack $worst]"
}
foreach {delay corner} $checks {
  worst_line $result retimed $delay $corner
}

# Bound every path: count the coupling of every net outside the clock network as for the victims
read_victims level ""
read_victims clock 1
foreach {delay corner} $checks {
  worst_line $result bound $delay $corner
}
close [open $out.bound.rpt w]
foreach {delay corner} $checks {
  report_checks -path_delay $delay -scene $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
    -format end -digits 2 >> $out.bound.rpt
  report_checks -path_delay $delay -scene $corner -group_path_count 5 -fields {cap slew fanout} -digits 2 >> $out.bound.rpt
}
close $result
file rename -force $out.retimed.part $out.retimed
