# Layout picture

set picture $::env(PICTURE)
puts "picture: $::env(LAYOUT_DEF) to $picture"

# Read the views and the placed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins, without supply straps and tracks
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $picture
puts "picture: done"
