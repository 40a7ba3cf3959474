`verilator_config

// Keep the tile a module of its own, built once for its eight copies
no_inline -module "firebrat_tile"
