// Tile shared definitions

package tile_pkg;

  // Sample tags
  localparam logic [1:0] TAG_DATA = 2'b00;
  localparam logic [1:0] TAG_EOB = 2'b01;
  localparam logic [1:0] TAG_FILL = 2'b10;
  localparam logic [1:0] TAG_CMT = 2'b11;

  // Kernel operations
  localparam logic [1:0] OP_CMAC = 2'd0;
  localparam logic [1:0] OP_FIR = 2'd1;
  localparam logic [1:0] OP_BFLY = 2'd2;
  localparam logic [1:0] OP_SCALE = 2'd3;

  // MAC lanes per tile, set from trial synthesis
  localparam int TILE_LANES = 6;

  // Pipeline latencies in clk_core cycles
  localparam int LANE_LATENCY = 3;
  localparam int READOUT_LATENCY = LANE_LATENCY + 3;

endpackage
