rtl/common/clock_gate.sv
rtl/tile/tile_pkg.sv
rtl/tile/tile_link_in.sv
rtl/tile/tile_link_out.sv
rtl/tile/tile_local_store.sv
rtl/tile/tile_sequencer.sv
rtl/tile/tile_config.sv
rtl/tile/tile_mac_lane.sv
rtl/tile/tile_readout.sv
rtl/tile/firebrat_tile.sv
tests/unit/tile_smoke_tb.sv
