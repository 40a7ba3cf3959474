// Egress reader

module egress_reader (
  input  logic            clk_fab,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            pause,
  input  logic [1:0]      half_request,
  output logic [1:0]      half_ack,
  input  logic [1:0][6:0] half_last_word,
  input  logic [1:0][127:0] half_block_end,
  output logic [1:0]      sram_read_enable,
  output logic [6:0]      sram_read_address,
  input  logic [1:0][63:0] sram_read_data,
  output logic            egr_valid,
  output logic            egr_last,
  output logic [63:0]     egr_data,
  output logic [1:0]      fabric_owns,
  output logic            block_event
);

  logic [1:0] request_seen;
  logic       current_half;
  logic       streaming;
  logic [6:0] read_pointer;
  logic       reads_done;
  logic [6:0] last_word;
  logic [6:0] map_index;
  logic       read_ends_block;
  logic       start;
  logic       read_next;
  logic       read_valid;
  logic       read_half;
  logic       read_last;
  logic       returning;
  logic       active;
  logic       control_clk;
  logic       output_clk;

  // Synchronize the core's request toggles one stage deeper than the reset flags, so that a core reset
  // is always seen before the toggles that it returns to idle
  for (genvar h = 0; h < 2; h++) begin : g_request_sync
    sync_bit #(
      .STAGES (3)
    ) u_request_sync (
      .clk      (clk_fab),
      .data_in  (half_request[h]),
      .data_out (request_seen[h])
    );
  end

  assign fabric_owns = request_seen ^ half_ack;

  // Stream one word per cycle from the owned half
  assign start = !streaming && fabric_owns[current_half];
  assign read_next = streaming && !reads_done && !pause;
  assign returning = streaming && reads_done && sram_read_enable != 2'b00;

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_fab) begin
    if (!reset_n)
      active <= 1'b1;
    else
      active <= start || streaming || read_valid || egr_valid || block_event;
  end

  clock_gate u_control_gate (
    .clk         (clk_fab),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      half_ack <= 2'b00;
      current_half <= 1'b0;
      streaming <= 1'b0;
      read_pointer <= 7'd0;
      reads_done <= 1'b0;
      sram_read_enable <= 2'b00;
      read_ends_block <= 1'b0;
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_last <= 1'b0;
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      block_event <= 1'b0;
    end
    else begin
      if (start) begin
        streaming <= 1'b1;
        read_pointer <= 7'd0;
        map_index <= half_last_word[current_half];
        reads_done <= 1'b0;
      end
      else if (read_next) begin
        read_pointer <= read_pointer + 7'd1;
        map_index <= map_index - 7'd1;
        reads_done <= read_pointer == last_word;
      end
      sram_read_enable[0] <= read_next && !current_half;
      sram_read_enable[1] <= read_next && current_half;
      sram_read_address <= read_pointer;

      // Read the word's block-end mark beside the word. The map holds the half's last word at position 0.
      read_ends_block <= read_next && half_block_end[current_half][map_index];

      // Return the half once its last word is read
      if (returning) begin
        half_ack[current_half] <= !half_ack[current_half];
        current_half <= !current_half;
        streaming <= 1'b0;
      end

      read_valid <= sram_read_enable != 2'b00;
      read_half <= current_half;
      read_last <= read_ends_block;
      egr_valid <= read_valid;
      egr_last <= read_valid && read_last;
      block_event <= read_valid && read_last;
    end
  end

  // Capture the half's descriptor at its start
  always_ff @(posedge control_clk) begin
    if (start) begin
      last_word <= half_last_word[current_half];
    end
  end

  // Register the port data
  clock_gate u_output_gate (
    .clk         (clk_fab),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_data <= sram_read_data[read_half];
  end

endmodule
