# ECO netlist patch

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Nets that have a driver and no load, and nets with neither driver nor port
proc unloaded_nets {{print 0}} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      incr count
      if {$print} {
        puts "eco: no load on [$net getName] from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
      }
    }
  }
  return $count
}
proc undriven_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [eco_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
      puts "eco: no driver on [$net getName]"
      incr count
    }
  }
  return $count
}
set unloaded [unloaded_nets]

# List the start's cells, which the fill stage compares with
eco_write_cells [file join $::env(BUILD_DIR) start_cells.txt]

# Read the patch
set rows [eco_read patch.txt]

# Take out the fill, which the patched rows need, unless the patch adds no cell
set cells_before [llength [$block getInsts]]
if {[llength [lsearch -all -regexp -index 0 $rows {^add_}]] > 0} {
  remove_fillers
}
puts "eco: removed [expr {$cells_before - [llength [$block getInsts]]}] fill cells"

# Resolve a net reference of the patch
set tie_count 0
proc patch_net {reference} {
  global block db tie_count
  lassign [split $reference :] kind name
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    eco {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst [eco_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [eco_iterm $inst [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_pin_net_[incr tie_count]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr tie_count]"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [eco_iterm $tie [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "eco: unknown net reference $reference"
}

# Take removed registers out of their scan chains, joining what followed each to the net ahead of the
# buffers that fed it alone
set removed_registers 0
foreach row $rows {
  if {[lindex $row 0] ne "remove_register"} {
    continue
  }
  set inst [eco_inst [lindex $row 1]]
  set scan_net [patch_net [lindex $row 2]]
  set output_net [[eco_iterm $inst QN] getNet]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  $inst setDoNotTouch 0

  # Hand the output's loads to the scan net, unless the output is open, as on a spare flop
  if {$output_net ne "NULL"} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $scan_net
      }
    }
    foreach bterm [$output_net getBTerms] {
      $bterm disconnect
      $bterm connect $scan_net
    }
    $output_net setDoNotTouch 0
    odb::dbNet_destroy $output_net
  }
  odb::dbInst_destroy $inst
  incr removed_registers
}

# Add registers, clock gates and the rebuilt cones
set added 0
foreach row $rows {
  lassign $row action name master
  if {$action in {add_register add_gate add_cell}} {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
      error "eco: no master $master"
    }
    odb::dbInst_create $block $cell_master [eco_name $name]
    incr added
  }
}
foreach row $rows {
  lassign $row action name pin reference
  if {$action eq "connect"} {
    set net [patch_net $reference]
    [eco_iterm [eco_inst $name] $pin] connect $net
    eco_touch $net
  }
}

# Move the rebuilt sinks onto their new cones
set reconnected 0
foreach row $rows {
  lassign $row action name pin reference
  if {$action eq "reconnect"} {
    set iterm [eco_iterm [eco_inst $name] $pin]
    set net [patch_net $reference]
    eco_touch [$iterm getNet]
    eco_touch $net
    $iterm disconnect
    $iterm connect $net
    incr reconnected
  }
}

# Remove the swept logic and the removed clock gates with their buffers
set removed 0
foreach row $rows {
  if {[lindex $row 0] eq "remove_cell"} {
    set inst [eco_inst [lindex $row 1]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        eco_touch [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
set dropped_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "eco: removed $removed_registers registers and $removed cells, added $added cells and $tie_count ties, moved $reconnected sink pins, dropped $dropped_nets nets"

# Count logic left without a load or a driver, against the count before the patch
puts "eco: $unloaded nets without a load before the patch, [unloaded_nets 1] after, [undriven_nets] without a driver"

# Report the patch's own counts
foreach row [eco_read summary.txt] {
  puts "eco: patch [lindex $row 0]: [lindex $row 1]"
}

# Connect the supplies of the new cells
global_connect
set logic_cells [llength [get_cells -filter "ref_name !~ TAPCELL*"]]
puts "eco: [llength [$block getInsts]] cells, $logic_cells without taps"
eco_save
