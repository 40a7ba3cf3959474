`verilator_config

// Keep the routed tile a module of its own
no_inline -module "power_tile_routed"

// Leave the RTL copies of the tile out of the dump
tracing_off -scope "*.rtl*"
