models/fakeregfile_128x64.v
rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/sync_reset.sv
rtl/common/sram_2clk_128x64.sv
rtl/tile/tile_pkg.sv
rtl/tile/tile_link_in.sv
rtl/tile/tile_link_out.sv
rtl/tile/tile_local_store.sv
rtl/tile/tile_sequencer.sv
rtl/tile/tile_config.sv
rtl/tile/tile_mac_lane.sv
rtl/tile/tile_readout.sv
rtl/tile/firebrat_tile.sv
rtl/top/ingress_writer.sv
rtl/top/ingress_feeder.sv
rtl/top/egress_packer.sv
rtl/top/egress_reader.sv
rtl/top/reg_block.sv
rtl/top/cfg_bridge.sv
rtl/top/firebrat.sv
tests/unit/egress_abort_tb.sv
