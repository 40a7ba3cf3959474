// Configuration bridge

module cfg_bridge (
  input  logic                 clk_fab,
  input  logic                 fabric_reset_n,
  input  logic                 fabric_enable,
  input  logic                 start,
  input  logic [2:0]           kind,
  input  logic [2:0]           tile,
  input  logic [6:0]           address,
  input  logic [31:0]          write_data,
  output logic                 done,
  output logic [31:0]          read_data,
  input  logic                 clk_core,
  input  logic                 core_reset_n,
  input  logic                 scan_en,
  output logic [7:0]           cfg_valid,
  output logic                 cfg_write,
  output logic [6:0]           cfg_addr,
  output logic [31:0]          cfg_wdata,
  input  logic [7:0][31:0]     cfg_rdata,
  output logic                 commit_request,
  input  logic                 commit_pending
);

  localparam logic [2:0] KIND_TILE_WRITE  = 3'd0;
  localparam logic [2:0] KIND_TILE_READ   = 3'd1;
  localparam logic [2:0] KIND_BROADCAST   = 3'd2;
  localparam logic [2:0] KIND_COMMIT      = 3'd3;
  localparam logic [2:0] KIND_COMMIT_READ = 3'd4;

  logic        request;
  logic        ack_seen;
  logic        busy;
  logic        bus_clk;
  logic [2:0]  bus_kind;
  logic [2:0]  bus_tile;
  logic [6:0]  bus_address;
  logic [31:0] bus_write_data;

  logic        ack;
  logic        request_seen;
  logic        pending;
  logic [1:0]  step;
  logic [2:0]  core_kind;
  logic [2:0]  core_tile;
  logic        active;
  logic        control_clk;
  logic        read_clk;

  // Hold the command while the core owns it
  clock_gate u_bus_gate (
    .clk         (clk_fab),
    .enable      (fabric_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (start) begin
      bus_kind <= kind;
      bus_tile <= tile;
      bus_address <= address;
      bus_write_data <= write_data;
    end
  end

  // Toggle the request and wait for the acknowledge. Both toggles are synchronized one stage deeper
  // than the reset flags, so that a reset is always seen before the toggles that it returns to idle.
  sync_bit #(
    .STAGES (3)
  ) u_ack_sync (
    .clk      (clk_fab),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  always_ff @(posedge bus_clk) begin
    if (!fabric_reset_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end
    else begin
      if (start)
        request <= !request;
      done <= busy && request == ack_seen;
      if (start)
        busy <= 1'b1;
      else if (request == ack_seen)
        busy <= 1'b0;
    end
  end

  // Synchronize the request into the core
  sync_bit #(
    .STAGES (3)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign pending = request_seen != ack;

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      active <= 1'b1;
    else
      active <= pending || step != 2'd0;
  end

  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Apply the command for one cycle, then collect the read data two cycles later
  always_ff @(posedge control_clk) begin
    if (!core_reset_n) begin
      ack <= 1'b0;
      step <= 2'd0;
      cfg_valid <= 8'd0;
      commit_request <= 1'b0;
    end
    else begin
      cfg_valid <= 8'd0;
      commit_request <= 1'b0;
      case (step)
        2'd0: begin
          if (pending) begin
            step <= 2'd1;
            if (bus_kind == KIND_BROADCAST)
              cfg_valid <= 8'hFF;
            else if (bus_kind == KIND_TILE_WRITE || bus_kind == KIND_TILE_READ)
              cfg_valid <= 8'd1 << bus_tile;
            commit_request <= bus_kind == KIND_COMMIT;
          end
        end
        2'd1: begin
          step <= 2'd2;
        end
        2'd2: begin
          step <= 2'd3;
        end
        default: begin
          step <= 2'd0;
          ack <= !ack;
        end
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    if (step == 2'd0 && pending) begin
      core_kind <= bus_kind;
      core_tile <= bus_tile;
      cfg_write <= bus_kind != KIND_TILE_READ;
      cfg_addr <= bus_address;
      cfg_wdata <= bus_write_data;
    end
  end

  // Return read data, held until the next command
  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (step == 2'd3) begin
      if (core_kind == KIND_TILE_READ)
        read_data <= cfg_rdata[core_tile];
      else if (core_kind == KIND_COMMIT_READ)
        read_data <= {31'd0, commit_pending};
      else
        read_data <= 32'd0;
    end
  end

endmodule
