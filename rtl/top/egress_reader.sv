// Egress reader

module egress_reader (
  input  logic            clk_fab,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            pause,
  input  logic [3:0]      region_request,
  output logic [3:0]      region_ack,
  input  logic [3:0][5:0] region_last_word,
  input  logic [3:0][63:0] region_block_end,
  output logic [1:0]      sram_read_enable,
  output logic [6:0]      sram_read_address,
  input  logic [1:0][63:0] sram_read_data,
  output logic            egr_valid,
  output logic            egr_last,
  output logic [63:0]     egr_data,
  output logic [3:0]      fabric_owns,
  output logic            block_event
);

  logic [3:0] request_seen;
  logic [1:0] current_region;
  logic [1:0] next_region;
  logic [1:0] descriptor_region;
  logic [1:0] returning_region;
  logic       streaming;
  logic [5:0] read_pointer;
  logic [5:0] map_index;
  logic       read_ends_block;
  logic       start;
  logic       read_next;
  logic       read_final;
  logic       read_onward;
  logic       returning;
  logic       read_valid;
  logic       read_sram;
  logic       read_last;
  logic       active;
  logic       control_clk;
  logic       output_clk;

  // Synchronize the core's request toggles one stage deeper than the reset flags, so that a core reset
  // is always seen before the toggles that it returns to idle
  for (genvar r = 0; r < 4; r++) begin : g_request_sync
    sync_bit #(
      .STAGES (3)
    ) u_request_sync (
      .clk      (clk_fab),
      .data_in  (region_request[r]),
      .data_out (request_seen[r])
    );
  end

  assign fabric_owns = request_seen ^ region_ack;

  // Stream one word per cycle from the owned region, and go on into the next region without a gap
  // when the fabric already owns it as the last word is read
  assign next_region = current_region + 2'd1;
  assign start = !streaming && fabric_owns[current_region];
  assign read_next = streaming && !pause;
  assign read_final = read_next && map_index == 6'd0;
  assign read_onward = read_final && fabric_owns[next_region];

  // Take the descriptor of the region that starts, or of the next one while streaming
  assign descriptor_region = streaming ? next_region : current_region;

  // Find the region of the read in flight from its SRAM select and address
  assign returning_region = {sram_read_address[6], sram_read_enable[1]};

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_fab) begin
    if (!reset_n)
      active <= 1'b1;
    else
      active <= start || streaming || returning || read_valid || egr_valid || block_event;
  end

  clock_gate u_control_gate (
    .clk         (clk_fab),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      region_ack <= 4'b0000;
      current_region <= 2'd0;
      streaming <= 1'b0;
      read_pointer <= 6'd0;
      sram_read_enable <= 2'b00;
      read_ends_block <= 1'b0;
      returning <= 1'b0;
      read_valid <= 1'b0;
      read_sram <= 1'b0;
      read_last <= 1'b0;
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
      block_event <= 1'b0;
    end
    else begin
      if (start) begin
        streaming <= 1'b1;
      end
      else if (read_final) begin
        streaming <= read_onward;
        current_region <= next_region;
      end
      if (start || read_onward) begin
        read_pointer <= 6'd0;
        map_index <= region_last_word[descriptor_region];
      end
      else if (read_next) begin
        read_pointer <= read_pointer + 6'd1;
        map_index <= map_index - 6'd1;
      end
      sram_read_enable[0] <= read_next && !current_region[0];
      sram_read_enable[1] <= read_next && current_region[0];
      sram_read_address <= {current_region[1], read_pointer};

      // Read the word's block-end mark beside the word. The map holds the region's last word at
      // position 0, so the index counts down to zero at the last word.
      read_ends_block <= read_next && region_block_end[current_region][map_index];

      // Return each region in the cycle in which the SRAM reads its last word
      returning <= read_final;
      if (returning)
        region_ack[returning_region] <= !region_ack[returning_region];

      read_valid <= sram_read_enable != 2'b00;
      read_sram <= sram_read_enable[1];
      read_last <= read_ends_block;
      egr_valid <= read_valid;
      egr_last <= read_valid && read_last;
      block_event <= read_valid && read_last;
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
    egr_data <= sram_read_data[read_sram];
  end

endmodule
