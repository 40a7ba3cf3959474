# Port timing of a hand-off level

set design $::env(DESIGN)
set corner $::env(CORNER)
set figures_file $::env(PORT_TIMING)

# Read the kit's cells and the views below this level
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the routed netlist and its wires, or the wrapper around the level's own view
read_verilog $::env(NETLIST)
link_design $design
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts $annotation

  # Count the drivers without parasitics whose nets have loads
  # A driver whose net has no load, such as an unused adder carry, has no entry in the SPEF.
  set unannotated 0
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "handoff: cannot find the unannotated driver $name"
    }
    incr unannotated
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      incr loaded
      puts "handoff: no parasitics on [get_full_name $net], which has [llength $loads] loads"
    }
  }
  puts "handoff: $unannotated unannotated drivers, $loaded of them with loads"
}

# Read the hand-off constraints, which propagate the clocks
read_sdc $::env(SDC)

# Report the worst path of each group
report_checks -path_delay max -digits 1 -format end -group_path_count 1

# Times from a path's start to its end and to its capturing clock pin, in ps
proc data_delay {end} {
  set path [$end path]
  expr {([$end data_arrival_time] - [[$path start_path] arrival]) * 1e12}
}
proc clock_latency {end} {
  set path [$end target_clk_path]
  expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}
}

# Find the worst figure of each input and clock: setup on late paths, hold on early ones
# Every endpoint is read, because under set_max_delay -ignore_clock_latency the path with the least
# slack need not have the largest figure: scan_en's worst figure into clk_fab ends at a clock gate
# whose clock comes 100 ps sooner than at the flop with the least slack.
set every_endpoint 1000000
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set clock_names [lsort [lmap port $clock_ports { get_full_name $port }]]
puts "handoff: $design at $corner, [llength $inputs] inputs, [llength $outputs] outputs, clocks [lmap clock [all_clocks] { get_name $clock }]"
set figures [open $figures_file w]
set count 0
foreach name $inputs {
  if {$name in $clock_names} continue
  foreach clock [all_clocks] {
    foreach {side kind} {max setup min hold} {
      set worst ""
      set endpoint ""
      set ends [find_timing_paths -from [get_ports $name] -to $clock -path_delay $side \
        -group_path_count $every_endpoint -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach end $ends {
        if {![$end is_check] && ![$end is_path_delay]} continue
        if {$kind eq "setup"} {
          set value [expr {[data_delay $end] - [clock_latency $end] + [$end margin] * 1e12}]
        } else {
          set value [expr {[clock_latency $end] - [data_delay $end] + [$end margin] * 1e12}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set endpoint [get_full_name [$end pin]]
        }
      }
      if {$worst ne ""} {
        puts $figures [format "%s\t%s\t%s\t%.2f\t%s" $kind $name [get_name $clock] $worst $endpoint]
      }
    }
  }
  incr count
  if {$count % 50 == 0} {
    puts "handoff: $count inputs timed"
  }
}

# Find each output's clock-to-output delay on late and early paths
# Every register here launches on the rising edge.
foreach name $outputs {
  foreach clock [all_clocks] {
    set launch [expr {[lindex [$clock waveform] 0] * 1e12}]
    foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
      set ends [find_timing_paths -from $clock -to [get_ports $name] -path_delay $side -group_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set start [[$end path] start_path]
        set delay [expr {[$end data_arrival_time] * 1e12 - $launch}]
        puts $figures [format "%s\t%s\t%s\t%.2f\t%s" $kind $name [get_name $clock] $delay [get_full_name [$start pin]]]
      }
    }
  }
}
close $figures
puts "handoff: wrote $figures_file"
