# Scan flop swap

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

# Replace each flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set index [lsearch -exact $scan_swap $master_name]
  if {$index < 0 || $index % 2 != 0} {
    continue
  }
  set scan_master [$db findMaster [lindex $scan_swap [expr {$index + 1}]]]
  set name [$inst getName]
  set connections [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan: swapped $swapped flops"

# Drive the test enable of every clock gate from the scan enable
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_enable_net getName]} {
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr tied
  }
}
puts "scan: joined the test enable of $tied clock gates to $scan_enable"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL" || [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
}

# Connect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
source [file join [file dirname [info script]] save.tcl]
