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
foreach line $lines {
  if {[string match "Warning:*" $line]} {
    puts "check: FAIL $line"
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
