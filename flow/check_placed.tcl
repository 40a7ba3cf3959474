# Placed design checks

source [file join [file dirname [info script]] open.tcl]

set failures 0
set block [ord::get_db_block]
set report $::env(STAGE_OUT)

# Find endpoints and ports that no constraint reaches
check_setup -verbose > $report.check_setup.rpt
set handle [open $report.check_setup.rpt]
set lines [split [read $handle] "\n"]
close $handle
set warnings [list]
foreach line $lines {
  if {[string match "Warning:*" $line]} {
    lappend warnings [list $line]
  } elseif {[llength $warnings] > 0 && [regexp {^\s+(\S+)$} $line -> pin]} {
    lset warnings end [concat [lindex $warnings end] [list $pin]]
  }
}

# Pass unclocked pins only where each is a spare flop's clock on a tie cell
# A spare flop waits for a metal-only change with its clock pin tied, so the timer lists it as unclocked.
foreach warning $warnings {
  set pins [lrange $warning 1 end]
  set tied 0
  foreach pin $pins {
    lassign [split $pin /] name terminal
    set inst [$block findInst $name]
    if {![string match spare_* $name] || $terminal ne "CLK" || $inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  if {[string match "*unclocked register/latch pins*" [lindex $warning 0]] && [llength $pins] > 0 && $tied == [llength $pins]} {
    puts "check: [llength $pins] unclocked pins, each a spare flop's clock on a tie cell"
  } else {
    puts "check: FAIL [lindex $warning 0]"
    incr failures
  }
}
puts "check: constraint coverage read from $report.check_setup.rpt"

# Check every cell's supply pins are on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "check: $unconnected supply pins off their nets"
if {$unconnected > 0} {
  incr failures
}

# Check macros lie in the core, unrotated, as R0 or MY
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || ($orient ne "R0" && $orient ne "MY") || [$inst getPlacementStatus] eq "NONE"} {
    puts "check: FAIL macro [$inst getName] at [$box xMin] [$box yMin], $orient, inside core $inside"
    incr failures
  }
}
puts "check: $macros macros placed"

# Check placement legality
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement: $message"
  incr failures
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placed design clean"
