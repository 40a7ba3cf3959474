// Egress packer

module egress_packer (
  input  logic            clk_core,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [33:0]     in_data,
  output logic            in_credit,
  output logic [1:0]      sram_write_enable,
  output logic [6:0]      sram_write_address,
  output logic [63:0]     sram_write_data,
  output logic [1:0]      half_request,
  input  logic [1:0]      half_ack,
  output logic [1:0][6:0] half_last_word,
  output logic [1:0][127:0] half_block_end
);

  localparam logic [1:0] TAG_EOB  = 2'b01;
  localparam logic [1:0] TAG_FILL = 2'b10;
  localparam logic [1:0] TAG_CMT  = 2'b11;

  logic        head_valid;
  logic [33:0] head_data;
  logic        second_valid;
  logic [1:0]  second_tag;
  logic [3:0]  occupancy;
  logic        pop;
  logic        discard;
  logic        head_eob;

  logic [1:0]  ack_seen;
  logic [1:0]  ack_previous;
  logic [1:0]  free;
  logic        open_half;
  logic [7:0]  allocated;
  logic        pending_high;
  logic        open_ends_block;
  logic        hand_over_open;
  logic        target_half;
  logic [7:0]  words;
  logic        pending;
  logic        data_pop;
  logic        full;
  logic        close;
  logic        close_half;

  logic        sample_valid;
  logic [31:0] sample;
  logic        sample_eob;
  logic [6:0]  sample_address;
  logic        sample_half;
  logic        sample_close;
  logic        sample_close_half;

  logic        high_valid;
  logic [31:0] high;
  logic        write_eob;
  logic        write_word;
  logic        write_close;
  logic        write_close_half;

  logic        active;
  logic        link_clk;
  logic        control_clk;
  logic        sample_clk;
  logic        word_clk;

  // Gate the link FIFO from tile 7. An arrival cannot be known a cycle ahead, so tile 7's valid, which
  // comes straight from its output flop, opens the gate beside the control group's enable.
  clock_gate u_link_gate (
    .clk         (clk_core),
    .enable      (in_valid || active),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  tile_link_in u_link_in (
    .clk_core     (link_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .second_valid (second_valid),
    .second_tag   (second_tag),
    .occupancy    (occupancy)
  );

  // Synchronize the fabric's acknowledge toggles one stage deeper than the reset flags, so that a fabric
  // reset is always seen before the toggles that it returns to idle
  for (genvar h = 0; h < 2; h++) begin : g_ack_sync
    sync_bit #(
      .STAGES (3)
    ) u_ack_sync (
      .clk      (clk_core),
      .data_in  (half_ack[h]),
      .data_out (ack_seen[h])
    );
  end

  // Hand the open half over once its last word ends a block and the other half is free, and take the
  // head sample into the other half in the same cycle
  always_comb begin
    discard = head_data[33:32] == TAG_FILL || head_data[33:32] == TAG_CMT;
    head_eob = head_data[33:32] == TAG_EOB;
    hand_over_open = open_ends_block && free[!open_half];
    target_half = hand_over_open ? !open_half : open_half;
    words = hand_over_open ? 8'd0 : allocated;
    pending = hand_over_open ? 1'b0 : pending_high;
    pop = head_valid && (discard || free[target_half]);
    data_pop = pop && !discard;
    full = pending ? words == 8'd128 : head_eob && words == 8'd127;
    close = hand_over_open || (data_pop && full);
    close_half = hand_over_open ? open_half : target_half;
  end

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      active <= 1'b1;
    else
      active <= in_valid || head_valid || pop || hand_over_open || sample_valid || sample_close || write_close
        || ack_seen != ack_previous;
  end

  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Allocate words in the open half
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      ack_previous <= 2'b00;
      free <= 2'b11;
      open_half <= 1'b0;
      allocated <= 8'd0;
      pending_high <= 1'b0;
      open_ends_block <= 1'b0;
      sample_valid <= 1'b0;
      sample_close <= 1'b0;
    end
    else begin
      ack_previous <= ack_seen;
      sample_valid <= data_pop;
      sample_close <= close;
      sample_close_half <= close_half;
      if (data_pop && full) begin
        open_half <= !target_half;
        allocated <= 8'd0;
        pending_high <= 1'b0;
        open_ends_block <= 1'b0;
      end
      else if (data_pop) begin
        open_half <= target_half;
        allocated <= pending ? words : words + 8'd1;
        pending_high <= !pending && !head_eob;
        open_ends_block <= head_eob;
      end
      else if (hand_over_open) begin
        open_half <= !open_half;
        allocated <= 8'd0;
        pending_high <= 1'b0;
        open_ends_block <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (close && close_half == 1'(h))
          free[h] <= 1'b0;
        else if (ack_seen[h] != ack_previous[h])
          free[h] <= 1'b1;
      end
    end
  end

  // Hold each half's word count while the fabric owns it
  always_ff @(posedge control_clk) begin
    if (close)
      half_last_word[close_half] <= hand_over_open ? 7'(allocated - 8'd1) : 7'd127;
  end

  // Register the popped sample
  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (pop) begin
      sample <= head_data[31:0];
      sample_eob <= head_eob;
      sample_address <= pending ? 7'(words - 8'd1) : 7'(words);
      sample_half <= target_half;
    end
  end

  // Pack two samples to a word
  assign write_word = sample_valid && (high_valid || sample_eob);

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      high_valid <= 1'b0;
      sram_write_enable <= 2'b00;
      write_close <= 1'b0;
      half_request <= 2'b00;
    end
    else begin
      if (sample_valid)
        high_valid <= !write_word;
      sram_write_enable[0] <= write_word && !sample_half;
      sram_write_enable[1] <= write_word && sample_half;
      write_close <= sample_close;
      write_close_half <= sample_close_half;
      if (write_close)
        half_request[write_close_half] <= !half_request[write_close_half];
    end
  end

  clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!write_word) begin
      high <= sample;
    end
    else begin
      sram_write_data <= high_valid ? {high, sample} : {sample, 32'd0};
      sram_write_address <= sample_address;
      write_eob <= sample_eob;
    end
  end

  // Shift each written word's block-end mark into its half's map, so that the mark of word i of a half
  // of n words sits at position n - 1 - i
  for (genvar h = 0; h < 2; h++) begin : g_map
    logic map_clk;

    clock_gate u_map_gate (
      .clk         (clk_core),
      .enable      (sram_write_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      half_block_end[h] <= {half_block_end[h][126:0], write_eob};
    end
  end

endmodule
