// Top four-state reset test

`timescale 1ps / 1ps

module reset_tb;

  localparam int CORE_HALF_PS = 455;
  localparam int FABRIC_HALF_PS = 834;

  // Each pin passes a two-flop synchronizer, so two cycles is the shortest pulse that acts
  int reset_cycles = 16;
  localparam int IDLE_BEFORE_CYCLES = 4;
  localparam int ASSERT_DELAY_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int CHECK_CYCLES = 64;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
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

  int failures = 0;
  int unknown_cycles = 0;

  firebrat u_dut (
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

  // Clocks
  always #(CORE_HALF_PS) clk_core = ~clk_core;
  always #(FABRIC_HALF_PS) clk_fab = ~clk_fab;

  // Pack the control outputs
  function automatic logic [4:0] controls();
    return {reg_ack, reg_err, reg_irq, egr_valid, egr_last};
  endfunction

  // Report and count unknown control outputs
  task automatic check_controls(input string when);
    logic [4:0] value;
    string      names[5] = '{"reg_ack", "reg_err", "reg_irq", "egr_valid", "egr_last"};
    value = controls();
    for (int i = 0; i < 5; i++) begin
      $display("  %-10s = %b", names[i], value[4 - i]);
      if ($isunknown(value[4 - i])) begin
        $display("FAIL: %s is %b %s", names[i], value[4 - i], when);
        failures++;
      end
    end
  endtask

  // Hold each reset pin low for the power-up reset, counted in fabric cycles for both pins
  task automatic pulse_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (reset_cycles) @(negedge clk_fab);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (reset_cycles) @(negedge clk_fab);
    rst_fab_n = 1'b1;
  endtask

  initial begin
    // Hold the design's assertions off while its state is unknown
    $assertoff(0);
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("Four-state reset test of firebrat");

    // Confirm the start is unknown
    repeat (IDLE_BEFORE_CYCLES) @(negedge clk_fab);
    $display("Before reset:");
    if (!$isunknown(controls())) begin
      $display("FAIL: no control output is unknown before reset, so the start state is not all X");
      failures++;
    end
    else begin
      $display("  control outputs %b (unknown, as expected)", controls());
    end

    // Pulse both resets together
    $display("Holding rst_core_n and rst_fab_n low together for %0d clk_fab cycles, then %0d",
             reset_cycles, reset_cycles);
    fork
      pulse_core_reset();
      pulse_fabric_reset();
    join

    // Enable the assertions once the reset has acted
    repeat (ASSERT_DELAY_CYCLES) @(negedge clk_fab);
    $asserton(0);
    $display("Assertions enabled %0d clk_fab cycles after the pulse", ASSERT_DELAY_CYCLES);

    // Run the clocks, then watch every fabric cycle
    $display("Running %0d clk_fab cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(negedge clk_fab);
    $display("Checking %0d clk_fab cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_fab);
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

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end
    else begin
      $error("FOUR-STATE FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
