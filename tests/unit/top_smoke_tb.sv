// Top smoke testbench

`timescale 1ps / 100fs

module top_smoke_tb;

  localparam int LANES = tile_pkg::TILE_LANES;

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

  // Expected egress words, {last, data}
  logic [64:0] expected [$];
  bit          checking = 1'b0;
  int          received = 0;
  int          lasts = 0;
  bit          next_half = 1'b0;
  int          frame_number = 0;
  int          halves_started = 0;
  bit          register_busy = 1'b0;
  bit          last_ack = 1'b0;
  int          received_lasts = 0;
  bit          quiet_check = 1'b0;
  time         quiet_after = 0;
  int          late_words = 0;
  int          restart_delays [5] = '{1, 2, 4, 8, 16};
  bit          answer_core_pin = 1'b0;
  bit          monitor_armed = 1'b0;
  int          core_early_raises = 0;
  int          fabric_early_raises = 0;
  int          core_restarts = 0;
  int          fabric_restarts = 0;
  bit          core_restart_open = 1'b0;
  bit          fabric_restart_open = 1'b0;
  bit          core_fresh_ack = 1'b0;
  bit          fabric_fresh_ack = 1'b0;
  int          core_stale_ends = 0;
  int          fabric_stale_ends = 0;

  // Clocks
  always #454.5 clk_core = !clk_core;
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

  // Compare every egress word with the expected stream
  always @(posedge clk_fab) begin
    if (egr_valid)
      received++;
    if (egr_valid && egr_last)
      received_lasts++;
    if (egr_valid && quiet_check && $time > quiet_after)
      late_words++;
    if (egr_valid && checking) begin
      if (egr_last)
        lasts++;
      if (expected.size() == 0) begin
        failed++;
        $display("[%0t] FAIL unexpected egress word %h last %b", $time, egr_data, egr_last);
      end
      else begin
        logic [64:0] word;
        word = expected.pop_front();
        if (word != {egr_last, egr_data}) begin
          failed++;
          $display("[%0t] FAIL egress word %h last %b, expected %h last %b", $time, egr_data, egr_last, word[63:0], word[64]);
        end
      end
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int cycles;
    while (register_busy)
      @(negedge clk_fab);
    register_busy = 1'b1;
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
    last_ack = reg_ack;
    error = reg_err || !reg_ack;
    @(negedge clk_fab);
    reg_req = 1'b0;
    register_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] read_data;
    bit error;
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

  function automatic logic [31:0] sample_value(int frame, int index);
    return {8'(8'hA0 + frame), 5'(index >> 6), 3'd5, 16'(index * 37 + frame)};
  endfunction

  // Predict the packed egress words of one frame
  task automatic predict_frame(int frame, int frame_length, int block_length, int fill_length);
    bit          high_valid;
    logic [31:0] high;
    int          block_position;
    bit          eob;
    high_valid = 1'b0;
    block_position = 0;
    for (int k = fill_length; k < frame_length; k++) begin
      eob = block_position == block_length - 1 || k == frame_length - 1;
      block_position = eob ? 0 : block_position + 1;
      if (eob) begin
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

  // Write one frame over the ingress port, waiting for each half
  task automatic send_frame(int frame_length, int block_length, int fill_length, bit predict);
    int          words;
    int          first;
    logic [31:0] status;
    int          polls;
    frame_number++;
    if (predict)
      predict_frame(frame_number, frame_length, block_length, fill_length);
    first = 0;
    while (first < frame_length / 2) begin
      words = frame_length / 2 - first;
      if (words > 256)
        words = 256;
      polls = 0;
      do begin
        read_register(12'h006, status);
        polls++;
      end while (status[next_half] && polls < 5000);
      halves_started++;
      for (int w = 0; w < words; w++) begin
        @(negedge clk_fab);
        ing_valid = 1'b1;
        ing_addr = {next_half, 8'(w)};
        ing_data = {sample_value(frame_number, 2 * (first + w)), sample_value(frame_number, 2 * (first + w) + 1)};
      end
      @(negedge clk_fab);
      ing_valid = 1'b0;
      next_half = !next_half;
      first += words;
    end
  endtask

  task automatic wait_drained(input string name);
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < 40000) begin
      @(posedge clk_fab);
      cycles++;
    end
    check(expected.size() == 0, $sformatf("%s (%0d words left)", name, expected.size()));
  endtask

  task automatic wait_reset_done();
    int cycles;
    cycles = 0;
    while (!(dut.core_link_reset_n && dut.fabric_link_reset_n) && cycles < 5000) begin
      @(posedge clk_fab);
      cycles++;
    end
    repeat (2) @(posedge clk_fab);
  endtask

  task automatic configure(int frame_length, int block_length, int fill_length);
    write_register(12'h004, 32'd0, "clear FILL_LEN");
    write_register(12'h002, frame_length, "write FRAME_LEN");
    write_register(12'h003, block_length, "write BLOCK_LEN");
    write_register(12'h004, fill_length, "write FILL_LEN");
  endtask

  // Read tile 7's sent items with the cycle count captured by that read
  task automatic read_sent(output logic [31:0] sent, output logic [31:0] cycles);
    read_register(12'h400 + 12'h80 * 7 + 12'h13, sent);
    read_register(12'h400 + 12'h80 * 7 + 12'h14, cycles);
  endtask

  // Stream four frames back to back and measure tile 7's rate in the middle
  task automatic measure_ring_rate();
    logic [31:0] first_sent;
    logic [31:0] first_cycles;
    logic [31:0] last_sent;
    logic [31:0] last_cycles;
    halves_started = 0;
    fork
      begin
        for (int f = 0; f < 4; f++)
          send_frame(1024, 1024, 0, 1'b1);
      end
      begin
        wait (halves_started == 3);
        read_sent(first_sent, first_cycles);
        wait (halves_started == 7);
        read_sent(last_sent, last_cycles);
      end
    join
    $display("tile 7 sent %0d items in %0d cycles", last_sent - first_sent, last_cycles - first_cycles);
    check(last_cycles - first_cycles > 32'd1500 && last_sent - first_sent == last_cycles - first_cycles,
          "ring sustains one sample per cycle across halves and frames");
    wait_drained("streamed frames drained in order");
  endtask

  // Pulse the core reset, pulse it again once the core drops its in-reset flag, and check that the
  // fabric never sees the core in reset after the core has left it
  task automatic reassert_core_reset(int delay);
    logic [31:0] data;
    bit          error;
    bit          seen_late;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (dut.core_in_reset);
    wait (!dut.core_in_reset);
    repeat (delay) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (dut.core_link_reset_n);
    seen_late = 1'b0;
    repeat (40) begin
      @(posedge clk_fab);
      seen_late |= dut.fabric_sees_core_reset;
    end
    check(!seen_late, $sformatf("core reset again after %0d cycles ends once", delay));
    register_access(1'b0, 12'h400 + 12'h80 * 5 + 12'd1, 32'd0, data, error);
    check(!error && data == 32'd0, $sformatf("tile access after core reset again after %0d cycles", delay));
  endtask

  // Pulse the fabric reset, pulse it again once the fabric drops its in-reset flag, and check that an
  // access raised right after the second pulse is answered normally once the sequence ends
  task automatic reassert_fabric_reset(int delay);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (2) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    wait (dut.fabric_in_reset);
    wait (!dut.fabric_in_reset);
    repeat (delay) @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (2) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    first_access(12'h002, 32'd1024, $sformatf("first access after fabric reset again after %0d cycles reads FRAME_LEN reset value", delay));
    wait_core_answers($sformatf("tile access after fabric reset again after %0d cycles reads reset value", delay));
  endtask

  // Raise a read before the fabric leaves reset and check its first answer
  task automatic first_access(input logic [11:0] address, input logic [31:0] value, input string name);
    int cycles;
    bit early;
    while (register_busy)
      @(negedge clk_fab);
    register_busy = 1'b1;
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = 32'd0;
    cycles = 0;
    early = 1'b0;
    do begin
      @(posedge clk_fab);
      cycles++;
      early |= reg_ack && !rst_fab_n;
    end while (!reg_ack && cycles < 3000);
    answer_core_pin = rst_core_n;
    check(reg_ack && !reg_err && reg_rdata == value && !early,
          $sformatf("%s (%h, ack %b, error %b, %0d cycles after the request)", name, reg_rdata, reg_ack, reg_err, cycles));
    @(negedge clk_fab);
    reg_req = 1'b0;
    register_busy = 1'b0;
  endtask

  // Release both pins in the given order while a first read waits
  task automatic release_pins(input int order, input string name);
    fork
      begin
        repeat (2) @(negedge clk_fab);
        case (order)
          0: begin
            rst_core_n = 1'b1;
            rst_fab_n = 1'b1;
          end
          1: begin
            rst_core_n = 1'b1;
            repeat (100) @(negedge clk_fab);
            rst_fab_n = 1'b1;
          end
          default: begin
            rst_fab_n = 1'b1;
            repeat (100) @(negedge clk_fab);
            rst_core_n = 1'b1;
          end
        endcase
      end
      first_access(12'h000, 32'h4642_5300 + LANES, name);
    join

    // The core acknowledges the fabric while its own pin is still low
    if (order == 2)
      check(answer_core_pin == 1'b0, $sformatf("%s answered while the core pin was still low", name));
  endtask

  function automatic string order_name(int order);
    case (order)
      0: return "both pins together";
      1: return "core pin first, fabric pin 100 cycles later";
      default: return "fabric pin first, core pin 100 cycles later";
    endcase
  endfunction

  // Mark tile 5 so that its reset value shows a core reset
  task automatic mark_tile(input string name);
    write_register(12'h400 + 12'h80 * 5 + 12'd1, 32'h0000_0ABC, name);
  endtask

  // Poll a tile register until the core answers, and check that it reads its reset value
  task automatic wait_core_answers(input string name);
    logic [31:0] data;
    bit          error;
    int          polls;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_fab);
    polls = 0;
    do begin
      register_access(1'b0, 12'h400 + 12'h80 * 5 + 12'd1, 32'd0, data, error);
      polls++;
    end while (error && polls < 500);
    check(!error && data == 32'd0, $sformatf("%s (%h after %0d polls)", name, data, polls));
  endtask

  // Pulse the core pin for the given number of core cycles
  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Send a checked frame from half 0, counting block ends on the port
  task automatic checked_frame(int frame_length, int block_length, int fill_length, input string name);
    int blocks;
    blocks = (frame_length - fill_length + block_length - 1) / block_length;
    expected.delete();
    next_half = 1'b0;
    checking = 1'b1;
    lasts = 0;
    send_frame(frame_length, block_length, fill_length, 1'b1);
    wait_drained(name);
    check(lasts == blocks, $sformatf("egr_last once per block (%0d of %0d)", lasts, blocks));
  endtask

  // Send a checked frame and check that each block end sets IRQ_STATUS.EGR_BLOCK once
  task automatic frame_with_block_interrupts(int frame_length, int block_length, input string name);
    logic [31:0] data;
    bit          error;
    int          blocks;
    int          base;
    int          cycles;
    int          set_count;
    int          clear_count;
    int          overlaps;
    blocks = (frame_length + block_length - 1) / block_length;
    register_access(1'b1, 12'h008, 32'h1F, data, error);
    read_register(12'h008, data);
    check(data[4:3] == 2'b00, $sformatf("IRQ_STATUS bits 4 and 3 clear before the frame (%h)", data));
    expected.delete();
    next_half = 1'b0;
    checking = 1'b1;
    lasts = 0;
    base = received_lasts;
    set_count = 0;
    clear_count = 0;
    overlaps = 0;
    fork
      send_frame(frame_length, block_length, 0, 1'b1);
      for (int b = 1; b <= blocks; b++) begin
        cycles = 0;
        while (received_lasts < base + b && cycles < 20000) begin
          @(posedge clk_fab);
          cycles++;
        end
        repeat (4) @(posedge clk_fab);
        read_register(12'h008, data);
        set_count += data[3];
        register_access(1'b1, 12'h008, 32'h8, data, error);
        read_register(12'h008, data);
        clear_count += !data[3];
        overlaps += received_lasts != base + b;
      end
    join
    wait_drained(name);
    check(lasts == blocks, $sformatf("egr_last once per block (%0d of %0d)", lasts, blocks));
    check(set_count == blocks && clear_count == blocks && overlaps == 0,
          $sformatf("IRQ_STATUS.EGR_BLOCK set by each of %0d block ends (%0d set, %0d cleared, %0d overlapping)",
                    blocks, set_count, clear_count, overlaps));
  endtask

  // Cut an open block by a core reset while the port is paused
  task automatic abort_paused_block();
    logic [31:0] data;
    int          words;
    int          block_ends;
    configure(1024, 1024, 0);
    write_register(12'h008, 32'h1F, "IRQ_STATUS cleared");
    write_register(12'h009, 32'h10, "IRQ_ENABLE.EGR_ABORT");
    mark_tile("tile 5 write before the reset");
    write_register(12'h001, 32'h1, "EGR_PAUSE set");
    checking = 1'b0;
    received = 0;
    block_ends = received_lasts;
    send_frame(1024, 1024, 0, 1'b0);
    repeat (300) @(posedge clk_fab);
    check(received == 0, $sformatf("no words while paused (%0d)", received));

    // Let about 20 words of the single block out, then pause again
    write_register(12'h001, 32'h0, "EGR_PAUSE clear");
    wait (received >= 20);
    write_register(12'h001, 32'h1, "EGR_PAUSE set in mid-block");
    repeat (10) @(posedge clk_fab);
    words = received;
    repeat (100) @(posedge clk_fab);
    check(received == words && words > 0 && received_lasts == block_ends,
          $sformatf("block open on the paused port (%0d words, none with egr_last)", words));
    read_register(12'h008, data);
    check(data[4:3] == 2'b00, $sformatf("IRQ_STATUS bits 4 and 3 clear while the block is open (%h)", data));
    check(reg_irq == 1'b0, "reg_irq low while the block is open");

    // Reset the core with the block open
    pulse_core_reset(4);
    wait_core_answers("tile access after the core reset reads reset value");
    read_register(12'h008, data);
    check(data[4] == 1'b1, $sformatf("IRQ_STATUS.EGR_ABORT set by the cut block (%h)", data));
    check(data[3] == 1'b0, $sformatf("no IRQ_STATUS.EGR_BLOCK from the abandoned half (%h)", data));
    check(reg_irq == 1'b1, "reg_irq raised by EGR_ABORT");

    // Clear the bit, first with a zero, then with a one
    write_register(12'h008, 32'h0, "IRQ_STATUS write of 0");
    read_register(12'h008, data);
    check(data[4] == 1'b1, $sformatf("IRQ_STATUS.EGR_ABORT kept by a write of 0 (%h)", data));
    write_register(12'h008, 32'h10, "IRQ_STATUS write of 1 to bit 4");
    read_register(12'h008, data);
    check(data[4] == 1'b0, $sformatf("IRQ_STATUS.EGR_ABORT cleared by a write of 1 (%h)", data));
    repeat (4) @(posedge clk_fab);
    check(reg_irq == 1'b0, "reg_irq dropped after the clear");

    // Resume the port and check that the abandoned half stays abandoned
    expect_register(12'h001, 32'h1, "CTRL kept over the core reset");
    write_register(12'h001, 32'h0, "EGR_PAUSE clear after the reset");
    repeat (400) @(posedge clk_fab);
    check(received == words, $sformatf("no words from the abandoned half (%0d after reset)", received - words));
    configure(512, 64, 0);
    frame_with_block_interrupts(512, 64, "frame after the cut block drained in order");
    write_register(12'h009, 32'h0, "IRQ_ENABLE cleared");
  endtask

  // Cut an open block by a core reset while words stream, with the interrupt masked
  task automatic abort_streaming_block();
    logic [31:0] data;
    int          block_ends;
    int          words;
    time         pin_fall;
    configure(1024, 1024, 0);
    write_register(12'h008, 32'h1F, "IRQ_STATUS cleared");
    mark_tile("tile 5 write before the reset");
    checking = 1'b0;
    received = 0;
    block_ends = received_lasts;
    late_words = 0;
    send_frame(1024, 1024, 0, 1'b0);
    wait (received > 100);

    // Reset the core while the block streams
    @(negedge clk_core);
    pin_fall = $time;
    quiet_after = pin_fall + 4 * 909 + 4 * 1667;
    quiet_check = 1'b1;
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    words = received;
    check(received_lasts == block_ends && words < 512, $sformatf("block open when the pin fell (%0d words)", words));
    wait_core_answers("tile access after the core reset reads reset value");
    repeat (300) @(posedge clk_fab);
    quiet_check = 1'b0;
    check(late_words == 0, $sformatf("port stopped within four core and four fabric cycles of the pin (%0d late words)", late_words));
    read_register(12'h008, data);
    check(data[4] == 1'b1, $sformatf("IRQ_STATUS.EGR_ABORT set by the cut block (%h)", data));
    check(data[3] == 1'b0, $sformatf("no IRQ_STATUS.EGR_BLOCK from the abandoned half (%h)", data));
    check(reg_irq == 1'b0, "reg_irq stays low with IRQ_ENABLE.EGR_ABORT clear");
    write_register(12'h008, 32'h10, "IRQ_STATUS write of 1 to bit 4");
    read_register(12'h008, data);
    check(data[4] == 1'b0, $sformatf("IRQ_STATUS.EGR_ABORT cleared by a write of 1 (%h)", data));
    configure(512, 64, 0);
    checked_frame(512, 64, 0, "frame after the streaming cut block drained in order");
  endtask

  // Reset the core between blocks while words stream, with a block end in every word
  task automatic reset_between_blocks();
    logic [31:0] data;
    int          words;
    int          block_ends;
    configure(1024, 2, 0);
    write_register(12'h008, 32'h1F, "IRQ_STATUS cleared");
    write_register(12'h009, 32'h10, "IRQ_ENABLE.EGR_ABORT");
    mark_tile("tile 5 write before the reset");
    checking = 1'b0;
    received = 0;
    block_ends = received_lasts;
    send_frame(1024, 2, 0, 1'b0);
    wait (received > 100);
    pulse_core_reset(4);
    wait_core_answers("tile access after the core reset reads reset value");
    repeat (100) @(posedge clk_fab);
    words = received;
    check(received_lasts - block_ends == words && words < 512,
          $sformatf("every word before the reset ended a block (%0d words, %0d block ends)", words, received_lasts - block_ends));
    read_register(12'h008, data);
    check(data[4] == 1'b0, $sformatf("IRQ_STATUS.EGR_ABORT stays clear with no block open (%h)", data));
    check(reg_irq == 1'b0, "reg_irq stays low with no block open");
    configure(512, 64, 0);
    checked_frame(512, 64, 0, "frame after the reset between blocks drained in order");
  endtask

  // Reset the core with the port idle after a complete frame
  task automatic reset_idle_port();
    logic [31:0] data;
    write_register(12'h008, 32'h1F, "IRQ_STATUS cleared");
    write_register(12'h009, 32'h10, "IRQ_ENABLE.EGR_ABORT");
    mark_tile("tile 5 write before the reset");
    pulse_core_reset(4);
    wait_core_answers("tile access after the core reset reads reset value");
    read_register(12'h008, data);
    check(data[4] == 1'b0, $sformatf("IRQ_STATUS.EGR_ABORT stays clear with the port idle (%h)", data));
    check(reg_irq == 1'b0, "reg_irq stays low with the port idle");
    write_register(12'h009, 32'h0, "IRQ_ENABLE cleared");
  endtask

  // Hold the core pin low for 2000 fabric cycles and pulse the fabric pin during it
  task automatic fabric_pulse_under_held_core();
    logic [31:0] data;
    bit          error;
    time         hold_start;
    write_register(12'h002, 32'd512, "FRAME_LEN set before the resets");
    mark_tile("tile 5 write before the resets");
    expected.delete();
    checking = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    hold_start = $time;
    repeat (100) @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (4) @(negedge clk_fab);
    fork
      begin
        repeat (2) @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
      first_access(12'h002, 32'd1024, "first access after the fabric pulse reads FRAME_LEN reset value");
    join

    // Access the top registers and the tiles with the core pin still low
    expect_register(12'h000, 32'h4642_5300 + LANES, "ID with the core pin held low");
    write_register(12'h002, 32'd256, "FRAME_LEN write with the core pin held low");
    expect_register(12'h002, 32'd256, "FRAME_LEN read back with the core pin held low");
    register_access(1'b0, 12'h400 + 12'h80 * 5 + 12'd1, 32'd0, data, error);
    check(error && last_ack, "tile read with the core pin held low answers reg_err");
    register_access(1'b1, 12'h800 + 12'd1, 32'h1, data, error);
    check(error && last_ack, "broadcast write with the core pin held low answers reg_err");
    register_access(1'b0, 12'h005, 32'd0, data, error);
    check(!error && data == 32'd0, "COMMIT read with the core pin held low returns 0");
    @(negedge clk_fab);
    ing_valid = 1'b1;
    ing_addr = 9'd0;
    @(negedge clk_fab);
    ing_valid = 1'b0;
    repeat (4) @(posedge clk_fab);
    expect_register(12'h007, 32'd1, "ingress write with the core pin held low dropped and counted");
    write_register(12'h007, 32'h0, "DROPS cleared");
    check(rst_core_n == 1'b0 && $time < hold_start + 2000 * 1667,
          $sformatf("fabric answered within the core pin's hold (%0d fabric cycles in)", ($time - hold_start) / 1667));

    // Release the core pin after 2000 fabric cycles
    while ($time < hold_start + 2000 * 1667)
      @(negedge clk_fab);
    rst_core_n = 1'b1;
    wait_core_answers("tile access after the held core pin reads reset value");
    configure(256, 32, 0);
    checked_frame(256, 32, 0, "frame after the held core pin drained in order");
  endtask

  // Hold the fabric pin low for 2000 fabric cycles and pulse the core pin during it
  task automatic core_pulse_under_held_fabric();
    write_register(12'h002, 32'd512, "FRAME_LEN set before the resets");
    mark_tile("tile 5 write before the resets");
    expected.delete();
    checking = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (500) @(negedge clk_fab);
    pulse_core_reset(4);
    repeat (1480) @(negedge clk_fab);
    fork
      begin
        repeat (20) @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
      first_access(12'h002, 32'd1024, "first access after the held fabric pin reads FRAME_LEN reset value");
    join
    wait_core_answers("tile access after the held fabric pin reads reset value");
    configure(256, 32, 0);
    checked_frame(256, 32, 0, "frame after the held fabric pin drained in order");
  endtask

  // Pulse the core pin again a few core cycles after its release
  task automatic restart_core_reset(int delay);
    mark_tile($sformatf("tile 5 write before the restart after %0d cycles", delay));
    pulse_core_reset(2);
    repeat (delay) @(negedge clk_core);
    pulse_core_reset(2);
    wait_core_answers($sformatf("tile access after the restart after %0d cycles reads reset value", delay));
    checked_frame(128, 32, 0, $sformatf("frame after the restart after %0d cycles drained in order", delay));
  endtask

  // Hold both pins low together for 16 fabric cycles and release them in the given order
  task automatic power_up(int order);
    mark_tile($sformatf("tile 5 write before power-up, %s", order_name(order)));
    @(negedge clk_fab);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (16) @(negedge clk_fab);
    release_pins(order, $sformatf("first access after %s reads ID", order_name(order)));
    wait_core_answers($sformatf("tile access after %s reads reset value", order_name(order)));
    configure(64, 16, 0);
    checked_frame(64, 16, 0, $sformatf("frame after %s drained in order", order_name(order)));
  endtask

  // Stimulus
  initial begin
    logic [31:0] data;
    bit          error;
    int          cycles;
    time         start_time;
    int          power_order;

    // Hold both pins low for 16 fabric cycles from time 0
    if (!$value$plusargs("power_up_order=%d", power_order))
      power_order = 0;
    $display("top smoke test: power-up, %s", order_name(power_order));
    repeat (16) @(negedge clk_fab);
    release_pins(power_order, "first access after power-up reads ID");
    wait_core_answers("first tile access after power-up reads reset value");
    monitor_armed = 1'b1;
    checking = 1'b1;

    $display("top smoke test: registers");
    expect_register(12'h000, 32'h4642_5300 + LANES, "ID");
    expect_register(12'h002, 32'd1024, "FRAME_LEN reset value");
    register_access(1'b1, 12'h002, 32'd3, data, error);
    check(error, "odd FRAME_LEN rejected");
    register_access(1'b0, 12'h0FF, 32'd0, data, error);
    check(error, "unmapped address answers reg_err");
    configure(64, 25, 4);
    expect_register(12'h003, 32'd25, "BLOCK_LEN read back");

    $display("top smoke test: short frame with fill words");
    lasts = 0;
    send_frame(64, 25, 4, 1'b1);
    wait_drained("short frame drained in order");
    check(lasts == 3, $sformatf("egr_last once per block (%0d)", lasts));

    $display("top smoke test: frame over both halves");
    configure(600, 100, 0);
    lasts = 0;
    start_time = $time;
    send_frame(600, 100, 0, 1'b1);
    wait_drained("two-half frame drained in order");
    check(lasts == 6, $sformatf("egr_last once per block (%0d)", lasts));
    expect_register(12'h006, {29'd0, next_half, 2'b00}, "ING_STATUS idle, next half");
    expect_register(12'h00A, 32'd0, "EGR_STATUS idle");

    $display("top smoke test: tile registers through the bridge");
    write_register(12'h400 + 12'h80 * 3 + 12'd5, 32'h1234_5678, "tile 3 write");
    expect_register(12'h400 + 12'h80 * 3 + 12'd5, 32'h1234_5678, "tile 3 read back");
    expect_register(12'h400 + 12'h80 * 4 + 12'd5, 32'd0, "tile 4 unchanged");
    write_register(12'h800 + 12'd6, 32'h4AFE_0006, "broadcast write");
    expect_register(12'h400 + 12'd6, 32'h4AFE_0006, "tile 0 got the broadcast");
    expect_register(12'h400 + 12'h80 * 7 + 12'd6, 32'h4AFE_0006, "tile 7 got the broadcast");
    register_access(1'b0, 12'h800 + 12'd6, 32'd0, data, error);
    check(error, "broadcast read answers reg_err");
    read_register(12'h400 + 12'h80 * 7 + 12'h11, data);
    check(data[0] == 1'b1, "tile 7 STATUS.PENDING set");

    $display("top smoke test: commit");
    write_register(12'h005, 32'd1, "COMMIT write");
    cycles = 0;
    do begin
      read_register(12'h005, data);
      cycles++;
    end while (data[0] && cycles < 50);
    check(data[0] == 1'b0, "commit marker sent");
    repeat (20) @(posedge clk_fab);
    read_register(12'h400 + 12'h80 * 7 + 12'h11, data);
    check(data[0] == 1'b0, "tile 7 STATUS.PENDING cleared by the marker");
    read_register(12'h400 + 12'h11, data);
    check(data[0] == 1'b0, "tile 0 STATUS.PENDING cleared by the marker");
    check(expected.size() == 0, "marker not seen at egress");

    $display("top smoke test: sustained rate over several frames");
    configure(1024, 1024, 0);
    measure_ring_rate();

    $display("top smoke test: drop into a core-owned half");
    configure(1024, 1024, 0);
    write_register(12'h009, 32'h1, "IRQ_ENABLE.DROP");
    write_register(12'h001, 32'h1, "EGR_PAUSE set");
    send_frame(1024, 1024, 0, 1'b1);
    cycles = 0;
    do begin
      read_register(12'h006, data);
      cycles++;
    end while (data[!next_half] == 1'b0 && cycles < 100);
    repeat (200) @(posedge clk_fab);
    read_register(12'h006, data);
    check(data[!next_half] == 1'b1, "feeder holds the second half while egress is paused");
    @(negedge clk_fab);
    ing_valid = 1'b1;
    ing_addr = {!next_half, 8'd3};
    ing_data = 64'hDEAD_BEEF_DEAD_BEEF;
    @(negedge clk_fab);
    ing_valid = 1'b0;
    repeat (4) @(posedge clk_fab);
    expect_register(12'h007, 32'd1, "DROPS counted");
    read_register(12'h008, data);
    check(data[0] == 1'b1, "IRQ_STATUS.DROP set");
    check(reg_irq == 1'b1, "reg_irq raised");
    write_register(12'h001, 32'h0, "EGR_PAUSE clear");
    wait_drained("paused frame drained unchanged");
    write_register(12'h008, 32'hF, "IRQ_STATUS cleared");
    write_register(12'h007, 32'h0, "DROPS cleared");
    expect_register(12'h007, 32'd0, "DROPS reads zero");
    repeat (4) @(posedge clk_fab);
    check(reg_irq == 1'b0, "reg_irq dropped");

    $display("top smoke test: core reset alone in mid-traffic");
    configure(512, 64, 0);
    write_register(12'h400 + 12'h80 * 3 + 12'd5, 32'h5555_AAAA, "tile 3 write before reset");
    received = 0;
    checking = 1'b0;
    send_frame(512, 64, 0, 1'b0);
    wait (received > 20);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait (dut.fabric_sees_core_reset);
    register_access(1'b0, 12'h400 + 12'd5, 32'd0, data, error);
    check(error, "tile access during core reset answers reg_err");
    expect_register(12'h002, 32'd512, "FRAME_LEN kept over core reset");
    @(negedge clk_fab);
    ing_valid = 1'b1;
    ing_addr = 9'd0;
    @(negedge clk_fab);
    ing_valid = 1'b0;
    repeat (4) @(posedge clk_fab);
    expect_register(12'h007, 32'd1, "ingress write during core reset dropped and counted");
    check(dut.fabric_sees_core_reset == 1'b1, "core still in reset while held");
    rst_core_n = 1'b1;
    wait (!dut.fabric_sees_core_reset);
    register_access(1'b0, 12'h400 + 12'h80 * 3 + 12'd5, 32'd0, data, error);
    check(!error && data == 32'd0, "first tile access after core reset succeeds and reads reset value");

    $display("top smoke test: two-cycle core reset");
    write_register(12'h400 + 12'h80 * 2 + 12'd1, 32'h0000_BEEF, "tile 2 write before short reset");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (dut.fabric_sees_core_reset);
    wait (!dut.fabric_sees_core_reset);
    register_access(1'b0, 12'h400 + 12'h80 * 2 + 12'd1, 32'd0, data, error);
    check(!error && data == 32'd0, "first tile access after two-cycle core reset succeeds and reads reset value");
    wait_reset_done();
    repeat (50) @(posedge clk_fab);
    expect_register(12'h006, 32'd0, "ING_STATUS: both halves back with the fabric");
    expected.delete();
    next_half = 1'b0;
    checking = 1'b1;
    send_frame(512, 64, 0, 1'b1);
    wait_drained("frame after core reset drained in order");

    $display("top smoke test: core reset asserted again while its sequence runs");
    for (int delay = 0; delay < 8; delay++)
      reassert_core_reset(delay);
    next_half = 1'b0;
    send_frame(512, 64, 0, 1'b1);
    wait_drained("frame after repeated core resets drained in order");

    $display("top smoke test: fabric reset alone in mid-traffic");
    write_register(12'h400 + 12'h80 * 3 + 12'd5, 32'h7777_0000, "tile 3 write before fabric reset");
    received = 0;
    checking = 1'b0;
    send_frame(512, 64, 0, 1'b0);
    wait (received > 40);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (2) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    wait (!dut.fabric_reset_n);
    wait (dut.fabric_reset_n);
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h002;
    cycles = 0;
    do begin
      @(posedge clk_fab);
      cycles++;
    end while (!reg_ack && cycles < 20);
    error = reg_err || !reg_ack;
    data = reg_rdata;
    @(negedge clk_fab);
    reg_req = 1'b0;
    check(!error && data == 32'd1024,
          $sformatf("first access after fabric reset returns FRAME_LEN reset value (%h after %0d cycles)", data, cycles));
    wait_reset_done();
    expect_register(12'h400 + 12'h80 * 3 + 12'd5, 32'd0, "tile registers reset with the fabric");
    expected.delete();
    next_half = 1'b0;
    checking = 1'b1;
    configure(128, 30, 2);
    send_frame(128, 30, 2, 1'b1);
    wait_drained("frame after fabric reset drained in order");

    $display("top smoke test: core reset with a block open on the paused port");
    abort_paused_block();

    $display("top smoke test: core reset with a block open on the streaming port");
    abort_streaming_block();

    $display("top smoke test: core reset between blocks on the streaming port");
    reset_between_blocks();

    $display("top smoke test: core reset with the port idle");
    reset_idle_port();
    configure(256, 32, 0);
    checked_frame(256, 32, 0, "frame after the idle reset drained in order");

    $display("top smoke test: fabric pulse while the core pin is held low");
    fabric_pulse_under_held_core();

    $display("top smoke test: core pulse while the fabric pin is held low");
    core_pulse_under_held_fabric();

    $display("top smoke test: core pin pulsed again after its release");
    configure(128, 32, 0);
    foreach (restart_delays[i])
      restart_core_reset(restart_delays[i]);

    $display("top smoke test: fabric reset asserted again while its sequence runs");
    for (int delay = 0; delay < 8; delay++)
      reassert_fabric_reset(delay);
    configure(128, 32, 0);
    checked_frame(128, 32, 0, "frame after repeated fabric resets drained in order");
    check_restarts();

    $display("top smoke test: power-up orders");
    for (int order = 0; order < 3; order++)
      power_up(order);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top smoke test failed");
    $finish;
  end

  // Check that the port stays quiet while the fabric is in reset
  int fabric_reset_cycles = 0;

  always @(posedge clk_fab) begin
    if (dut.fabric_reset_n)
      fabric_reset_cycles = 0;
    else
      fabric_reset_cycles++;
    if (fabric_reset_cycles > 1 && (egr_valid || reg_ack)) begin
      failed++;
      $display("[%0t] FAIL port active during fabric reset", $time);
    end
  end

  // Check that a reset flag rises only while the other domain's acknowledge is low, that a pin falling
  // while the flag is down and the acknowledge still up raises the flag again, and that every sequence
  // ends on an acknowledge raised after its own flag
  always @(posedge dut.core_in_reset) begin
    if (monitor_armed && dut.fabric_ack !== 1'b0)
      core_early_raises++;
    core_restart_open = 1'b0;
    core_fresh_ack = 1'b0;
  end

  always @(posedge dut.fabric_in_reset) begin
    if (monitor_armed && dut.core_ack !== 1'b0)
      fabric_early_raises++;
    fabric_restart_open = 1'b0;
    fabric_fresh_ack = 1'b0;
  end

  // Count sequences that end on an acknowledge raised before their own flag
  always @(posedge dut.fabric_ack)
    if (dut.core_in_reset)
      core_fresh_ack = 1'b1;

  always @(posedge dut.core_ack)
    if (dut.fabric_in_reset)
      fabric_fresh_ack = 1'b1;

  always @(negedge dut.core_in_reset)
    if (monitor_armed && !core_fresh_ack)
      core_stale_ends++;

  always @(negedge dut.fabric_in_reset)
    if (monitor_armed && !fabric_fresh_ack)
      fabric_stale_ends++;

  always @(posedge clk_core) begin
    if (monitor_armed && !rst_core_n && !dut.core_in_reset && dut.fabric_ack && !core_restart_open) begin
      core_restarts++;
      core_restart_open = 1'b1;
    end
  end

  always @(posedge clk_fab) begin
    if (monitor_armed && !rst_fab_n && !dut.fabric_in_reset && dut.core_ack && !fabric_restart_open) begin
      fabric_restarts++;
      fabric_restart_open = 1'b1;
    end
  end

  task automatic check_restarts();
    check(core_restarts > 0 && !core_restart_open && core_early_raises == 0 && core_stale_ends == 0,
          $sformatf("core flag raised again after each of %0d restarts, never while the acknowledge was up (%0d early, %0d stale ends)",
                    core_restarts, core_early_raises, core_stale_ends));
    check(fabric_restarts > 0 && !fabric_restart_open && fabric_early_raises == 0 && fabric_stale_ends == 0,
          $sformatf("fabric flag raised again after each of %0d restarts, never while the acknowledge was up (%0d early, %0d stale ends)",
                    fabric_restarts, fabric_early_raises, fabric_stale_ends));
  endtask

  // Stop a hung run
  initial begin
    #20ms;
    $display("[%0t] FAIL timeout", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top smoke test timed out");
  end

endmodule
