# ECO route of the changed nets alone

# Read the rewired layout from its DEF
set design $::env(DESIGN)
source [file join [file dirname [info script]] $design.tcl]
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)
if {[info exists ::env(LAYOUT_PARTS)]} {
  source $::env(LAYOUT_PARTS)
}
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: no net $name"
    }
    dict set changed $name 1
  }
}
close $handle

# Hold every other net as fixed wiring
# The router rips up and reroutes neighbours of the nets it routes, whatever their wire type, but never the
# wiring of special nets. Each held net's shapes are copied into special wires, so that the changed nets route
# around them and nothing else moves. Only the changed nets' wires leave this session.
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr held
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: held $held nets as $held_shapes fixed shapes, [dict size $changed] nets to route"

# Route the changed nets, globally and then in detail
set reports $::env(STAGE_OUT)
set_routing_layers -signal $routing_layers -clock $clock_layers
global_route -congestion_report_file $reports.congestion.rpt
detailed_route -output_drc $reports.drc.rpt -verbose 1
set markers 0
if {[file exists $reports.drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports.drc.rpt]]]
}
puts "eco: $markers router violations left"

# Write the changed nets' wiring
write_def $reports.def
puts "saved [file tail $reports]"
