#!/usr/bin/env tclsh
# Crossing bound check

set tcl_commands {set expr list lindex llength lappend lrange concat join split string format foreach for if incr append}
set sdc_commands {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
  set_case_analysis set_max_delay set_false_path}

# Keep one line of the report
proc say {text} {
  puts $text
  flush stdout
}

proc fail {text} {
  global problems
  incr problems
  say "FAIL  $text"
}

# Split a command's words into options and positional values
proc parse_options {command words flags valued} {
  set options [dict create]
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $valued} {
      incr index
      if {$index >= [llength $words]} {
        error "$command: $word has no value"
      }
      dict lappend options $word [lindex $words $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: unknown option $word"
    } else {
      lappend values $word
    }
  }
  return [list $options $values]
}

# Objects as the stubbed queries return them: a kind and a list of names
proc query {kind args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "get_$kind takes one list of names here, not '$args'"
  }
  return [list $kind [lindex $args 0]]
}

proc get_clocks_stub {args} {
  global clocks
  set names [lindex [query clocks {*}$args] 1]
  foreach name $names {
    if {![dict exists $clocks $name]} {
      error "get_clocks: no clock $name has been created"
    }
  }
  return [list clocks $names]
}

proc all_stub {kind args} {
  if {[llength $args]} {
    error "all_$kind takes no arguments here"
  }
  return [list $kind *]
}

# Registers as the clocks that they are clocked by, so that an exception from them ends at those clocks
proc all_registers_stub {args} {
  global clocks
  lassign [parse_options all_registers $args {-clock_pins -data_pins -output_pins -level_sensitive -edge_triggered} \
    {-clock -rise_clock -fall_clock -cells}] options values
  if {[llength $values] || ![dict exists $options -clock]} {
    error "all_registers takes -clock CLOCK and pin options here, not '$args'"
  }
  set names [dict get $options -clock]
  foreach name $names {
    if {![dict exists $clocks $name]} {
      error "all_registers: no clock $name has been created"
    }
  }
  return [list register_clocks $names]
}

# Record an SDC command with the line that it starts on
proc record {name args} {
  global records line
  lappend records [list $line $name $args]
  return ""
}

proc create_clock_stub {args} {
  global clocks
  lassign [parse_options create_clock $args {-add} {-name -period -waveform -comment}] options sources
  if {![dict exists $options -name] || ![dict exists $options -period]} {
    error "create_clock without -name or -period"
  }
  set name [lindex [dict get $options -name] end]
  set period [lindex [dict get $options -period] end]
  if {![string is double -strict $period]} {
    error "create_clock $name: period '$period' is no number"
  }
  if {[dict exists $clocks $name]} {
    error "create_clock: $name is created twice"
  }
  dict set clocks $name $period
  record create_clock {*}$args
}

proc source_stub {child path} {
  if {[file normalize $path] ne "/opt/signoff/sdc.tcl"} {
    error "source of $path, which this check cannot follow"
  }
  interp alias $child at_mean_arrival {} at_mean_arrival_stub
  record source $path
}

# Before the clock tree the sign-off's helper gives the clock alone
proc at_mean_arrival_stub {args} {
  global clocks
  if {[llength $args] != 1 || ![dict exists $clocks [lindex $args 0]]} {
    error "at_mean_arrival: '$args' names no created clock"
  }
  return [list -clock [lindex $args 0]]
}

# Run one SDC file command by command in a child interpreter that knows only the stubs
proc read_constraints {path} {
  global records clocks line tcl_commands sdc_commands
  set records {}
  set clocks [dict create]
  set line 0
  if {[catch {open $path} handle]} {
    error "cannot open $path: $handle"
  }
  set text [read $handle]
  close $handle

  # Hide every command but plain Tcl, so that a command which the stubs do not know stops the read
  set child [interp create]
  foreach name [$child eval {info commands}] {
    if {$name ni $tcl_commands} {
      $child hide $name
    }
  }
  foreach name $sdc_commands {
    interp alias $child $name {} record $name
  }
  interp alias $child create_clock {} create_clock_stub
  interp alias $child get_ports {} query ports
  interp alias $child get_clocks {} get_clocks_stub
  interp alias $child get_lib_cells {} query lib_cells
  interp alias $child all_inputs {} all_stub inputs
  interp alias $child all_outputs {} all_stub outputs
  interp alias $child all_registers {} all_registers_stub
  interp alias $child source {} source_stub $child

  set command ""
  set row 0
  set failure ""
  foreach text_line [split $text "\n"] {
    incr row
    if {$command eq ""} {
      set line $row
    }
    append command $text_line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[catch {$child eval $command} message]} {
      set failure "$path line $line: $message"
      break
    }
    set command ""
  }
  interp delete $child
  if {$failure eq "" && [string trim $command] ne ""} {
    set failure "$path line $line: the command never ends"
  }
  if {$failure ne ""} {
    error $failure
  }
  return [list $records $clocks]
}

