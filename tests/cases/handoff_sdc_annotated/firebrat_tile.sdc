# Tile constraints with an annotated delay

read_sdc constraints/firebrat_tile.sdc

# Slow the buffer behind in_valid
# An annotated delay is no constraint that write_sdc writes, so the written file times this path faster.
set buffer [get_cells -of_objects [get_pins -of_objects [get_nets in_valid] -filter "direction == input"]]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] \
  -to [get_pins -of_objects $buffer -filter "direction == output"] 300
