# Spare cell use table

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set table [open $::env(SPARE_TABLE) w]

# Write a box in um
proc box_um {box dbu} {
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Core and macros
puts $table "# Spare cell use of [$block getName]"
puts $table "level [$block getName]"
puts $table "core [box_um [$block getCoreArea] $dbu]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $table "macro [$inst getName] [box_um [$inst getBBox] $dbu]"
  }
}

# Name the driver of a net: cell and pin with the cell's master, or the port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "[$bterm getName] port"
    }
  }
  return "- -"
}

# Find the pin of a net farthest from a point, Manhattan, in um
proc farthest_pin {net x y skip dbu} {
  set largest 0.0
  set where -
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    if {$distance > $largest} {
      set largest $distance
      set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    if {$distance > $largest} {
      set largest $distance
      set where [$bterm getName]
    }
  }
  return [list $largest $where]
}

# Spare cells with their cluster and centre, and every signal pin with its net
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(tie_)?([0-9]+)_} [$inst getName] -> tie cluster]} {
    continue
  }
  incr spare_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $table [format "spare %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      puts $table "pin [$inst getName] $pin [$iterm getIoType] - - - 0.000 -"
      continue
    }
    lassign [farthest_pin $net $x $y $inst $dbu] largest where
    puts $table [format "pin %s %s %s %s %s %.3f %s" [$inst getName] $pin [$iterm getIoType] [$net getName] \
      [net_driver $net] $largest $where]
  }
}
close $table
puts "spare use: $spare_count spare cells of [$block getName] written to $::env(SPARE_TABLE)"
