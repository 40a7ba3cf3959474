# Timing as sign-off reads it

set signoff_timing_dir [file dirname [file normalize [info script]]]

# Read the timer settings of the layout tool's own
if {[info exists ::env(TIMING_PARTS)]} {
  source $::env(TIMING_PARTS)
}

# Find the register nearest the mean clock arrival at each corner, as sign-off does in its session of that corner
proc reference_registers {clock} {
  set references [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set nearest ""
    dict for {pin time} $pins {
      set gap [expr {abs($time - $mean)}]
      if {$nearest eq "" || $gap < $best} {
        set nearest $pin
        set best $gap
      }
    }
    dict set references $corner $nearest
  }
  return $references
}

# Read the early or late clock arrival at a pin
proc side_arrival {pin corner side} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# Find the reference register of a clock for the side of a check, once a reading
proc side_reference {clock side} {
  global fold_references fold_corners
  if {![info exists fold_references($clock)]} {
    set fold_references($clock) [reference_registers $clock]
  }
  return [dict get $fold_references($clock) [dict get $fold_corners $side]]
}

# Count an input budget from the register that sign-off chooses at the corner of its check
proc refer_input_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::project_set_input_delay {*}$args]
  }
  set clock [get_full_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
  set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set words [lmap word $args {expr {$word in {-max -min} ? [continue] : $word}}]
  set at [lsearch -exact $words -reference_pin]
  foreach side $sides {
    ::project_set_input_delay -$side {*}[lreplace $words [expr {$at + 1}] [expr {$at + 1}] [side_reference $clock $side]]
  }
}

# Set an output budget from the clock edge, with the reference register's arrival on the side of its check
proc fold_output_delay {args} {
  global fold_arrivals fold_corners
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [::project_set_output_delay {*}$args]
  }
  set args [lreplace $args $at [expr {$at + 1}]]
  set clock [get_full_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
  set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set words [lmap word $args {expr {$word in {-max -min} ? [continue] : $word}}]
  set delay_at [lsearch -regexp $words {^-?[0-9.]+$}]
  foreach side $sides {
    set key $clock,$side
    if {![info exists fold_arrivals($key)]} {
      set fold_arrivals($key) [side_arrival [side_reference $clock $side] [dict get $fold_corners $side] $side]
    }
    set folded [lreplace $words $delay_at $delay_at [expr {[lindex $words $delay_at] - $fold_arrivals($key)}]]
    ::project_set_output_delay -$side {*}$folded
  }
}

# Hold a pin by case analysis and keep it in the list to free
proc hold_case_analysis {value objects} {
  global held_pins
  lappend held_pins {*}$objects
  ::project_set_case_analysis $value $objects
}

# Read the constraints on the loaded wires, with port budgets counted as sign-off counts them
# Sign-off reads the SDC after the parasitics, one corner a session, so that the port budgets count from the register
# nearest the mean of that corner's routed tree. Read before the wires, the top's scan_en hold into u_cfg_bridge read
# 4.7 ps better than sign-off in run F15. Sign-off also takes the reference register's late arrival for an output's
# setup and its early one for the output's hold, without reconvergence credit. This timer takes the capture side
# there, which read out_data[18] 29 ps short of sign-off in run F15, so each output budget is set from the clock edge
# with that arrival added. A session holds one value for each budget, so setup is read with max_corner's register
# and hold with min_corner's.
proc read_signoff_constraints {sdc max_corner min_corner} {
  global fold_arrivals fold_references fold_corners held_pins
  array unset fold_arrivals
  array unset fold_references
  set fold_corners [dict create max $max_corner min $min_corner]

  # Free the pins that an earlier mode held, since a new SDC adds to the constraints and keeps them
  if {[info exists held_pins] && [llength $held_pins] > 0} {
    unset_case_analysis $held_pins
  }
  set held_pins [list]

  rename ::set_output_delay ::project_set_output_delay
  interp alias {} ::set_output_delay {} fold_output_delay
  rename ::set_input_delay ::project_set_input_delay
  interp alias {} ::set_input_delay {} refer_input_delay
  rename ::set_case_analysis ::project_set_case_analysis
  interp alias {} ::set_case_analysis {} hold_case_analysis
  set failed [catch {read_sdc $sdc} message]
  interp alias {} ::set_output_delay {}
  rename ::project_set_output_delay ::set_output_delay
  interp alias {} ::set_input_delay {}
  rename ::project_set_input_delay ::set_input_delay
  interp alias {} ::set_case_analysis {}
  rename ::project_set_case_analysis ::set_case_analysis
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
  foreach clock [lsort [array names fold_references]] {
    dict for {corner pin} $fold_references($clock) {
      puts "timing: $clock budgets at $corner count from [get_full_name $pin]"
    }
  }
  foreach key [lsort [array names fold_arrivals]] {
    puts [format "timing: output budgets of %s counted from %.1f ps" $key $fold_arrivals($key)]
  }
}

# Extract the routed wires from a DEF, then read them and the constraints as sign-off does
# The wires come from the open extractor with the platform's via resistance, as sign-off's do. The layout tool's own
# extraction read the routed tile's worst internal setup 5.5 ps short of sign-off in run F15.
proc extract_wires {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) [file join $::signoff_timing_dir extract.tcl] > $spef.log 2>@1}] ||
      ![file exists $spef]} {
    error "timing: the extraction of [file tail $def] failed, see $spef.log"
  }
  puts "timing: extracted [file tail $def] into [file tail $spef]"
}
proc read_signoff_wires {def spef sdc} {
  extract_wires $def $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_signoff_constraints $sdc slow fast

  # Read the wires again, since nets timed while the SDC was read keep their reduced models
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report the worst setup and hold of each mode at each corner, each corner timed alone as sign-off times it
proc report_signoff_corners {stage spef sdcs} {
  foreach {mode sdc} $sdcs {
    foreach corner {slow fast} {
      read_signoff_constraints $sdc $corner $corner
      read_spef -corner $corner $spef
      foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          }
        }
        puts [format "%s: %s %s worst %s %.2f ps, %s to %s" $stage $mode $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] {*}$worst]
      }
    }
  }
}
