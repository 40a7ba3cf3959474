// Ingress writer

module ingress_writer (
  input  logic             clk_fab,
  input  logic             reset_n,
  input  logic             link_reset_n,
  input  logic             scan_en,
  input  logic             ing_valid,
  input  logic [8:0]       ing_addr,
  input  logic [63:0]      ing_data,
  input  logic [10:0]      frame_length,
  input  logic [10:0]      block_length,
  input  logic [10:0]      fill_length,
  output logic [3:0]       sram_write_enable,
  output logic [6:0]       sram_write_address,
  output logic [63:0]      sram_write_data,
  output logic [1:0]       half_request,
  input  logic [1:0]       half_ack,
  output logic [1:0][7:0]  half_last_word,
  output logic [1:0][10:0] half_frame_length,
  output logic [1:0][10:0] half_block_length,
  output logic [1:0][10:0] half_fill_length,
  output logic [1:0]       core_owns,
  output logic             next_half,
  output logic             drop_event,
  output logic [1:0]       returned_event
);

  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        input_clk;
  logic        write_clk;
  logic        control_clk;
  logic        active;
  logic [1:0]  ack_seen;
  logic [1:0]  core_owned;
  logic [1:0]  fabric_owns;
  logic        handover_pending;
  logic        handover_half;
  logic        part;
  logic [10:0] held_frame_length;
  logic [10:0] held_block_length;
  logic [10:0] held_fill_length;
  logic [10:0] part0_samples;
  logic [7:0]  part0_index;
  logic [7:0]  part1_index;
  logic [7:0]  held_part1_index;
  logic [7:0]  last_index;
  logic        write_half;
  logic        accept;
  logic        handover;

  // Register the port
  always_ff @(posedge clk_fab) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= ing_valid;
  end

  clock_gate u_input_gate (
    .clk         (clk_fab),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_address <= ing_addr;
    write_data <= ing_data;
  end

  // Synchronize the core's acknowledge toggles one stage deeper than the reset flags, so that a core
  // reset is always seen before the toggles that it returns to idle
  for (genvar h = 0; h < 2; h++) begin : g_ack_sync
    sync_bit #(
      .STAGES (3)
    ) u_ack_sync (
      .clk      (clk_fab),
      .data_in  (half_ack[h]),
      .data_out (ack_seen[h])
    );
  end

  // Decide ownership
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      core_owns[h] = half_request[h] != ack_seen[h];
      fabric_owns[h] = !core_owns[h] && !(handover_pending && handover_half == h);
    end
  end

  // Find the last word of the frame in the current half
  always_comb begin
    part0_samples = (frame_length > 11'd512) ? 11'd512 : frame_length;
    part0_index = 8'((part0_samples >> 1) - 11'd1);
    part1_index = 8'(((frame_length - 11'd512) >> 1) - 11'd1);
    held_part1_index = 8'(((held_frame_length - 11'd512) >> 1) - 11'd1);
  end

  // Register the index for the next write, since settings change rarely
  always_ff @(posedge input_clk) begin
    if (handover)
      last_index <= (!part && frame_length > 11'd512) ? part1_index : part0_index;
    else
      last_index <= part ? held_part1_index : part0_index;
  end

  assign write_half = write_address[8];
  assign accept = write_valid && link_reset_n && fabric_owns[write_half];
  assign handover = accept && write_half == next_half && write_address[7:0] == last_index;

  // Load the SRAM write stage
  clock_gate u_write_gate (
    .clk         (clk_fab),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_address <= write_address[6:0];
    sram_write_data <= write_data;
  end

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_fab) begin
    if (!link_reset_n)
      active <= 1'b1;
    else
      active <= ing_valid || write_valid || handover || (core_owns != 2'b00) || (core_owned != 2'b00);
  end

  clock_gate u_control_gate (
    .clk         (clk_fab),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Write the SRAM and report drops
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      sram_write_enable <= 4'b0000;
      drop_event <= 1'b0;
    end
    else begin
      for (int s = 0; s < 4; s++)
        sram_write_enable[s] <= accept && write_address[8:7] == 2'(s);
      drop_event <= write_valid && !accept;
    end
  end

  // Hand a half to the core after its last word is written
  always_ff @(posedge control_clk) begin
    if (!link_reset_n) begin
      handover_pending <= 1'b0;
      handover_half <= 1'b0;
      half_request <= 2'b00;
      next_half <= 1'b0;
      part <= 1'b0;
      core_owned <= 2'b00;
      returned_event <= 2'b00;
    end
    else begin
      handover_pending <= handover;
      if (handover)
        handover_half <= write_half;
      if (handover_pending)
        half_request[handover_half] <= !half_request[handover_half];
      if (handover) begin
        next_half <= !next_half;
        part <= !part && frame_length > 11'd512;
      end
      core_owned <= core_owns;
      returned_event <= core_owned & ~core_owns;
    end
  end

  // Capture the frame settings for its second half
  always_ff @(posedge control_clk) begin
    if (handover && !part) begin
      held_frame_length <= frame_length;
      held_block_length <= block_length;
      held_fill_length <= fill_length;
    end
  end

  // Hold each half's descriptor while the core owns it
  always_ff @(posedge control_clk) begin
    if (handover) begin
      half_last_word[write_half] <= write_address[7:0];
      if (part) begin
        half_frame_length[write_half] <= held_frame_length;
        half_block_length[write_half] <= held_block_length;
        half_fill_length[write_half] <= held_fill_length;
      end
      else begin
        half_frame_length[write_half] <= frame_length;
        half_block_length[write_half] <= block_length;
        half_fill_length[write_half] <= fill_length;
      end
    end
  end

endmodule
