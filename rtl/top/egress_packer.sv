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
  output logic [3:0]      region_request,
  input  logic [3:0]      region_ack,
  output logic [3:0][5:0] region_last_word,
  output logic [3:0][63:0] region_block_end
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

  logic [3:0]  ack_seen;
  logic [3:0]  ack_previous;
  logic [3:0]  free;
  logic [1:0]  open_region;
  logic [1:0]  next_region;
  logic [6:0]  allocated;
  logic        pending_high;
  logic        open_ends_block;
  logic        hand_over_open;
  logic [1:0]  target_region;
  logic [6:0]  words;
  logic        pending;
  logic        data_pop;
  logic        full;
  logic        close;

  logic        sample_valid;
  logic [31:0] sample;
  logic        sample_eob;
  logic [6:0]  sample_address;
  logic        sample_sram;
  logic        sample_close;
  logic [1:0]  sample_close_region;

  logic        high_valid;
  logic [31:0] high;
  logic        write_eob;
  logic        write_word;
  logic        write_close;
  logic [1:0]  write_close_region;
  logic [3:0]  map_shift;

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
  for (genvar r = 0; r < 4; r++) begin : g_ack_sync
    sync_bit #(
      .STAGES (3)
    ) u_ack_sync (
      .clk      (clk_core),
      .data_in  (region_ack[r]),
      .data_out (ack_seen[r])
    );
  end

  // Hand the open region over once its last word ends a block and the next region is free, and take
  // the head sample into the next region in the same cycle. The pop looks up only the open region's
  // free bit, because a handover already implies a free next region, and the full check compares the
  // open count and leaves the handover to its last gate. Both keep the later four-way lookup off the
  // decision's longest path.
  always_comb begin
    discard = head_data[33:32] == TAG_FILL || head_data[33:32] == TAG_CMT;
    head_eob = head_data[33:32] == TAG_EOB;
    next_region = open_region + 2'd1;
    hand_over_open = open_ends_block && free[next_region];
    target_region = hand_over_open ? next_region : open_region;
    words = hand_over_open ? 7'd0 : allocated;
    pending = hand_over_open ? 1'b0 : pending_high;
    pop = head_valid && (discard || hand_over_open || free[open_region]);
    data_pop = pop && !discard;
    full = !hand_over_open && (pending_high ? allocated == 7'd64 : head_eob && allocated == 7'd63);
    close = hand_over_open || (data_pop && full);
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

  // Allocate words in the open region
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      ack_previous <= 4'b0000;
      free <= 4'b1111;
      open_region <= 2'd0;
      allocated <= 7'd0;
      pending_high <= 1'b0;
      open_ends_block <= 1'b0;
      sample_valid <= 1'b0;
      sample_close <= 1'b0;
    end
    else begin
      ack_previous <= ack_seen;
      sample_valid <= data_pop;
      sample_close <= close;
      sample_close_region <= open_region;

      // Open the next region at each close
      if (close)
        open_region <= next_region;

      // Count the words of the open region
      if (data_pop && full) begin
        allocated <= 7'd0;
        pending_high <= 1'b0;
        open_ends_block <= 1'b0;
      end
      else if (data_pop) begin
        allocated <= pending ? words : words + 7'd1;
        pending_high <= !pending && !head_eob;
        open_ends_block <= head_eob;
      end
      else if (hand_over_open) begin
        allocated <= 7'd0;
        pending_high <= 1'b0;
        open_ends_block <= 1'b0;
      end
      for (int r = 0; r < 4; r++) begin
        if (close && open_region == 2'(r))
          free[r] <= 1'b0;
        else if (ack_seen[r] != ack_previous[r])
          free[r] <= 1'b1;
      end
    end
  end

  // Hold each region's last-word index while the fabric owns it
  always_ff @(posedge control_clk) begin
    if (close)
      region_last_word[open_region] <= hand_over_open ? 6'(allocated - 7'd1) : 6'd63;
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
      sample_address <= {target_region[1], pending ? 6'(words - 7'd1) : 6'(words)};
      sample_sram <= target_region[0];
    end
  end

  // Pack two samples to a word
  assign write_word = sample_valid && (high_valid || sample_eob);

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      high_valid <= 1'b0;
      sram_write_enable <= 2'b00;
      write_close <= 1'b0;
      map_shift <= 4'b0000;
      region_request <= 4'b0000;
    end
    else begin
      if (sample_valid)
        high_valid <= !write_word;
      sram_write_enable[0] <= write_word && !sample_sram;
      sram_write_enable[1] <= write_word && sample_sram;
      for (int r = 0; r < 4; r++) begin
        map_shift[r] <= write_word && {sample_address[6], sample_sram} == 2'(r);
      end
      write_close <= sample_close;
      write_close_region <= sample_close_region;
      if (write_close)
        region_request[write_close_region] <= !region_request[write_close_region];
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

  // Shift each written word's block-end mark into its region's map, so that the mark of word i of a
  // region of n words sits at position n - 1 - i
  for (genvar r = 0; r < 4; r++) begin : g_map
    logic map_clk;

    clock_gate u_map_gate (
      .clk         (clk_core),
      .enable      (map_shift[r]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      region_block_end[r] <= {region_block_end[r][62:0], write_eob};
    end
  end

endmodule
