// Register block

module reg_block #(
  parameter int LANES = 4
) (
  input  logic        clk_fab,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic        core_flag_seen,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        egress_pause,
  output logic [10:0] frame_length,
  output logic [10:0] block_length,
  output logic [10:0] fill_length,
  input  logic [1:0]  ingress_core_owns,
  input  logic        ingress_next_half,
  input  logic [3:0]  egress_fabric_owns,
  input  logic [7:0]  tile_busy,
  input  logic        drop_event,
  input  logic [1:0]  ingress_returned_event,
  input  logic        egress_block_event,
  input  logic        egress_word,
  input  logic        egress_word_last,
  output logic        bridge_enable,
  output logic        bridge_start,
  output logic [2:0]  bridge_kind,
  output logic [2:0]  bridge_tile,
  output logic [6:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_done,
  input  logic [31:0] bridge_read_data
);

  localparam logic [31:0] IDENTIFICATION = 32'h4642_5300 + 32'(LANES);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h001;
  localparam logic [11:0] ADDR_FRAME_LEN  = 12'h002;
  localparam logic [11:0] ADDR_BLOCK_LEN  = 12'h003;
  localparam logic [11:0] ADDR_FILL_LEN   = 12'h004;
  localparam logic [11:0] ADDR_COMMIT     = 12'h005;
  localparam logic [11:0] ADDR_ING_STATUS = 12'h006;
  localparam logic [11:0] ADDR_DROPS      = 12'h007;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h009;
  localparam logic [11:0] ADDR_EGR_STATUS = 12'h00A;
  localparam logic [11:0] ADDR_TILE_BUSY  = 12'h00B;

  localparam logic [2:0] KIND_TILE_WRITE  = 3'd0;
  localparam logic [2:0] KIND_TILE_READ   = 3'd1;
  localparam logic [2:0] KIND_BROADCAST   = 3'd2;
  localparam logic [2:0] KIND_COMMIT      = 3'd3;
  localparam logic [2:0] KIND_COMMIT_READ = 3'd4;

  logic        request;
  logic        write;
  logic [11:0] address;
  logic [31:0] write_data;
  logic        input_clk;
  logic [7:0]  busy_seen;
  logic [4:0]  events;
  logic [4:0]  event_hold;
  logic        block_open;
  logic        abort_event;
  logic        active;
  logic        control_clk;
  logic        waiting;
  logic        waiting_read;
  logic [1:0]  recover;

  logic [15:0] drops;
  logic [4:0]  irq_status;
  logic        egress_full;
  logic        egress_full_flag;
  logic [5:0]  irq_enable;

  logic        accept;
  logic        is_tile;
  logic        is_broadcast;
  logic        needs_core;
  logic        local_ok;
  logic [31:0] local_data;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        frame_ok;
  logic        block_ok;
  logic        fill_ok;

  // Register the port
  always_ff @(posedge clk_fab) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  clock_gate u_input_gate (
    .clk         (clk_fab),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write <= reg_we;
    address <= reg_addr;
    write_data <= reg_wdata;
  end

  // Synchronize the tiles' busy flags
  for (genvar t = 0; t < 8; t++) begin : g_busy_sync
    sync_bit u_busy_sync (
      .clk      (clk_fab),
      .data_in  (tile_busy[t]),
      .data_out (busy_seen[t])
    );
  end

  // Check written values
  always_comb begin
    frame_ok = write_data <= 32'd1024 && write_data >= 32'd2 && !write_data[0] && write_data[10:0] > fill_length;
    block_ok = write_data <= 32'd1024 && write_data >= 32'd1;
    fill_ok = write_data[31:11] == 21'd0 && !write_data[0] && write_data[10:0] < frame_length;
  end

  // Decode the access
  always_comb begin
    accept = request && !waiting && recover == 2'd0;
    is_tile = address[11:10] == 2'b01;
    is_broadcast = address[11:7] == 5'b10000;
    needs_core = is_tile || (is_broadcast && write) || (address == ADDR_COMMIT && write);

    local_ok = 1'b1;
    local_data = 32'd0;
    case (address)
      ADDR_ID: begin
        local_ok = !write;
        local_data = IDENTIFICATION;
      end
      ADDR_CTRL: begin
        local_data = {31'd0, egress_pause};
      end
      ADDR_FRAME_LEN: begin
        local_ok = !write || frame_ok;
        local_data = {21'd0, frame_length};
      end
      ADDR_BLOCK_LEN: begin
        local_ok = !write || block_ok;
        local_data = {21'd0, block_length};
      end
      ADDR_FILL_LEN: begin
        local_ok = !write || fill_ok;
        local_data = {21'd0, fill_length};
      end
      ADDR_COMMIT: begin
        local_data = 32'd0;
      end
      ADDR_ING_STATUS: begin
        local_ok = !write;
        local_data = {29'd0, ingress_next_half, ingress_core_owns};
      end
      ADDR_DROPS: begin
        local_data = {16'd0, drops};
      end
      ADDR_IRQ_STATUS: begin
        local_data = {26'd0, egress_full_flag, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        local_data = {26'd0, irq_enable};
      end
      ADDR_EGR_STATUS: begin
        local_ok = !write;
        local_data = {28'd0, egress_fabric_owns};
      end
      ADDR_TILE_BUSY: begin
        local_ok = !write;
        local_data = {24'd0, busy_seen};
      end
      default: begin
        local_ok = 1'b0;
      end
    endcase

    // Send core accesses through the bridge
    bridge_start = 1'b0;
    bridge_kind = KIND_TILE_WRITE;
    if (is_tile)
      bridge_kind = write ? KIND_TILE_WRITE : KIND_TILE_READ;
    else if (is_broadcast)
      bridge_kind = KIND_BROADCAST;
    else if (write)
      bridge_kind = KIND_COMMIT;
    else
      bridge_kind = KIND_COMMIT_READ;
    bridge_tile = address[9:7];
    bridge_address = address[6:0];
    bridge_write_data = write_data;

    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    if (accept) begin
      if (needs_core || (address == ADDR_COMMIT && !core_in_reset)) begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
        else begin
          bridge_start = 1'b1;
        end
      end
      else if (is_broadcast || !local_ok) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end
      else begin
        respond = 1'b1;
        respond_data = write ? 32'd0 : local_data;
      end
    end
    else if (waiting && core_in_reset) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end
    else if (waiting && bridge_done) begin
      respond = 1'b1;
      respond_data = waiting_read ? bridge_read_data : 32'd0;
    end
  end

  // Note a block left open on the port when the core enters reset, which cuts it
  always_ff @(posedge clk_fab) begin
    if (!reset_n || core_in_reset)
      block_open <= 1'b0;
    else if (egress_word)
      block_open <= !egress_word_last;
  end

  // Judge the word on the port in the reset's first cycle too, because the reader's own reset takes that
  // word off the port only at the next edge and block_open does not hold it yet
  assign abort_event = core_in_reset && (egress_word ? !egress_word_last : block_open);

  // Collect events
  assign events = {abort_event, egress_block_event, ingress_returned_event, drop_event};

  always_ff @(posedge clk_fab) begin
    if (!reset_n)
      event_hold <= 5'd0;
    else
      event_hold <= events;
  end

  // Keep the register groups clocked while anything can change. The bridge's fabric side shares this
  // enable and is reset together with the core, so a core reset also holds it open.
  always_ff @(posedge clk_fab) begin
    if (!reset_n)
      active <= 1'b1;
    else
      active <= reg_req || request || waiting || bridge_start || recover != 2'd0 || reg_ack
             || events != 5'd0 || event_hold != 5'd0 || core_in_reset;
  end

  assign bridge_enable = active;

  clock_gate u_control_gate (
    .clk         (clk_fab),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Answer and then ignore the registered request for three cycles. It lags reg_req by a cycle, so this
  // covers reg_req up to the cycle right after reg_ack.
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      waiting_read <= 1'b0;
      recover <= 2'd0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end
    else begin
      if (bridge_start) begin
        waiting <= 1'b1;
        waiting_read <= !write;
      end
      else if (respond) begin
        waiting <= 1'b0;
      end
      if (respond)
        recover <= 2'd3;
      else if (recover != 2'd0)
        recover <= recover - 2'd1;
      reg_ack <= respond;
      reg_err <= respond_error;
      reg_rdata <= respond_data;
    end
  end

  // Apply register writes
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      egress_pause <= 1'b0;
      frame_length <= 11'd1024;
      block_length <= 11'd1024;
      fill_length <= 11'd0;
      irq_enable <= 6'd0;
    end
    else if (accept && write && local_ok && !needs_core) begin
      case (address)
        ADDR_CTRL: egress_pause <= write_data[0];
        ADDR_FRAME_LEN: frame_length <= write_data[10:0];
        ADDR_BLOCK_LEN: block_length <= write_data[10:0];
        ADDR_FILL_LEN: fill_length <= write_data[10:0];
        ADDR_IRQ_ENABLE: irq_enable <= write_data[5:0];
        default: begin
        end
      endcase
    end
  end

  // Count drops and set interrupt flags
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      drops <= 16'd0;
      irq_status <= 5'd0;
    end
    else begin
      if (accept && write && address == ADDR_DROPS)
        drops <= {15'd0, event_hold[0]};
      else if (event_hold[0] && drops != 16'hFFFF)
        drops <= drops + 16'd1;
      if (accept && write && address == ADDR_IRQ_STATUS)
        irq_status <= (irq_status & ~write_data[4:0]) | event_hold;
      else
        irq_status <= irq_status | event_hold;
    end
  end

  // Set the egress-full flag in every cycle in which the fabric owns all four regions. It and the interrupt
  // output run on the free clock, because no event holds the register groups' clock open while the regions
  // stay full. The core's flag straight from its synchronizer masks the set, since a core reset returns the
  // request toggles to idle and the regions can then look owned for a cycle before the fabric's registered
  // view of the reset rises.
  assign egress_full = egress_fabric_owns == 4'hF && !core_flag_seen;

  always_ff @(posedge clk_fab) begin
    if (!reset_n) begin
      egress_full_flag <= 1'b0;
      reg_irq <= 1'b0;
    end
    else begin
      if (accept && write && address == ADDR_IRQ_STATUS)
        egress_full_flag <= (egress_full_flag && !write_data[5]) || egress_full;
      else
        egress_full_flag <= egress_full_flag || egress_full;
      reg_irq <= ({egress_full_flag, irq_status} & irq_enable) != 6'd0;
    end
  end

endmodule
