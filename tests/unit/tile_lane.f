rtl/tile/tile_pkg.sv
rtl/common/clock_gate.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/tile/tile_mac_lane.sv
rtl/tile/tile_readout.sv
tests/unit/tile_lane_tb.sv
