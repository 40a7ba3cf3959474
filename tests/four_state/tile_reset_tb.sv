// Tile four-state reset test

`timescale 1ps / 1ps

module tile_reset_tb;

  localparam int CORE_HALF_PS = 455;

  // The tile's reset is synchronous and arrives synchronized, so one cycle is the shortest pulse
  int reset_cycles = 1;
  localparam int IDLE_BEFORE_CYCLES = 4;
  localparam int ASSERT_DELAY_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int CHECK_CYCLES = 64;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [33:0] in_data = '0;
  logic        in_credit;
  logic        out_valid;
  logic [33:0] out_data;
  logic        out_credit = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        sts_busy;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  int failures = 0;
  int unknown_cycles = 0;

  firebrat_tile u_dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .sts_busy   (sts_busy),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  always #(CORE_HALF_PS) clk_core = ~clk_core;

  // Pack the control outputs
  function automatic logic [2:0] controls();
    return {out_valid, in_credit, sts_busy};
  endfunction

  // Report and count unknown control outputs
  task automatic check_controls(input string when);
    logic [2:0] value;
    string      names[3] = '{"out_valid", "in_credit", "sts_busy"};
    value = controls();
    for (int i = 0; i < 3; i++) begin
      $display("  %-10s = %b", names[i], value[2 - i]);
      if ($isunknown(value[2 - i])) begin
        $display("FAIL: %s is %b %s", names[i], value[2 - i], when);
        failures++;
      end
    end
  endtask

  initial begin
    // Hold the design's assertions off while its state is unknown
    $assertoff(0);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("Four-state reset test of firebrat_tile");

    // Confirm the start is unknown
    repeat (IDLE_BEFORE_CYCLES) @(negedge clk_core);
    $display("Before reset:");
    if (!$isunknown(controls())) begin
      $display("FAIL: no control output is unknown before reset, so the start state is not all X");
      failures++;
    end
    else begin
      $display("  control outputs %b (unknown, as expected)", controls());
    end

    // Pulse the reset for its shortest length
    $display("Pulsing rst_n for %0d clk_core cycles", reset_cycles);
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk_core);
    rst_n = 1'b1;

    // Enable the assertions once the reset has acted
    repeat (ASSERT_DELAY_CYCLES) @(negedge clk_core);
    $asserton(0);
    $display("Assertions enabled %0d clk_core cycles after the pulse", ASSERT_DELAY_CYCLES);

    // Run the clock, then watch every cycle
    $display("Running %0d clk_core cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(negedge clk_core);
    $display("Checking %0d clk_core cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(controls())) begin
        if (unknown_cycles == 0)
          $display("FAIL: control outputs %b in check cycle %0d", controls(), cycle);
        unknown_cycles++;
      end
    end
    if (unknown_cycles != 0) begin
      $display("FAIL: control outputs unknown in %0d of %0d check cycles", unknown_cycles, CHECK_CYCLES);
      failures++;
    end

    $display("After reset:");
    check_controls("at the end");
    $display("  cfg_rdata  = %h (reported only, not a control output)", cfg_rdata);

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end
    else begin
      $error("FOUR-STATE FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
