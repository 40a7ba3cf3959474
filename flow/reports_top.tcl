# Top clock and slack reports

# Read the mean of the early and late arrival of a rising clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
  if {[regexp {\((clk_\w+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}

# Read the clock arrivals at a clock's registers, leaving out macros and clock gates
proc register_clock_arrivals {clock corner} {
  set arrivals [list]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend arrivals [lindex [clock_arrival $pin $corner] 1]
  }
  return $arrivals
}

# Report the registers' spread, and the tiles and SRAM clock pins against the registers
proc report_macro_clocks {stage} {
  foreach corner {slow fast} {
    set means [dict create]
    foreach clock {clk_core clk_fab} {
      set arrivals [register_clock_arrivals $clock $corner]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set means $clock $mean
      puts [format "%s: %s %s at %d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $stage $corner $clock \
        [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    foreach pin [concat [get_pins u_tile_*/clk_core] [get_pins "*u_macro/wclk *u_macro/rclk"]] {
      lassign [clock_arrival $pin $corner] clock arrival
      if {$clock eq ""} {
        continue
      }
      puts [format "%s: %s %s on %s at %.1f ps, %+.1f ps from the registers" $stage $corner \
        [get_full_name $pin] $clock $arrival [expr {$arrival - [dict get $means $clock]}]]
    }
  }
}

# Report the worst slack from registers, from the other inputs and from scan_en, which reaches every flop
proc report_slack_by_start {stage} {
  set inputs [list]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {scan_en clk_core clk_fab}} {
      lappend inputs $port
    }
  }
  foreach {name from} [list registers [all_registers -clock_pins] inputs $inputs scan_en [get_ports scan_en]] {
    foreach corner {slow fast} {
      foreach delay {max min} {
        set paths [find_timing_paths -from $from -path_delay $delay -scene $corner -group_path_count 1]
        set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        puts [format "%s: worst %s slack from %s at %s %.1f ps" $stage [expr {$delay eq "max" ? "setup" : "hold"}] $name $corner $worst]
      }
    }
  }
}
