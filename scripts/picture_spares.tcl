# Close-up of the spare cells that a netlist patch uses

set picture $::env(PICTURE)
puts "picture: spares of $::env(LAYOUT_DEF) in $::env(PICTURE_AREA) to $picture"

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the patch: the spare cells it connects, the nets it creates and the other cells whose pins it moves
set spares [list]
set moved [list]
set new_nets [list]
set patch [open $::env(ECO_NETLIST_PATCH)]
while {[gets $patch line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line pin net driver
  set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {[string match spare_* $cell]} {
    lappend spares $cell
  } else {
    # Bus brackets are escaped in the database
    lappend moved [string map [list "\[" "\\\[" "\]" "\\\]"] $cell]
  }
  if {$driver eq "new"} {
    lappend new_nets $net
  }
}
close $patch
set spares [lsort -unique $spares]
set moved [lsort -unique $moved]
set new_nets [lsort -unique $new_nets]

# Highlight the new nets, then the spares in use and the moved cells over them
foreach net $new_nets {
  if {[$block findNet $net] eq "NULL"} {
    error "picture: no net $net in the layout"
  }
  gui::highlight_net $net 0
}
foreach cell $spares {
  if {[$block findInst $cell] eq "NULL"} {
    error "picture: no cell $cell in the layout"
  }
  gui::highlight_inst $cell 1
}
foreach cell $moved {
  if {[$block findInst $cell] eq "NULL"} {
    error "picture: no cell $cell in the layout"
  }
  gui::highlight_inst $cell 2
}
puts "picture: [llength $new_nets] new nets, [llength $spares] spare cells, [llength $moved] cells with moved pins"

# Label each cluster in use at its cells' mean centre
set clusters [dict create]
foreach cell $spares {
  regexp {^spare_([0-9]+)_} $cell -> cluster
  set box [[$block findInst $cell] getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMax]) / double($dbu)}]]
}
dict for {cluster centres} $clusters {
  set x 0.0
  set y 0.0
  foreach centre $centres {
    set x [expr {$x + [lindex $centre 0]}]
    set y [expr {max($y, [lindex $centre 1])}]
  }
  set x [expr {$x / [llength $centres]}]
  add_label -position [list $x [expr {$y + 1.0}]] -anchor "bottom center" -color white -size 14 \
    "cluster $cluster, [llength $centres] in use"
}

# Name the colours in the area's top left corner
lassign $::env(PICTURE_AREA) area_x0 area_y0 area_x1 area_y1
set legend {"green: nets that the patch creates" "yellow: spare cells in use" "cyan: cells whose pins the patch moves"}
foreach text $legend {
  add_label -position [list [expr {$area_x0 + 1.0}] [expr {$area_y1 - 1.0}]] -anchor "top left" -color white -size 14 $text
  set area_y1 [expr {$area_y1 - 2.0}]
}

# Show the area with cells and the highlighted wires alone, without supply straps and tracks
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} $picture
puts "picture: done"
