// Ingress feeder

module ingress_feeder (
  input  logic             clk_core,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       half_request,
  output logic [1:0]       half_ack,
  input  logic [1:0][7:0]  half_last_word,
  input  logic [1:0][10:0] half_frame_length,
  input  logic [1:0][10:0] half_block_length,
  input  logic [1:0][10:0] half_fill_length,
  output logic [3:0]       sram_read_enable,
  output logic [6:0]       sram_read_address,
  input  logic [3:0][63:0] sram_read_data,
  input  logic             commit_request,
  output logic             commit_pending,
  output logic             out_valid,
  output logic [33:0]      out_data,
  input  logic             out_credit
);

  localparam logic [1:0] TAG_DATA = 2'b00;
  localparam logic [1:0] TAG_EOB  = 2'b01;
  localparam logic [1:0] TAG_FILL = 2'b10;
  localparam logic [1:0] TAG_CMT  = 2'b11;

  logic [1:0]  request_seen;
  logic        active;
  logic        control_clk;
  logic        data_clk;

  // Read side
  logic        reading;
  logic        read_half;
  logic [7:0]  read_pointer;
  logic [7:0]  last_word;

  // Read in flight
  logic        first_issued;
  logic        issue_last;
  logic        issue_half;

  // Word at the SRAM output
  logic        word_valid;
  logic        word_last;
  logic        word_half;
  logic        low_next;
  logic [1:0]  read_select;

  // Sample side
  logic        load_sample;
  logic        load_marker;
  logic        credit_return;
  logic [3:0]  credits;
  logic [10:0] sample_index;
  logic [10:0] block_position;
  logic        at_boundary;
  logic [10:0] frame_length;
  logic [10:0] block_length;
  logic [10:0] fill_length;

  logic        start;
  logic        half_done;
  logic [63:0] word;
  logic [31:0] sample;
  logic [1:0]  tag;
  logic        frame_end;
  logic        block_end;

  logic        reading_base;
  logic [7:0]  read_pointer_base;
  logic [7:0]  last_word_base;
  logic        read_last;
  logic        word_valid_next;
  logic        low_next_next;
  logic [3:0]  credits_next;
  logic        at_boundary_next;
  logic        commit_pending_next;
  logic        read_next;
  logic        load_sample_next;
  logic        load_marker_next;

  // Synchronize the fabric's request toggles one stage deeper than the reset flags, so that a fabric
  // reset is always seen before the toggles that it returns to idle
  for (genvar h = 0; h < 2; h++) begin : g_request_sync
    sync_bit #(
      .STAGES (3)
    ) u_request_sync (
      .clk      (clk_core),
      .data_in  (half_request[h]),
      .data_out (request_seen[h])
    );
  end

  // Select the word and sample in the SRAM output
  assign word = sram_read_data[read_select];
  assign sample = low_next ? word[31:0] : word[63:32];

  // Tag by position in the frame
  always_comb begin
    frame_end = sample_index == frame_length - 11'd1;
    block_end = block_position == block_length - 11'd1;
    if (sample_index < fill_length)
      tag = TAG_FILL;
    else if (block_end || frame_end)
      tag = TAG_EOB;
    else
      tag = TAG_DATA;
  end

  // Compute the state of the next cycle
  always_comb begin
    // A one-word half can still sit at the SRAM output when the read side returns to it, and its
    // acknowledge toggles only after its last sample, so the start waits for that word to leave.
    start = !reading && request_seen[read_half] != half_ack[read_half] && !(word_valid && word_half == read_half);
    half_done = load_sample && low_next && word_last;

    reading_base = reading || start;
    read_pointer_base = start ? 8'd0 : read_pointer;
    last_word_base = start ? half_last_word[read_half] : last_word;
    read_last = read_pointer_base == last_word_base;

    if (sram_read_enable != 4'b0000)
      word_valid_next = 1'b1;
    else if (load_sample && low_next)
      word_valid_next = 1'b0;
    else
      word_valid_next = word_valid;
    low_next_next = load_sample ? !low_next : low_next;

    credits_next = credits - 4'(load_sample || load_marker) + 4'(credit_return);
    at_boundary_next = load_sample ? tag == TAG_EOB : at_boundary;
    commit_pending_next = (commit_pending && !load_marker) || commit_request;

    load_marker_next = commit_pending_next && at_boundary_next && credits_next != 4'd0;
    load_sample_next = word_valid_next && credits_next != 4'd0 && !load_marker_next;
    read_next = reading_base && (!word_valid_next || (load_sample_next && low_next_next));
  end

  // Hold the marker request outside the gated group
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      commit_pending <= 1'b0;
    else
      commit_pending <= commit_pending_next;
  end

  // Keep the control group clocked while anything can change
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      active <= 1'b1;
    else
      active <= reading_base || word_valid_next || load_sample_next || load_marker_next || load_sample
             || load_marker || out_valid || commit_pending_next || credits_next != 4'd8
             || request_seen != half_ack;
  end

  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      half_ack <= 2'b00;
      reading <= 1'b0;
      read_half <= 1'b0;
      read_pointer <= 8'd0;
      sram_read_enable <= 4'b0000;
      first_issued <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_half <= 1'b0;
      low_next <= 1'b0;
      read_select <= 2'd0;
      load_sample <= 1'b0;
      load_marker <= 1'b0;
      credit_return <= 1'b0;
      credits <= 4'd8;
      sample_index <= 11'd0;
      block_position <= 11'd0;
      at_boundary <= 1'b1;
      out_valid <= 1'b0;
    end
    else begin
      if (half_done)
        half_ack[word_half] <= !half_ack[word_half];
      word_valid <= word_valid_next;
      low_next <= low_next_next;
      credits <= credits_next;

      // Register tile 0's credit before the counter to keep its pin off the send decision. The
      // extra cycle makes the credit loop six cycles, which the 8 credits still cover.
      credit_return <= out_credit;
      at_boundary <= at_boundary_next;
      load_sample <= load_sample_next;
      load_marker <= load_marker_next;
      out_valid <= load_sample || load_marker;

      // Issue the next word read, and after a half's last word go on to the other half
      for (int s = 0; s < 4; s++)
        sram_read_enable[s] <= read_next && {read_half, read_pointer_base[7]} == 2'(s);
      first_issued <= read_next && read_pointer_base == 8'd0;
      if (read_next) begin
        read_pointer <= read_pointer_base + 8'd1;
        reading <= !read_last;
        if (read_last)
          read_half <= !read_half;
      end
      else begin
        read_pointer <= read_pointer_base;
        reading <= reading_base;
      end

      // Follow the SRAM that drives the output
      if (sram_read_enable != 4'b0000) begin
        read_select <= {sram_read_enable[3] || sram_read_enable[2], sram_read_enable[3] || sram_read_enable[1]};
        word_last <= issue_last;
        word_half <= issue_half;
      end

      // Advance the frame position
      if (load_sample) begin
        sample_index <= frame_end ? 11'd0 : sample_index + 11'd1;
        if (tag == TAG_EOB)
          block_position <= 11'd0;
        else if (tag == TAG_DATA)
          block_position <= block_position + 11'd1;
      end
    end
  end

  // Capture the half's last word at its start
  always_ff @(posedge control_clk) begin
    if (start)
      last_word <= half_last_word[read_half];
  end

  // Mark the read in flight
  always_ff @(posedge control_clk) begin
    if (read_next) begin
      sram_read_address <= read_pointer_base[6:0];
      issue_last <= read_last;
      issue_half <= read_half;
    end
  end

  // Take the frame settings of a half as its first word is read
  always_ff @(posedge control_clk) begin
    if (first_issued) begin
      frame_length <= half_frame_length[issue_half];
      block_length <= half_block_length[issue_half];
      fill_length <= half_fill_length[issue_half];
    end
  end

  // Load the link output
  clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load_marker)
      out_data <= {TAG_CMT, 32'd0};
    else if (load_sample)
      out_data <= {tag, sample};
  end

endmodule
