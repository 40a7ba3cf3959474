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
  output logic [1:0]      half_ends_block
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
  logic        pop_half;
  logic [7:0]  allocated;
  logic        pending_high;
  logic        close;

  logic        sample_valid;
  logic [31:0] sample;
  logic        sample_eob;
  logic        sample_last;
  logic        sample_half;

  logic        high_valid;
  logic [31:0] high;
  logic [6:0]  write_pointer;
  logic        write_last;
  logic        write_eob;
  logic        write_half;
  logic        write_word;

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

  // Pop markers and fill words freely, data only into a free half
  always_comb begin
    discard = head_data[33:32] == TAG_FILL || head_data[33:32] == TAG_CMT;
    head_eob = head_data[33:32] == TAG_EOB;
    pop = head_valid && (discard || free[pop_half]);
    close = head_eob || (pending_high && allocated == 8'd128);
  end

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      active <= 1'b1;
    else
      active <= in_valid || head_valid || pop || sample_valid || write_word || ack_seen != ack_previous;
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
      pop_half <= 1'b0;
      allocated <= 8'd0;
      pending_high <= 1'b0;
      sample_valid <= 1'b0;
    end
    else begin
      ack_previous <= ack_seen;
      sample_valid <= pop && !discard;
      if (pop && !discard) begin
        if (close) begin
          pop_half <= !pop_half;
          allocated <= 8'd0;
          pending_high <= 1'b0;
        end
        else if (pending_high) begin
          pending_high <= 1'b0;
        end
        else begin
          allocated <= allocated + 8'd1;
          pending_high <= 1'b1;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (pop && !discard && close && pop_half == h)
          free[h] <= 1'b0;
        else if (ack_seen[h] != ack_previous[h])
          free[h] <= 1'b1;
      end
    end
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
      sample_last <= close;
      sample_half <= pop_half;
    end
  end

  // Pack two samples to a word
  assign write_word = sample_valid && (high_valid || sample_eob);

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      high_valid <= 1'b0;
      sram_write_enable <= 2'b00;
      write_pointer <= 7'd0;
      half_request <= 2'b00;
    end
    else begin
      if (sample_valid)
        high_valid <= !write_word;
      sram_write_enable[0] <= write_word && !sample_half;
      sram_write_enable[1] <= write_word && sample_half;
      if (write_word)
        write_pointer <= sample_last ? 7'd0 : write_pointer + 7'd1;
      if (sram_write_enable != 2'b00 && write_last)
        half_request[write_half] <= !half_request[write_half];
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
      sram_write_address <= write_pointer;
      write_last <= sample_last;
      write_eob <= sample_eob;
      write_half <= sample_half;
    end
  end

  // Hold each half's descriptor while the fabric owns it
  always_ff @(posedge control_clk) begin
    if (sram_write_enable != 2'b00 && write_last) begin
      half_last_word[write_half] <= sram_write_address;
      half_ends_block[write_half] <= write_eob;
    end
  end

endmodule
