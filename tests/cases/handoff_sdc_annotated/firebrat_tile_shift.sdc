# Tile constraints, scan shift, as the project's

read_sdc constraints/firebrat_tile_shift.sdc
