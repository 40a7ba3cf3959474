# ECO on spare cells: rewire the routed top

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
set block [ord::get_db_block]

# Find an instance, whose bus brackets the database stores escaped
proc rewire_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc rewire_iterm {pin} {
  set slash [string last / $pin]
  set inst [rewire_inst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  return $iterm
}

proc rewire_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Read the patch
set rows [list]
set handle [open $::env(ECO_NETLIST_PATCH)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> pin net_name driver]} {
    error "eco: unreadable patch line: $line"
  }
  lappend rows [list $pin $net_name $driver]
}
close $handle
puts "eco: [llength $rows] connections in [file tail $::env(ECO_NETLIST_PATCH)]"

# Check the start: every existing net has the driver that the patch names, and no new net exists yet
foreach row $rows {
  lassign $row pin net_name driver
  set net [$block findNet $net_name]
  if {$driver eq "new"} {
    if {$net ne "NULL"} {
      error "eco: net $net_name, marked new, is in the start"
    }
    continue
  }
  if {$net eq "NULL"} {
    continue
  }
  set expected [rewire_iterm $driver]
  if {[rewire_driver $net] ne $expected} {
    error "eco: net $net_name is not driven by $driver in the start"
  }
}

# Free the spare cells and tie nets that the patch touches, which the layout holds
set held [list]
foreach row $rows {
  set iterm [rewire_iterm [lindex $row 0]]
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

# Connect each pin, and note the nets that gain or lose a pin
set changed [dict create]
set from_ties 0
set moved 0
foreach row $rows {
  lassign $row pin net_name driver
  set iterm [rewire_iterm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$driver ne "new"} {
      error "eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      error "eco: $pin is on $net_name already"
    }
    if {[string match spare_low_* [$old getName]]} {
      incr from_ties
    } else {
      incr moved
      puts "eco: moved $pin from [$old getName] to $net_name"
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: $from_ties pins taken off the spare tie nets, $moved pins of the start moved"

# Check the result: every net of the patch has the driver that it names
foreach row $rows {
  lassign $row pin net_name driver
  if {$driver eq "new"} {
    continue
  }
  if {[rewire_driver [$block findNet $net_name]] ne [rewire_iterm $driver]} {
    error "eco: net $net_name is not driven by $driver after the patch"
  }
}

# Take the wires off every changed net, which the route stage routes again
set names [lsort [dict keys $changed]]
set handle [open $::env(STAGE_OUT).nets w]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
puts "eco: [llength $names] nets to route again"
source [file join [file dirname [info script]] save.tcl]