# Names of one end of an exception, by kind
proc exception_end {options keys} {
  set ends {}
  foreach key $keys {
    if {[dict exists $options $key]} {
      foreach object [dict get $options $key] {
        lassign $object kind names
        foreach name $names {
          dict lappend ends $kind $name
        }
      }
    }
  }
  return $ends
}

proc names_of {ends kind} {
  if {[dict exists $ends $kind]} {
    return [dict get $ends $kind]
  }
  return {}
}

# What an exception bounds among the three: the compute reset pin and both crossings
proc bounded_paths {options} {
  set from [exception_end $options {-from -rise_from -fall_from}]
  set to [exception_end $options {-to -rise_to -fall_to}]
  set kinds {}
  if {"rst_core_n" in [names_of $from ports]} {
    lappend kinds "rst_core_n"
  }
  set from_clocks [concat [names_of $from clocks] [names_of $from register_clocks]]
  if {"clk_fab" in $from_clocks && "clk_core" in [names_of $to clocks]} {
    lappend kinds "clk_fab to clk_core"
  }
  if {"clk_core" in $from_clocks && "clk_fab" in [names_of $to clocks]} {
    lappend kinds "clk_core to clk_fab"
  }
  return $kinds
}

set exception_flags {-ignore_clock_latency -reset_path -rise -fall -setup -hold}
set exception_valued {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}

# Judge every bound of one mode against the functional compute period
proc check_mode {mode path records period} {
  global exception_flags exception_valued
  set found [dict create]
  foreach entry $records {
    lassign $entry line name words
    if {$name ni {set_max_delay set_false_path}} {
      continue
    }
    if {[catch {parse_options $name $words $exception_flags $exception_valued} parsed]} {
      fail "$mode $path line $line: $parsed"
      continue
    }
    lassign $parsed options values
    set kinds [bounded_paths $options]
    if {![llength $kinds]} {
      continue
    }

    # A false path that is not for hold alone removes the bound
    if {$name eq "set_false_path"} {
      if {![dict exists $options -hold] || [dict exists $options -setup]} {
        fail "$mode line $line: set_false_path from [join $kinds {, }] removes the bound"
      }
      continue
    }

    if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
      fail "$mode line $line: set_max_delay has no single delay ('$values')"
      continue
    }
    set bound [lindex $values 0]
    foreach kind $kinds {
      dict lappend found $kind $bound
      if {$bound == $period} {
        say [format "ok    %-5s line %3d: %-20s %s ps" $mode $line $kind $bound]
      } else {
        fail [format "%-5s line %3d: %-20s %s ps, not the functional compute period of %s ps" $mode $line $kind $bound $period]
      }
    }
  }
  foreach kind {"rst_core_n" "clk_fab to clk_core" "clk_core to clk_fab"} {
    if {![dict exists $found $kind]} {
      fail "$mode: no set_max_delay bounds $kind"
    }
  }
}

proc main {arguments} {
  global problems
  set problems 0
  set files [dict create]
  set usage "usage: tclsh check_crossing_bounds.tcl --func FILE.sdc --shift FILE.sdc"
  if {[llength $arguments] % 2} {
    fail "read: odd number of arguments"
  }
  foreach {option value} $arguments {
    switch -- $option {
      --func { dict set files func $value }
      --shift { dict set files shift $value }
      default { fail "read: unknown option $option" }
    }
  }
  foreach mode {func shift} {
    if {![dict exists $files $mode]} {
      fail "read: no --$mode file"
    }
  }
  if {$problems} {
    say $usage
    say "crossing bounds: FAIL, the check could not run"
    exit 1
  }

  # Read both modes
  set read [dict create]
  foreach mode {func shift} {
    set path [dict get $files $mode]
    say "crossing bounds: reading $path ($mode)"
    if {[catch {read_constraints $path} result]} {
      fail "read $result"
    } else {
      dict set read $mode $result
    }
  }

  # Take the period from the functional clock
  set period ""
  if {[dict exists $read func]} {
    set clocks [lindex [dict get $read func] 1]
    if {[dict exists $clocks clk_core]} {
      set period [dict get $clocks clk_core]
      say "crossing bounds: functional compute period $period ps, from create_clock of clk_core in [dict get $files func]"
    } else {
      fail "func: [dict get $files func] creates no clock clk_core"
    }
  }

  if {$period ne ""} {
    foreach mode {func shift} {
      if {[dict exists $read $mode]} {
        check_mode $mode [dict get $files $mode] [lindex [dict get $read $mode] 0] $period
      }
    }
  }

  if {$problems} {
    say "crossing bounds: FAIL, $problems problem(s)"
    exit 1
  }
  say "crossing bounds: PASS, every bound in both modes equals the functional compute period of $period ps"
  exit 0
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  main $argv
}
