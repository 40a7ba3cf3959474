# Power of one workload run

# Read technology, cells at the session's corner, and macros
# The SRAM has a typical view only, so its power at every corner comes from that view.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Estimate one level's wires from its placement, write them as SPEF, and stop
if {[info exists ::env(ESTIMATE_SPEF)]} {
  read_def $::env(PLACED_DEF)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  puts "power: wires of [current_design] estimated from $::env(PLACED_DEF)"
  exit 0
}

# Link the top over the tile's netlist, keeping the hierarchy
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Linking gives each copy a module of its own, named after the tile and the instance
set tile_instances [list]
foreach cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ $::env(TILE)*" *] {
  lappend tile_instances [get_full_name $cell]
}
if {[llength $tile_instances] == 0} {
  puts "power: no copy of $::env(TILE) found in $::env(TOP)"
  exit 1
}
puts "power: $::env(TOP) linked with [llength $tile_instances] copies of $::env(TILE)"

# Read the parasitics of each level, the tile's once for every copy
read_spef $::env(TOP_SPEF)
foreach instance $tile_instances {
  read_spef -path $instance $::env(TILE_SPEF)
}
puts "power: parasitics from [file tail $::env(TOP_SPEF)] and [file tail $::env(TILE_SPEF)]"

# Annotate each dump of the run, one for every copy of the tile, under the scope that its notes give
set channel [open $::env(ACTIVITY_INFO)]
set activity_notes [read $channel]
close $channel
if {![regexp -line {^scope (\S+)$} $activity_notes -> scope]} {
  puts "power: no scope in $::env(ACTIVITY_INFO)"
  exit 1
}
set dumps [regexp -all -inline -line {^dump (\S+) (\S+)$} $activity_notes]
if {[llength $dumps] == 0} {
  puts "power: no dump in $::env(ACTIVITY_INFO)"
  exit 1
}
foreach {line copy dump} $dumps {
  # Dumps named from another checkout's root are found below ACTIVITY_ROOT
  if {[info exists ::env(ACTIVITY_ROOT)] && [file pathtype $dump] eq "relative"} {
    set dump [file join $::env(ACTIVITY_ROOT) $dump]
  }
  puts "power: activity of $copy in run $::env(RUN) from $dump"
  read_vcd -scope $scope $dump
}

# Name the level and block of a leaf cell: its tile copy or the top, and the first part of its flat name
proc level_and_block {name tile_instances} {
  set level top
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [lsearch -exact $tile_instances $first] >= 0} {
    set level $first
    set name [string range $name [string length $first/] end]
  }
  set name [string map {\\ ""} $name]
  set block other
  if {[regexp {^([^.]+)\.} $name -> prefix]} {
    set block $prefix
  }
  return [list $level $block]
}

# Sum the power of each level by group, and of each block of a level
set scene [sta::cmd_scene]
set levels [concat top $tile_instances]
foreach level $levels {
  foreach group {clock sequential combinational leakage total macro} {
    set level_power($level,$group) 0.0
  }
}
array set block_power {}
if {[info exists ::env(CELL_LIST)]} {
  set cell_list [open $::env(CELL_LIST) w]
  puts $cell_list "cells of run $::env(RUN): level, group, library cell, name, total power (W)"
}
set corner_name [join [lsort -unique [regexp -all -inline {(?:TT|SS|FF)(?=_nldm)} $::env(CORNER_LIBS)]]]
if {[info exists ::env(LEAKAGE_LIST)]} {
  set leakage_list [open $::env(LEAKAGE_LIST) w]
  puts $leakage_list "leakage of run $::env(RUN) at $corner_name: level, group, library cell, name, leakage power (W)"
}
foreach instance [get_cells -hier -filter "is_hierarchical == 0" *] {
  set library_cell [get_lib_cells -quiet -of_objects $instance]
  if {$library_cell eq ""} {
    continue
  }
  lassign [level_and_block [get_full_name $instance] $tile_instances] level block
  lassign [sta::instance_power $instance $scene] internal switching leakage total

  # Group as the power report does: macros, then cells whose every output is a clock, then registers
  if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
    set group macro
  } else {
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set group clock
    if {![get_property $library_cell is_clock_gate]} {
      if {[llength $outputs] == 0} {
        set group combinational
      }
      foreach pin $outputs {
        if {![sta::is_clock $pin]} {
          set group combinational
          break
        }
      }
    }
    if {$group ne "clock" && [get_property $library_cell is_sequential]} {
      set group sequential
    }
  }
  if {[info exists cell_list]} {
    puts $cell_list [format "%s %s %s %s %.6e" $level $group [get_name $library_cell] [get_full_name $instance] $total]
  }
  if {[info exists leakage_list]} {
    puts $leakage_list [format "%s %s %s %s %.6e" $level $group [get_name $library_cell] [get_full_name $instance] $leakage]
  }
  if {$group eq "macro"} {
    set level_power($level,macro) [expr {$level_power($level,macro) + $total}]
    continue
  }
  set level_power($level,$group) [expr {$level_power($level,$group) + $internal + $switching}]
  set level_power($level,leakage) [expr {$level_power($level,leakage) + $leakage}]
  set level_power($level,total) [expr {$level_power($level,total) + $total}]
  if {![info exists block_power($level,$block,total)]} {
    foreach key {clock sequential combinational leakage total stopped} {
      set block_power($level,$block,$key) 0.0
    }
  }

  # Count registers whose clock never toggles apart, as their power comes from data pins alone
  if {$group eq "sequential"} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $pin] && [lindex [get_property $pin activity] 0] == 0.0} {
        set block_power($level,$block,stopped) [expr {$block_power($level,$block,stopped) + $total}]
        break
      }
    }
  }
  set block_power($level,$block,$group) [expr {$block_power($level,$block,$group) + $internal + $switching}]
  set block_power($level,$block,leakage) [expr {$block_power($level,$block,leakage) + $leakage}]
  set block_power($level,$block,total) [expr {$block_power($level,$block,total) + $total}]
}

