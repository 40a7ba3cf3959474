# Pins from a pin file

# Place each signal port at its line of the pin file and fail on a port left without a line, a line
# without a port, or a pin that does not land exactly on its box
proc place_pin_file {path} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]

  # Read the header and pin lines
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set placed [dict create]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      design {
        if {[lindex $fields 1] ne [$block getName]} {
          error "pins: $path is for [lindex $fields 1], not [$block getName]"
        }
      }
      units {
        if {[lindex $fields 1] != $dbu} {
          error "pins: $path is in [lindex $fields 1] units a micron, the block in $dbu"
        }
      }
      die {
        set block_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set file_die [lmap value [lrange $fields 1 4] {expr {round($value * $dbu)}}]
        if {$file_die ne $block_die} {
          error "pins: $path has die $file_die, the block $block_die"
        }
      }
      pin {
        if {[llength $fields] != 8} {
          error "pins: $path line $number is not a pin line: $line"
        }
        lassign $fields - name direction layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "pins: $path line $number places $name, which the netlist has no port of"
        }
        if {[$bterm getIoType] ne $direction} {
          error "pins: $path line $number gives $name as $direction, the netlist as [$bterm getIoType]"
        }
        if {[dict exists $placed $name]} {
          error "pins: $path line $number places $name a second time"
        }
        if {[$tech findLayer $layer_name] eq "NULL"} {
          error "pins: $path line $number names no layer of the technology: $layer_name"
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        place_pin -pin_name $name -layer $layer_name \
          -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
          -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        dict set placed $name [list $layer_name {*}$box]
      }
      default {
        error "pins: $path line $number is not understood: $line"
      }
    }
  }

  # Check every signal port against its line, shape for shape
  set missing [list]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $placed $name]} {
      lappend missing $name
      continue
    }
    set shapes [list]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne [list [dict get $placed $name]]} {
      error "pins: $name landed at $shapes, its line gives [dict get $placed $name]"
    }
  }
  if {[llength $missing] > 0} {
    error "pins: $path has no line for [llength $missing] ports: [join [lrange $missing 0 19]]"
  }
  puts "floorplan: [dict size $placed] pins placed from $path"
}
