// Egress abort testbench

`timescale 1ps / 100fs

module egress_abort_tb;

  localparam int  CUTS = 40;
  localparam int  PAUSED_CUTS = 8;
  localparam int  FRAME_LENGTH = 1024;
  localparam int  BLOCK_LENGTH = 3;
  localparam int  FRAME_WORDS = (FRAME_LENGTH / BLOCK_LENGTH) * 2 + (FRAME_LENGTH % BLOCK_LENGTH + 1) / 2;
  localparam int  FIRST_CUT_WORD = 40;
  localparam int  LAST_CUT_WORD = 660;
  localparam time CORE_PERIOD = 833;
  localparam time FABRIC_PERIOD = 1667;
  localparam time STOP_BOUND = 4 * CORE_PERIOD + 4 * FABRIC_PERIOD;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        ing_valid = 1'b0;
  logic [8:0]  ing_addr = '0;
  logic [63:0] ing_data = '0;
  logic        egr_valid;
  logic        egr_last;
  logic [63:0] egr_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  int passed = 0;
  int failed = 0;

  // Port state of the current frame
  bit          port_armed = 1'b0;
  logic [64:0] expected [$];
  int          frame_number = 0;
  int          frame_words = 0;
  bit          last_word_ends_block = 1'b0;
  time         last_word_time = 0;
  bit          cut_started = 1'b0;
  time         pin_fall = 0;
  int          late_words = 0;

  // Cut counts by the last word
  int cuts_inside_block = 0;
  int cuts_at_boundary = 0;
  int paused_inside_block = 0;
  int paused_at_boundary = 0;

  // Clocks of the 1.2 GHz grade
  always #416.5 clk_core = !clk_core;
  always #833.5 clk_fab = !clk_fab;

  firebrat dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .ing_valid  (ing_valid),
    .ing_addr   (ing_addr),
    .ing_data   (ing_data),
    .egr_valid  (egr_valid),
    .egr_last   (egr_last),
    .egr_data   (egr_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t] PASS %s", $time, name);
    end
    else begin
      failed++;
      $display("[%0t] FAIL %s", $time, name);
    end
  endtask

  // Watch the egress port
  // The reference for EGR_ABORT is the last word that the port sends for a frame. A core reset abandons
  // every word still held, so that word is the last one before the port stops for the reset, whether it
  // left before the pin fell or in the cycles after, and no later word may follow the stop bound.
  // The port is watched only from the end of power-up, because the output flops take the fabric reset
  // through the pin's synchronizer and can start at any value.
  always @(posedge clk_fab) begin
    if (port_armed && egr_valid) begin
      frame_words++;
      last_word_ends_block = egr_last;
      last_word_time = $time;
      if (cut_started && $time > pin_fall + STOP_BOUND)
        late_words++;
      if (expected.size() == 0) begin
        failed++;
        $display("[%0t] FAIL egress word %0d %h last %b beyond the frame", $time, frame_words, egr_data, egr_last);
      end
      else begin
        logic [64:0] word;
        word = expected.pop_front();
        if (word != {egr_last, egr_data}) begin
          failed++;
          $display("[%0t] FAIL egress word %0d %h last %b, expected %h last %b", $time, frame_words, egr_data,
                   egr_last, word[63:0], word[64]);
        end
      end
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int cycles;
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (!reg_ack && cycles < 2000);
    read_data = reg_rdata;
    error = reg_err || !reg_ack;
    @(negedge clk_fab);
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] read_data;
    bit          error;
    register_access(1'b1, address, data, read_data, error);
    check(!error, name);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    register_access(1'b0, address, 32'd0, read_data, error);
    if (error) begin
      failed++;
      $display("[%0t] FAIL read of %h answered with an error", $time, address);
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] read_data;
    read_register(address, read_data);
    check(read_data == value, $sformatf("%s (read %h, expected %h)", name, read_data, value));
  endtask

  // Poll a tile register until the core answers, counting refusals
  task automatic wait_core_answers(output int refused);
    logic [31:0] data;
    bit          error;
    refused = 0;
    do begin
      register_access(1'b0, 12'h400 + 12'h80 * 7 + 12'h10, 32'd0, data, error);
      refused += error;
    end while (error && refused < 500);
  endtask

  function automatic logic [31:0] sample_value(int frame, int index);
    return {8'(8'h50 + frame), 6'(index >> 5), 2'd2, 16'(index * 29 + frame)};
  endfunction

  // Predict the packed words of one frame, {last, data}
  task automatic predict_frame(int frame);
    bit          high_valid;
    logic [31:0] high;
    int          block_position;
    bit          block_end;
    expected.delete();
    high_valid = 1'b0;
    block_position = 0;
    for (int k = 0; k < FRAME_LENGTH; k++) begin
      block_end = block_position == BLOCK_LENGTH - 1 || k == FRAME_LENGTH - 1;
      block_position = block_end ? 0 : block_position + 1;
      if (block_end) begin
        expected.push_back({1'b1, high_valid ? high : sample_value(frame, k), high_valid ? sample_value(frame, k) : 32'd0});
        high_valid = 1'b0;
      end
      else if (high_valid) begin
        expected.push_back({1'b0, high, sample_value(frame, k)});
        high_valid = 1'b0;
      end
      else begin
        high = sample_value(frame, k);
        high_valid = 1'b1;
      end
    end
  endtask

  // Write one frame over both ingress halves, stopping at a cut
  task automatic write_frame();
    for (int w = 0; w < FRAME_LENGTH / 2; w++) begin
      @(negedge clk_fab);
      if (cut_started)
        break;
      ing_valid = 1'b1;
      ing_addr = 9'(w);
      ing_data = {sample_value(frame_number, 2 * w), sample_value(frame_number, 2 * w + 1)};
    end
    @(negedge clk_fab);
    ing_valid = 1'b0;
  endtask

  // Predict the next frame and reset the port state
  task automatic start_frame();
    frame_number++;
    predict_frame(frame_number);
    frame_words = 0;
    last_word_ends_block = 1'b0;
    late_words = 0;
    cut_started = 1'b0;
  endtask

  // Send one frame without a cut and check that EGR_ABORT stays clear
  task automatic complete_frame();
    logic [31:0] data;
    int          cycles;
    start_frame();
    write_frame();
    cycles = 0;
    while (expected.size() != 0 && cycles < 20000) begin
      @(posedge clk_fab);
      cycles++;
    end
    repeat (20) @(posedge clk_fab);
    check(frame_words == FRAME_WORDS && last_word_ends_block,
          $sformatf("complete frame left as %0d words, expected %0d, the last with egr_last", frame_words, FRAME_WORDS));
    read_register(12'h008, data);
    check(data[4] == 1'b0 && data[3] == 1'b1,
          $sformatf("complete frame sets EGR_BLOCK and leaves EGR_ABORT clear (IRQ_STATUS %h)", data));
    write_register(12'h008, 32'h3F, "IRQ_STATUS cleared");
  endtask

  // Cut a streaming frame by a core reset and compare EGR_ABORT with the port's last word
  task automatic cut_frame(int index, bit paused, int target, int delay, int phase, int hold);
    logic [31:0] data;
    int          cycles;
    int          refused;
    int          paused_words;
    int          pin_words;
    bit          expect_abort;
    string       last_kind;
    string       abort_state;
    string       port_state;
    start_frame();
    fork
      write_frame();
      begin
        cycles = 0;
        while (frame_words < target && cycles < 20000) begin
          @(posedge clk_fab);
          cycles++;
        end
        check(frame_words >= target, $sformatf("cut %0d: stream reached word %0d (%0d words)", index, target, frame_words));

        // Stop the port first for a cut on the paused port
        if (paused) begin
          write_register(12'h001, 32'h1, $sformatf("cut %0d: EGR_PAUSE set", index));
          repeat (8) @(posedge clk_fab);
          paused_words = frame_words;
        end

        repeat (delay) @(posedge clk_fab);
        #(phase);
        pin_words = frame_words;
        pin_fall = $time;
        cut_started = 1'b1;
        rst_core_n = 1'b0;
        #(hold * CORE_PERIOD);
        rst_core_n = 1'b1;
      end
    join

    if (paused)
      check(pin_words == paused_words && frame_words == paused_words,
            $sformatf("cut %0d: port quiet from the pause through the reset (%0d words at the pause, %0d at the pin, %0d in all)",
                      index, paused_words, pin_words, frame_words));

    // Read EGR_ABORT as soon as the core answers
    wait_core_answers(refused);
    check(refused > 0 && refused < 500, $sformatf("cut %0d: core access refused %0d times, then answered", index, refused));
    read_register(12'h008, data);
    expect_abort = frame_words > 0 && !last_word_ends_block;
    last_kind = "with";
    if (!last_word_ends_block)
      last_kind = "without";
    abort_state = "clear";
    if (data[4])
      abort_state = "set";
    check(data[4] == expect_abort, $sformatf("cut %0d after %0d words, last word %s egr_last: EGR_ABORT %s", index,
                                             frame_words, last_kind, abort_state));
    if (paused && expect_abort)
      paused_inside_block++;
    else if (paused)
      paused_at_boundary++;
    else if (expect_abort)
      cuts_inside_block++;
    else
      cuts_at_boundary++;

    // Clear EGR_ABORT by a write of 1
    write_register(12'h008, 32'h10, "IRQ_STATUS write of 1 to EGR_ABORT");
    read_register(12'h008, data);
    check(data[4] == 1'b0, $sformatf("cut %0d: EGR_ABORT cleared (IRQ_STATUS %h)", index, data));

    if (paused)
      write_register(12'h001, 32'h0, $sformatf("cut %0d: EGR_PAUSE clear", index));

    // Check the cut and the stop bound before the next frame
    expect_register(12'h006, 32'd0, $sformatf("cut %0d: ING_STATUS, both halves with the fabric", index));
    check(expected.size() != 0 && late_words == 0,
          $sformatf("cut %0d: frame cut with %0d words left, last word %0d ps after the pin, %0d words past the stop bound",
                    index, expected.size(), last_word_time - pin_fall, late_words));
    port_state = "";
    if (paused)
      port_state = " and the port paused";
    $display("[%0t] cut %0d: word %0d reached%s, pin fell %0d cycles and %0d ps later, low for %0d core cycles, %0d cuts inside a block and %0d at a boundary so far",
             $time, index, target, port_state, delay, phase, hold,
             cuts_inside_block + paused_inside_block, cuts_at_boundary + paused_at_boundary);
  endtask

  // Stimulus
  initial begin
    logic [31:0] data;
    int          refused;
    int          target;

    // Power up with both pins low for 20 fabric cycles
    $display("egress abort test: power-up");
    repeat (20) @(negedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_core_answers(refused);
    check(refused < 500, "core answers after power-up");
    port_armed = 1'b1;

    // Configure blocks of three samples
    $display("egress abort test: configuration");
    expect_register(12'h001, 32'd0, "CTRL reset value, EGR_PAUSE clear");
    expect_register(12'h002, FRAME_LENGTH, "FRAME_LEN reset value");
    expect_register(12'h004, 32'd0, "FILL_LEN reset value");
    write_register(12'h003, BLOCK_LENGTH, "BLOCK_LEN write");
    expect_register(12'h003, BLOCK_LENGTH, "BLOCK_LEN read back");
    write_register(12'h008, 32'h3F, "IRQ_STATUS cleared");
    read_register(12'h008, data);
    check(data[4] == 1'b0, $sformatf("EGR_ABORT clear after power-up (IRQ_STATUS %h)", data));

    $display("egress abort test: complete frame");
    complete_frame();

    // Spread the cut points over the stream, with a random delay, phase and pulse length
    $display("egress abort test: %0d core resets in mid-stream", CUTS);
    for (int i = 0; i < CUTS; i++) begin
      target = FIRST_CUT_WORD + i * (LAST_CUT_WORD - FIRST_CUT_WORD) / (CUTS - 1);
      cut_frame(i, 1'b0, target, $urandom_range(3, 0), $urandom_range(FABRIC_PERIOD - 1, 0), $urandom_range(20, 10));
    end

    // Repeat a few cuts with the port paused, where no word is on the port when the fabric sees the reset
    $display("egress abort test: %0d core resets on the paused port", PAUSED_CUTS);
    for (int i = 0; i < PAUSED_CUTS; i++) begin
      target = FIRST_CUT_WORD + i * (LAST_CUT_WORD - FIRST_CUT_WORD) / (PAUSED_CUTS - 1);
      cut_frame(CUTS + i, 1'b1, target, $urandom_range(3, 0), $urandom_range(FABRIC_PERIOD - 1, 0), $urandom_range(20, 10));
    end

    $display("egress abort test: %0d cuts, %0d with the last word inside a block, %0d at a block boundary",
             CUTS, cuts_inside_block, cuts_at_boundary);
    check(cuts_inside_block > 0, $sformatf("cuts inside a block exercised (%0d)", cuts_inside_block));
    check(cuts_at_boundary > 0, $sformatf("cuts at a block boundary exercised (%0d)", cuts_at_boundary));
    $display("egress abort test: %0d cuts on the paused port, %0d with the last word inside a block, %0d at a block boundary",
             PAUSED_CUTS, paused_inside_block, paused_at_boundary);
    check(paused_inside_block > 0, $sformatf("paused cuts inside a block exercised (%0d)", paused_inside_block));
    check(paused_at_boundary > 0, $sformatf("paused cuts at a block boundary exercised (%0d)", paused_at_boundary));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "egress abort test failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #300us;
    $display("[%0t] FAIL timeout", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "egress abort test timed out");
  end

endmodule