if {[info exists cell_list]} {
  close $cell_list
  puts "power: cells listed in $::env(CELL_LIST)"
}
if {[info exists leakage_list]} {
  close $leakage_list
  puts "power: leakage of each cell listed in $::env(LEAKAGE_LIST)"
}

# Count the pins with and without activity of their own in each level
set listing [file rootname $::env(POWER_REPORT)].annotation.txt
report_activity_annotation -report_annotated -report_unannotated > $listing
foreach level $levels {
  set level_pins($level,annotated) 0
  set level_pins($level,unannotated) 0
}
set channel [open $listing]
set state ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*Annotated pins:?\s*$} $line]} {
    set state annotated
    continue
  }
  if {[regexp {^\s*Unannotated pins:?\s*$} $line]} {
    set state unannotated
    continue
  }
  if {$state eq "" || ![regexp {(\S+)\s*$} $line -> pin]} {
    continue
  }
  set level [lindex [level_and_block $pin $tile_instances] 0]
  incr level_pins($level,$state)
}
close $channel

# Report power by group, the SRAM macros one by one, each level, and the annotated share of pins
set srams [get_cells -hier -filter "ref_name == $::env(SRAM)" *]
set report $::env(POWER_REPORT)
puts "power: writing $report"
set channel [open $report w]
puts $channel "run $::env(RUN)"
puts -nonewline $channel $activity_notes
puts $channel "corner $corner_name"
puts $channel "parasitics $::env(TOP_SPEF) $::env(TILE_SPEF)"
puts $channel "sram_instances [llength $srams]"
puts $channel "tile_instances [llength $tile_instances]"
close $channel
report_power -digits 4 >> $report
report_power -digits 4 -instances $srams >> $report
set channel [open $report a]
puts $channel "Standard-cell power by level (Watts), dynamic power by group and leakage"
puts $channel [format "%-9s %-12s %11s %11s %11s %11s %11s" level instance clock sequential combinational leakage total]
foreach level $levels {
  puts $channel [format "%-9s %-12s %11.4e %11.4e %11.4e %11.4e %11.4e" level $level \
    $level_power($level,clock) $level_power($level,sequential) $level_power($level,combinational) \
    $level_power($level,leakage) $level_power($level,total)]
}
puts $channel "Pins with activity of their own by level"
foreach level $levels {
  puts $channel [format "annotation %-12s %8d %8d" $level $level_pins($level,annotated) \
    [expr {$level_pins($level,annotated) + $level_pins($level,unannotated)}]]
}
puts $channel "Standard-cell power by block of each level (Watts), blocks named by the first part of the cell names"
puts $channel "The last column is the part of the block's total in registers whose clock does not toggle"
puts $channel [format "%-5s %-12s %-20s %11s %11s %11s %11s %11s %11s" block level block clock sequential combinational leakage total stopped]
foreach key [lsort [array names block_power *,total]] {
  lassign [split $key ,] level block
  puts $channel [format "block %-12s %-20s %11.4e %11.4e %11.4e %11.4e %11.4e %11.4e" $level $block \
    $block_power($level,$block,clock) $block_power($level,$block,sequential) $block_power($level,$block,combinational) \
    $block_power($level,$block,leakage) $block_power($level,$block,total) $block_power($level,$block,stopped)]
}
close $channel
report_activity_annotation >> $report
report_parasitic_annotation -report_unannotated >> $report
