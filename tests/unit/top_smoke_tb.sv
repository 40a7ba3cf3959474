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

  // Stimulus
  initial begin
    logic [31:0] data;
    bit          error;
    int          cycles;
    time         start_time;

    $display("top smoke test: reset");
    repeat (6) @(negedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_reset_done();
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

  // Stop a hung run
  initial begin
    #20ms;
    $display("[%0t] FAIL timeout", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top smoke test timed out");
  end

endmodule
