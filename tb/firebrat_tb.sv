// Firebrat array testbench

`timescale 1ns / 1ps

module firebrat_tb;

  // Command codes, as written by the case generator
  localparam logic [7:0] OP_HEADER = 8'hF0;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_SAVE = 8'h12;
  localparam logic [7:0] OP_POLL = 8'h13;
  localparam logic [7:0] OP_POLL_MIN = 8'h14;
  localparam logic [7:0] OP_REQ_HOLD = 8'h15;
  localparam logic [7:0] OP_REQ_PULSE = 8'h16;
  localparam logic [7:0] OP_COMPARE = 8'h17;
  localparam logic [7:0] OP_WAIT_FAB = 8'h20;
  localparam logic [7:0] OP_WAIT_CORE = 8'h21;
  localparam logic [7:0] OP_ING_WORD = 8'h30;
  localparam logic [7:0] OP_ING_FRAME = 8'h31;
  localparam logic [7:0] OP_ING_OWN = 8'h32;
  localparam logic [7:0] OP_ING_IDLE = 8'h33;
  localparam logic [7:0] OP_ING_MARK = 8'h34;
  localparam logic [7:0] OP_ING_HOLD = 8'h35;
  localparam logic [7:0] OP_WAIT_MARK = 8'h36;
  localparam logic [7:0] OP_ING_DRAIN = 8'h37;
  localparam logic [7:0] OP_ING_GATE = 8'h38;
  localparam logic [7:0] OP_OPEN_GATE = 8'h39;
  localparam logic [7:0] OP_EXPECT = 8'h40;
  localparam logic [7:0] OP_EGR_WAIT = 8'h41;
  localparam logic [7:0] OP_EGR_LOOSE = 8'h42;
  localparam logic [7:0] OP_EGR_COUNT = 8'h43;
  localparam logic [7:0] OP_EGR_GAPLESS = 8'h44;
  localparam logic [7:0] OP_EGR_FLUSH = 8'h45;
  localparam logic [7:0] OP_EGR_STATUS = 8'h46;
  localparam logic [7:0] OP_EGR_PAUSE_AT = 8'h47;
  localparam logic [7:0] OP_RESET_CORE = 8'h50;
  localparam logic [7:0] OP_RESET_FAB = 8'h51;
  localparam logic [7:0] OP_HOLD_DROPS = 8'h52;
  localparam logic [7:0] OP_PAUSER = 8'h60;
  localparam logic [7:0] OP_FIG_RATE = 8'h70;
  localparam logic [7:0] OP_FIG_HOP = 8'h71;
  localparam logic [7:0] OP_FIG_TIME = 8'h72;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h80;

  // Top register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_ING_STATUS = 12'h006;
  localparam logic [11:0] ADDR_DROPS = 12'h007;
  localparam logic [11:0] ADDR_EGR_STATUS = 12'h00A;
  localparam logic [11:0] ADDR_TILE0_STATUS = 12'h411;

  localparam int COMMAND_DEPTH = 65536;
  localparam int MAX_ERRORS = 20;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int PAUSE_WORDS = 2;
  localparam int PAUSE_WINDOW = 40;

  typedef struct packed {
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] a;
    logic [31:0] b;
    logic [63:0] c;
  } command_t;

  // Ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic ing_valid = 1'b0;
  logic [8:0] ing_addr = '0;
  logic [63:0] ing_data = '0;
  logic egr_valid;
  logic egr_last;
  logic [63:0] egr_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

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

  // Bench state
  logic [127:0] commands [COMMAND_DEPTH];
  logic [127:0] ingress_queue [$];
  logic [64:0] expected_queue [$];
  logic [31:0] slots [64];
  string test_name;
  real core_period_ns;
  real fab_period_ns = 1.667;
  int error_count = 0;
  int timing_seed = 1;
  int lanes = 0;
  longint unsigned fab_cycles = 0;
  longint unsigned core_cycles = 0;
  longint unsigned watchdog_limit = 200000;
  int command_index = 0;
  bit checks_on = 1'b0;
  bit register_busy = 1'b0;
  realtime register_release_time = -1.0;
  bit egress_loose = 1'b0;
  int unsigned egress_beats = 0;
  int unsigned egress_checked = 0;
  int unsigned egress_mismatches = 0;
  realtime egress_last_time = 0.0;
  int unsigned gapless_left = 0;
  bit gapless_started = 1'b0;
  bit gapless_broken = 1'b0;
  bit egress_stop_armed = 1'b0;
  realtime egress_stop_time = 0.0;
  realtime core_reset_time = 0.0;
  bit pause_armed = 1'b0;
  bit pause_overrun = 1'b0;
  realtime pause_ack_time = 0.0;
  int unsigned pause_words = 0;
  int unsigned pause_base = 0;
  bit ingress_idle = 1'b1;
  int unsigned ingress_mark = 0;
  int unsigned ingress_gate = 0;
  int unsigned ingress_writes = 0;
  bit ingress_half = 1'b0;
  bit probe_done = 1'b0;
  bit probe_answered = 1'b0;
  int unsigned hold_writes = 0;
  int unsigned hold_writes_after_probe = 0;
  bit pauser_on = 1'b0;
  bit pauser_active = 1'b0;
  bit pause_state = 1'b0;
  int unsigned pauser_min = 50;
  int unsigned pauser_max = 400;
  int unsigned pause_toggles = 0;
  logic [31:0] random_state = 32'h1234_5678;
  int hop_latency = -1;
  int fab_reset_low = 0;
  logic previous_ack = 1'b0;

  // Report an error, and stop after too many
  task automatic fail(input string message);
    error_count++;
    $display("ERROR %t: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
      #1;
    end
  endtask

  // End the run with its verdict
  task automatic finish_run();
    $display("Egress words checked: %0d, ingress words written: %0d", egress_checked, ingress_writes);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
    #1;
  endtask

  // Draw a number from the bench's own generator
  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + (random_state % (high - low + 1));
  endfunction

  // Generate the clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk_core = 1'b1;
      #((period_ps - high_ps) * 1ps) clk_core = 1'b0;
    end
  end

  // Start clk_fab at a phase of clk_core that the seed selects
  initial begin
    int phase_ps;
    if (!$value$plusargs("seed=%d", timing_seed)) begin
      timing_seed = 1;
    end
    phase_ps = 300 + ((timing_seed - 1) * 613) % 1667;
    #(phase_ps * 1ps);
    forever begin
      #0.833 clk_fab = 1'b1;
      #0.834 clk_fab = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Count cycles and run the watchdog
  always @(posedge clk_fab) begin
    fab_cycles <= fab_cycles + 1;
    fab_reset_low <= rst_fab_n ? 0 : fab_reset_low + 1;
    if (fab_cycles > watchdog_limit) begin
      $display("ERROR %t: watchdog expired at command %0d", $realtime, command_index);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // Check the register port protocol
  always @(posedge clk_fab) begin
    if (checks_on) begin
      if ($isunknown({reg_ack, reg_irq, egr_valid})) begin
        fail("control output unknown after reset");
      end
      if (reg_ack === 1'b1 && previous_ack === 1'b1) begin
        fail("reg_ack high in two consecutive cycles");
      end
      if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
        fail("reg_ack without a request");
      end
      if (reg_ack === 1'b1 && (reg_err === 1'b1 || reg_we === 1'b1) && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata 0x%08x not zero for a write or an error", reg_rdata));
      end
      if (reg_ack === 1'b1 && fab_reset_low >= 5) begin
        fail("reg_ack while the fabric is in reset");
      end
      if (egr_valid === 1'b1 && fab_reset_low >= 5) begin
        fail("egr_valid while the fabric is in reset");
      end
    end
    previous_ack <= reg_ack;
  end

  // Check every egress word in order
  always @(posedge clk_fab) begin
    logic [64:0] expected;
    if (checks_on && egr_valid === 1'b1) begin
      egress_beats++;
      egress_last_time = $realtime;
      if (egress_stop_armed && $realtime > egress_stop_time) begin
        fail($sformatf("egress word at %t, later than four clk_core and four clk_fab cycles after rst_core_n fell at %t",
                       $realtime, core_reset_time));
      end
      if (!egress_loose) begin
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected egress word 0x%016x last %b", egr_data, egr_last));
        end else begin
          expected = expected_queue.pop_front();
          egress_checked++;
          if ({egr_last, egr_data} !== expected) begin
            egress_mismatches++;
            fail($sformatf("egress word %0d is 0x%016x last %b, expected 0x%016x last %b",
                           egress_checked - 1, egr_data, egr_last, expected[63:0], expected[64]));
          end
        end
      end
    end

    // Count the words that leave after the reg_ack of a write that sets EGR_PAUSE. A fabric reset clears
    // EGR_PAUSE, so it ends the count.
    if (rst_fab_n !== 1'b1) begin
      pause_armed = 1'b0;
    end
    if (checks_on && pause_armed && egr_valid === 1'b1 && $realtime > pause_ack_time) begin
      pause_words++;
      if (pause_words > PAUSE_WORDS && !pause_overrun) begin
        pause_overrun = 1'b1;
        fail($sformatf("EGR_PAUSE overrun: word %0d after the reg_ack at %t of the write that set EGR_PAUSE, at most %0d may leave",
                       pause_words, pause_ack_time, PAUSE_WORDS));
      end
    end

    // Count the words that must leave on consecutive cycles
    if (checks_on && gapless_left != 0) begin
      if (egr_valid === 1'b1) begin
        gapless_started = 1'b1;
        gapless_left--;
      end else if (gapless_started) begin
        fail($sformatf("egress gap after clearing EGR_PAUSE, with %0d of the words still to come", gapless_left));
        gapless_broken = 1'b1;
        gapless_left = 0;
      end
    end
  end

  // Run one register transfer, shared by every process
  task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit error);
    int waited;
    while (register_busy) @(posedge clk_fab);
    register_busy = 1'b1;

    // Drive at the falling edge, unless a transfer just ended here
    if ($realtime != register_release_time) begin
      @(negedge clk_fab);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'hA5A5_5A5A;

    // Sample the answer at the rising edge
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %s of 0x%03x", write ? "write" : "read", address));
      read_data = 'x;
      error = 1'b1;
    end else begin
      read_data = reg_rdata;
      error = reg_err;
    end

    // Start or end the pause count at the reg_ack of a CTRL write
    if (write && address == ADDR_CTRL && reg_ack === 1'b1 && !error) begin
      if (data[0] && !pause_armed) begin
        pause_armed = 1'b1;
        pause_overrun = 1'b0;
        pause_ack_time = $realtime;
        pause_words = 0;
      end else if (!data[0]) begin
        pause_armed = 1'b0;
      end
    end

    // Take the request away just after the edge that showed reg_ack
    #0.1;
    reg_req = 1'b0;
    register_release_time = $realtime;
    register_busy = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    register_transfer(1'b1, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%08x to 0x%03x: reg_err %b, expected %b", data, address, error, expect_error));
    end
  endtask

  // Read, retrying while the core is seen in reset when asked to
  task automatic register_read(input logic [11:0] address, input bit retry, output logic [31:0] read_data,
                               output bit error);
    int tries;
    tries = 0;
    do begin
      if (tries > 0) begin
        repeat (2) @(posedge clk_fab);
      end
      register_transfer(1'b0, address, 32'h0, read_data, error);
      tries++;
    end while (retry && error && tries < 200);
  endtask

  // Reset both domains at the start
  task automatic start_up(input logic [31:0] expected_id);
    logic [31:0] value;
    bit error;
    repeat (8) @(posedge clk_fab);
    #0.2 rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    @(posedge clk_fab);
    register_read(ADDR_ID, 1'b0, value, error);
    checks_on = 1'b1;
    lanes = expected_id[7:0];
    if (error || value !== expected_id) begin
      fail($sformatf("ID reads 0x%08x, error %b, expected 0x%08x", value, error, expected_id));
    end
    register_read(ADDR_TILE0_STATUS, 1'b1, value, error);
    if (error) begin
      fail("tile registers still answer reg_err after reset");
    end
    $display("Reset done at %t, LANES %0d", $realtime, lanes);
  endtask

  // Write ingress words from the queue, one per cycle
  initial begin : ingress_writer
    command_t item;
    logic [31:0] status;
    bit error;
    int polls;
    forever begin
      @(negedge clk_fab);
      ing_valid = 1'b0;
      if (ingress_queue.size() == 0) begin
        ingress_idle = 1'b1;
      end else begin
        ingress_idle = 1'b0;
        item = command_t'(ingress_queue.pop_front());
        case (item.op)
          OP_ING_WORD: begin
            ing_valid = 1'b1;
            ing_addr = item.flags[0] ? {ingress_half ^ item.a[8], item.a[7:0]} : item.a[8:0];
            ing_data = item.c;
            ingress_writes++;
          end
          OP_ING_FRAME: begin
            register_read(ADDR_ING_STATUS, 1'b0, status, error);
            ingress_half = status[2];
          end
          OP_ING_OWN: begin
            polls = 0;
            do begin
              if (polls > 0) begin
                @(posedge clk_fab);
              end
              register_read(ADDR_ING_STATUS, 1'b0, status, error);
              polls++;
            end while (status[item.flags[0] ? ingress_half ^ item.a[0] : item.a[0]] && polls < 20000);
            if (polls >= 20000) begin
              fail("ingress half never returned to the fabric");
            end
          end
          OP_ING_IDLE: begin
            repeat (item.b) @(negedge clk_fab);
          end
          OP_ING_MARK: begin
            ingress_mark = item.a;
          end
          OP_ING_GATE: begin
            while (ingress_gate < item.a) @(negedge clk_fab);
          end
          OP_ING_HOLD: begin
            hold_writes = 0;
            hold_writes_after_probe = 0;
            while (!probe_done) begin
              ing_valid = 1'b1;
              ing_addr = item.flags[0] ? {ingress_half ^ item.a[8], item.a[7:0]} : item.a[8:0];
              ing_data = item.c;
              hold_writes++;
              if (probe_answered) begin
                hold_writes_after_probe++;
              end
              @(negedge clk_fab);
            end
            ing_valid = 1'b0;
          end
          default: begin
            fail($sformatf("bad ingress item 0x%032x", item));
          end
        endcase
      end
    end
  end

  // Toggle EGR_PAUSE at random intervals
  initial begin : pauser
    int unsigned wait_cycles;
    forever begin
      @(posedge clk_fab);
      if (pauser_on) begin
        pauser_active = 1'b1;
        wait_cycles = draw(pauser_min, pauser_max);
        repeat (wait_cycles) @(posedge clk_fab);
        if (pauser_on) begin
          pause_state = !pause_state;
          register_write(ADDR_CTRL, {31'h0, pause_state}, 1'b0);
          pause_toggles++;
        end
        pauser_active = 1'b0;
      end
    end
  end

  // Pulse rst_core_n and probe the first accesses after it
  task automatic pulse_core_reset(input command_t command);
    logic [31:0] value;
    bit error;
    int errors_seen;
    int stale;
    probe_done = 1'b0;
    probe_answered = 1'b0;
    if (command.flags[2]) begin
      while (register_busy) @(posedge clk_fab);
      register_busy = 1'b1;
    end
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b0;
    core_reset_time = $realtime;
    egress_stop_time = $realtime + 4.0 * core_period_ns + 4.0 * fab_period_ns;
    egress_stop_armed = 1'b1;
    $display("Core reset asserted at %t for %0d cycles", $realtime, command.b);
    fork
      begin
        repeat (command.b) @(posedge clk_core);
        #0.1 rst_core_n = 1'b1;
      end
      begin
        if (command.flags[1]) begin
          repeat (command.b / 3) @(posedge clk_core);
          register_transfer(1'b0, command.a[11:0], 32'h0, value, error);
          if (error !== 1'b1) begin
            fail($sformatf("read of 0x%03x during the core reset answered without reg_err", command.a[11:0]));
          end
        end
      end
    join
    $display("Core reset released at %t", $realtime);
    if (command.flags[2]) begin
      probe_core_bound(command);
    end

    // Read back to back until the core answers
    errors_seen = 0;
    stale = 0;
    if (command.flags[0]) begin
      forever begin
        register_transfer(1'b0, command.a[11:0], 32'h0, value, error);
        if (error) begin
          errors_seen++;
          if (errors_seen > 400) begin
            fail("core never left reset as seen from the register port");
            break;
          end
        end else if (value === command.c[31:0]) begin
          break;
        end else if (errors_seen == 0 && stale < 8) begin
          stale++;
        end else begin
          fail($sformatf("first read of 0x%03x after the core reset gives 0x%08x, expected 0x%08x",
                         command.a[11:0], value, command.c[31:0]));
          break;
        end
      end
      probe_answered = 1'b1;
      $display("Core answers again at %t after %0d reg_err answers", $realtime, errors_seen);
      if (command.flags[1] && errors_seen == 0 && stale > 0) begin
        fail("register reads after a long core reset answered before the reset was seen");
      end
    end else begin
      probe_done = 1'b1;
    end
    if (egress_last_time > core_reset_time) begin
      $display("Last egress word %0.3f ns after rst_core_n fell, limit %0.3f ns", egress_last_time - core_reset_time,
               egress_stop_time - core_reset_time);
    end
    egress_stop_armed = 1'b0;
  endtask

  // Read a tile register at the last clk_fab edge after rst_core_n rises at which the fabric must still see
  // the core in reset, or at the first at which it must not
  task automatic probe_core_bound(input command_t command);
    int edge_number;
    int waited;
    bit expect_error;
    logic [31:0] expected;
    edge_number = command.flags[3] ? 5 : 3;
    expect_error = !command.flags[3];
    expected = command.flags[3] ? command.c[31:0] : 32'h0;

    // Raise the request for that edge and hold it
    repeat (edge_number - 1) @(posedge clk_fab);
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = command.a[11:0];
    reg_wdata = 32'hA5A5_5A5A;
    waited = 0;
    do begin
      @(posedge clk_fab);
      @(negedge clk_fab);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1 || reg_err !== expect_error || reg_rdata !== expected) begin
      fail($sformatf("read of 0x%03x at clk_fab edge %0d after a core reset of %0d cycles: ack %b err %b data 0x%08x, expected err %b data 0x%08x",
                     command.a[11:0], edge_number, command.b, reg_ack, reg_err, reg_rdata, expect_error, expected));
    end
    $display("Core reset of %0d cycles: read at edge %0d answered after %0d cycles with reg_err %b", command.b,
             edge_number, waited, reg_err);

    // Release as a normal transfer does
    @(posedge clk_fab);
    #0.1;
    reg_req = 1'b0;
    register_release_time = $realtime;
    register_busy = 1'b0;
  endtask

  // Pulse rst_fab_n, with a register read held across its end
  task automatic pulse_fab_reset(input command_t command);
    logic [31:0] value;
    bit error;
    probe_done = 1'b0;
    probe_answered = 1'b0;
    while (register_busy) @(posedge clk_fab);
    if (command.flags[1]) begin
      register_busy = 1'b1;
    end
    @(posedge clk_fab);
    #0.1 rst_fab_n = 1'b0;
    $display("Fabric reset asserted at %t for %0d cycles", $realtime, command.b);
    fork
      begin
        repeat (command.b) @(posedge clk_fab);
        #0.1 rst_fab_n = 1'b1;
        $display("Fabric reset released at %t", $realtime);
      end
      begin
        if (command.flags[0]) begin
          // Start the read once the pin has passed its synchronizer
          repeat ((command.b > 4 ? command.b : 4) - 1) @(posedge clk_fab);
          register_transfer(1'b0, command.a[11:0], 32'h0, value, error);
          probe_answered = 1'b1;
          if (error || value !== command.c[31:0]) begin
            fail($sformatf("first read of 0x%03x after the fabric reset gives 0x%08x error %b, expected 0x%08x",
                           command.a[11:0], value, error, command.c[31:0]));
          end
          $display("Fabric answers again at %t", $realtime);
        end else begin
          probe_done = 1'b1;
        end
      end
    join
    if (command.flags[1]) begin
      probe_fab_bound(command);
    end
  endtask

  // Read at the last edge at which the port must still refuse a request after a fabric reset and at the edge
  // from which it must take one, counting clk_fab edges from the first that sees rst_fab_n high. The first
  // read is dropped after its edge and must get no answer.
  task automatic probe_fab_bound(input command_t command);
    int low_edges;
    int refused_edge;
    int taken_edge;
    int waited;
    low_edges = command.b;
    refused_edge = (13 - low_edges > 9) ? 13 - low_edges : 9;
    taken_edge = (16 - low_edges > 11) ? 16 - low_edges : 11;

    // Raise a request over the refused edge only
    repeat (refused_edge - 1) @(posedge clk_fab);
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = command.a[11:0];
    reg_wdata = 32'hA5A5_5A5A;
    @(posedge clk_fab);
    @(negedge clk_fab);
    reg_req = 1'b0;

    // Raise it again for the bound and keep it high
    for (int edge_number = refused_edge + 1; edge_number <= taken_edge; edge_number++) begin
      if (edge_number == taken_edge) begin
        reg_req = 1'b1;
      end
      @(posedge clk_fab);
      @(negedge clk_fab);
      if (reg_ack === 1'b1) begin
        fail($sformatf("reg_ack at clk_fab edge %0d after a fabric reset of %0d cycles, after a read at edge %0d that must get no answer",
                       edge_number, low_edges, refused_edge));
      end
    end

    // Expect the answer one edge later
    @(posedge clk_fab);
    @(negedge clk_fab);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0 || reg_rdata !== command.c[31:0]) begin
      fail($sformatf("read at clk_fab edge %0d after a fabric reset of %0d cycles: ack %b err %b data 0x%08x, expected 0x%08x",
                     taken_edge, low_edges, reg_ack, reg_err, reg_rdata, command.c[31:0]));
    end
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT) begin
      @(negedge clk_fab);
      waited++;
    end
    $display("Fabric reset of %0d cycles: read at edge %0d answered %0d cycles late, edge %0d refused", low_edges,
             taken_edge, waited, refused_edge);

    // Release as a normal transfer does
    @(posedge clk_fab);
    #0.1;
    reg_req = 1'b0;
    register_release_time = $realtime;
    register_busy = 1'b0;
  endtask

  // Check the drop count of the writes held across a reset
  task automatic check_hold_drops(input command_t command);
    logic [31:0] value;
    bit error;
    probe_done = 1'b1;
    repeat (2) @(posedge clk_fab);
    register_read(ADDR_DROPS, 1'b0, value, error);
    $display("Held ingress writes %0d, %0d after the first answer, DROPS %0d",
             hold_writes, hold_writes_after_probe, value);
    if (command.flags[0]) begin
      if (value == 0 || value > hold_writes - hold_writes_after_probe) begin
        fail($sformatf("DROPS %0d after the core reset, expected 1 to %0d", value,
                       hold_writes - hold_writes_after_probe));
      end
    end else if (value != 0) begin
      fail($sformatf("DROPS %0d after the fabric reset, expected 0", value));
    end
  endtask

  // Hold reg_req through the cycle after reg_ack, alone and back to back
  task automatic request_hold(input command_t command);
    int waited;
    int gap;
    while (register_busy) @(posedge clk_fab);
    register_busy = 1'b1;
    repeat (2) @(posedge clk_fab);

    // Keep one request high for one cycle after its answer
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = command.a[11:0];
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0 || reg_rdata !== command.c[31:0]) begin
      fail($sformatf("held read of 0x%03x: ack %b err %b data 0x%08x, expected 0x%08x", command.a[11:0],
                     reg_ack, reg_err, reg_rdata, command.c[31:0]));
    end
    @(posedge clk_fab);
    #0.1 reg_req = 1'b0;
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_fab);
      if (reg_ack === 1'b1) begin
        fail($sformatf("a request held only in the cycle after reg_ack started a transfer (%0d cycles later)",
                       k + 1));
      end
    end

    // Change the inputs in that cycle and keep the request high
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_addr = command.a[11:0];
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    #0.1 reg_addr = command.b[11:0];
    gap = 0;
    do begin
      @(posedge clk_fab);
      gap++;
    end while (reg_ack !== 1'b1 && gap < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0 || reg_rdata !== command.c[63:32]) begin
      fail($sformatf("back-to-back read of 0x%03x: ack %b err %b data 0x%08x, expected 0x%08x", command.b[11:0],
                     reg_ack, reg_err, reg_rdata, command.c[63:32]));
    end
    if (gap != 4) begin
      fail($sformatf("back-to-back read answered %0d cycles after the first reg_ack, expected 4", gap));
    end
    #0.1 reg_req = 1'b0;
    $display("Request held through the cycle after reg_ack: second answer %0d cycles after the first", gap);
    register_release_time = $realtime;
    register_busy = 1'b0;
  endtask

  // Start a write with a one-cycle request, then queue a read of the same register behind it
  task automatic request_pulse(input command_t command);
    int waited;
    logic [31:0] expected;
    while (register_busy) @(posedge clk_fab);
    register_busy = 1'b1;
    repeat (4) @(posedge clk_fab);
    expected = command.b & command.c[31:0];

    // Hold the write request over one rising edge only
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = command.a[11:0];
    reg_wdata = command.b;
    @(negedge clk_fab);
    reg_req = 1'b0;

    // Raise the read with other write data while the write is in flight
    @(negedge clk_fab);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_wdata = ~command.b;
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
      fail($sformatf("pulsed write of 0x%03x: ack %b err %b", command.a[11:0], reg_ack, reg_err));
    end

    // Take the answer of the read that waited
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
    if (reg_ack !== 1'b1 || reg_err !== 1'b0 || (reg_rdata & command.c[31:0]) !== expected) begin
      fail($sformatf("read after a pulsed write of 0x%03x: ack %b err %b data 0x%08x, expected 0x%08x",
                     command.a[11:0], reg_ack, reg_err, reg_rdata, expected));
    end
    #0.1 reg_req = 1'b0;
    register_release_time = $realtime;
    register_busy = 1'b0;
  endtask

  // Compare two saved values: equal, or their difference within a range that may wrap through zero
  task automatic compare_slots(input command_t command);
    logic [31:0] difference;
    logic [31:0] above_low;
    logic [31:0] width;
    difference = slots[command.a[5:0]] - slots[command.b[5:0]];
    above_low = difference - command.c[31:0];
    width = command.c[63:32] - command.c[31:0];
    if (command.flags[0]) begin
      if (above_low > width) begin
        fail($sformatf("saved value %0d less saved value %0d is %0d, expected %0d to %0d", command.a[5:0],
                       command.b[5:0], $signed(difference), $signed(command.c[31:0]), $signed(command.c[63:32])));
      end
    end else if (difference != 32'd0) begin
      fail($sformatf("saved values %0d and %0d differ: 0x%08x and 0x%08x", command.a[5:0], command.b[5:0],
                     slots[command.a[5:0]], slots[command.b[5:0]]));
    end
  endtask

  // Name a figure by its code
  function automatic string figure_name(input int code);
    case (code)
      0: return "ring_rate";
      1: return "consume_rate";
      2: return "lane_rate";
      3: return "hop_latency";
      4: return "butterfly_rate";
      5: return "partial_lane_rate";
      6: return "workload_from_ns";
      7: return "workload_to_ns";
      8: return "partial_from_ns";
      9: return "partial_to_ns";
      10: return "idle_from_ns";
      11: return "idle_to_ns";
      default: return (code > 100) ? $sformatf("ring_rate_odd%0d", code - 100) : "unnamed";
    endcase
  endfunction

  // Compute a rate figure from saved counter pairs
  task automatic figure_rate(input command_t command);
    longint unsigned count_delta;
    longint unsigned cycle_delta;
    real value;
    real lowest;
    int pairs;
    lowest = 1.0e9;
    pairs = (command.flags[7:4] == 0) ? 1 : command.flags[7:4];
    for (int p = 0; p < pairs; p++) begin
      count_delta = 32'(slots[command.c[7:0] + 4 * p] - slots[command.c[15:8] + 4 * p]);
      cycle_delta = 32'(slots[command.c[23:16] + 4 * p] - slots[command.c[31:24] + 4 * p]);
      if (cycle_delta == 0) begin
        fail($sformatf("figure %s has an empty window", figure_name(command.a)));
        return;
      end
      value = real'(count_delta) * real'(command.b[15:0]) / real'(cycle_delta);
      if (command.flags[0]) begin
        value = value / real'(lanes);
      end
      $display("Window %0d: %0d counts in %0d cycles", p, count_delta, cycle_delta);
      if (value < lowest) begin
        lowest = value;
      end
    end
    if (lowest <= 0.0 || lowest > 1.001) begin
      fail($sformatf("figure %s is %0.4f, outside (0, 1]", figure_name(command.a), lowest));
    end else if (lowest < real'(command.b[31:16]) / 1000.0) begin
      fail($sformatf("figure %s is %0.4f, below %0.3f", figure_name(command.a), lowest,
                     real'(command.b[31:16]) / 1000.0));
    end
    $display("FIGURE %s %0.4f", figure_name(command.a), lowest);
  endtask

  // Compute the hop latency from eight saved ARRIVAL values
  task automatic figure_hop(input command_t command);
    int difference;
    for (int t = 0; t < 7; t++) begin
      difference = int'(slots[command.c[7:0] + t + 1] - slots[command.c[7:0] + t]);
      $display("Tile %0d adds %0d cycles", t, difference);
      if (difference <= 0 || difference > 1000) begin
        fail($sformatf("ARRIVAL of tile %0d less tile %0d is %0d", t + 1, t, difference));
      end else if (command.flags[1] && difference != int'(command.b)) begin
        fail($sformatf("tile %0d adds %0d cycles, expected %0d", t, difference, command.b));
      end
      if (difference > hop_latency) begin
        hop_latency = difference;
      end
    end
    if (command.flags[0]) begin
      $display("FIGURE hop_latency %0d", hop_latency);
    end
  endtask

  // Wait for a condition in fabric cycles
  task automatic wait_egress_empty(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (expected_queue.size() != 0 && waited < limit) begin
      @(posedge clk_fab);
      waited++;
    end
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d expected egress words never came", expected_queue.size()));
      expected_queue.delete();
    end
  endtask

  // Clear EGR_PAUSE and check that the next words leave on consecutive clk_fab cycles
  task automatic egress_gapless(input command_t command);
    int unsigned waited;
    gapless_started = 1'b0;
    gapless_broken = 1'b0;
    gapless_left = command.b;
    register_write(ADDR_CTRL, 32'h0, 1'b0);

    // Wait for the first word, then for the rest
    waited = 0;
    while (!gapless_started && waited < 100) begin
      @(posedge clk_fab);
      waited++;
    end
    while (gapless_left != 0 && gapless_started && waited < command.b + 100) begin
      @(posedge clk_fab);
      waited++;
    end
    if (!gapless_started || gapless_left != 0) begin
      fail($sformatf("EGR_PAUSE cleared, but %0d of %0d words did not leave", gapless_left, command.b));
      gapless_left = 0;
    end else if (!gapless_broken) begin
      $display("Egress resumed with %0d words on consecutive clk_fab cycles, the last at %t", command.b,
               egress_last_time);
    end
  endtask

  // Set EGR_PAUSE once the stream has given a number of words, and report how many more left
  // flags[0] clears EGR_PAUSE first and flags[1] starts counting words afresh. With b zero, the write that
  // sets EGR_PAUSE starts a cycles after the one that cleared it.
  task automatic egress_pause_at(input command_t command);
    int unsigned waited;
    if (command.flags[1]) begin
      pause_base = egress_beats;
    end
    if (command.flags[0]) begin
      register_write(ADDR_CTRL, 32'h0, 1'b0);
    end

    // Wait for the stream to reach the word
    waited = 0;
    if (command.b == 0) begin
      repeat (command.a) @(posedge clk_fab);
    end else begin
      while (egress_beats - pause_base < command.b && waited < 2000) begin
        @(posedge clk_fab);
        waited++;
      end
      if (egress_beats - pause_base < command.b) begin
        fail($sformatf("the stream stopped at word %0d before reaching word %0d", egress_beats - pause_base,
                       command.b));
      end
    end

    // Set EGR_PAUSE and watch the port
    register_write(ADDR_CTRL, 32'h1, 1'b0);
    repeat (PAUSE_WINDOW) @(posedge clk_fab);
    if (command.b == 0) begin
      $display("EGR_PAUSE set %0d cycles after it was cleared: %0d more words left, last word %0d", command.a,
               pause_words, egress_beats - pause_base);
    end else begin
      $display("EGR_PAUSE set after word %0d: %0d more words left, last word %0d", command.b, pause_words,
               egress_beats - pause_base);
    end
  endtask

  // Drop the expected words that a reset cut
  task automatic egress_flush();
    $display("A reset cut %0d expected egress words after %0d words", expected_queue.size(), egress_checked);
    expected_queue.delete();
  endtask

  // Read EGR_STATUS from the eleventh clk_fab edge after the last egress word, when every region must be back
  task automatic egress_status_after(input command_t command);
    logic [31:0] value;
    bit error;
    wait_egress_empty(command.b);
    while ($realtime < egress_last_time + 10.0 * fab_period_ns - 0.1) @(posedge clk_fab);
    register_read(ADDR_EGR_STATUS, 1'b0, value, error);
    if (error || value !== command.c[31:0]) begin
      fail($sformatf("EGR_STATUS reads 0x%08x error %b ten clk_fab cycles after the last word, expected 0x%08x",
                     value, error, command.c[31:0]));
    end
  endtask

  // Run the case's commands
  initial begin : sequencer
    command_t command;
    logic [31:0] value;
    bit error;
    string file_name;
    string note;
    int unsigned waited;
    int unsigned target;
    int polls;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL (no test)");
      $finish;
    end
    file_name = {"tests/cases/", test_name, "/commands.hex"};
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      commands[i] = '0;
    end
    $readmemh(file_name, commands);
    command = command_t'(commands[0]);
    if (command.op !== OP_HEADER) begin
      $display("ERROR: %s does not start with a header", file_name);
      $display("BENCH FAIL (no case file)");
      $finish;
    end
    if (!$value$plusargs("seed=%d", timing_seed)) begin
      timing_seed = 1;
    end
    random_state = (command.c[31:0] ^ (32'(timing_seed - 1) * 32'h9E37_79B9)) | 32'h1;
    watchdog_limit = command.b;
    $display("Run %s: %s, clk_core period %0.3f ns, seed %0d, watchdog %0d clk_fab cycles", test_name, file_name,
             core_period_ns, timing_seed, watchdog_limit);
    if (command.c[63:40] !== 24'h464253 || command.c[39:32] != command.a || !(command.a inside {2, 4, 6})) begin
      $display("ERROR: %s has a bad header 0x%032x", file_name, commands[0]);
      $display("BENCH FAIL (bad case file)");
      $finish;
    end
    start_up(command.c[63:32]);
    if (error_count != 0) begin
      fail($sformatf("the case was generated for LANES %0d, and ID does not match", command.a));
      finish_run();
    end

    note = "";
    for (command_index = 1; command_index < COMMAND_DEPTH; command_index++) begin
      command = command_t'(commands[command_index]);
      case (command.op)
        OP_NOTE: begin
          for (int k = 11; k >= 0; k--) begin
            if ({command.b, command.c} >> (8 * k) & 96'hFF) begin
              note = $sformatf("%s%c", note, 8'({command.b, command.c} >> (8 * k)));
            end
          end
          if (!command.flags[0]) begin
            $display("Step at %t: %s", $realtime, note);
            note = "";
          end
        end
        OP_WRITE: begin
          register_write(command.a[11:0], command.b, command.flags[0]);
        end
        OP_READ: begin
          register_read(command.a[11:0], command.flags[1], value, error);
          if (error !== command.flags[0]) begin
            fail($sformatf("read of 0x%03x: reg_err %b, expected %b", command.a[11:0], error, command.flags[0]));
          end else if (!error && (value & command.c[31:0]) !== (command.b & command.c[31:0])) begin
            fail($sformatf("read of 0x%03x gives 0x%08x, expected 0x%08x under mask 0x%08x", command.a[11:0],
                           value, command.b, command.c[31:0]));
          end
        end
        OP_SAVE: begin
          register_read(command.a[11:0], command.flags[1], value, error);
          if (error) begin
            fail($sformatf("read of 0x%03x answered reg_err", command.a[11:0]));
          end
          slots[command.c[5:0]] = value;
        end
        OP_POLL: begin
          polls = 0;
          // Leave the port free between polls for the other processes
          do begin
            if (polls > 0) begin
              repeat (2) @(posedge clk_fab);
            end
            register_read(command.a[11:0], 1'b1, value, error);
            polls++;
          end while ((value & command.c[31:0]) !== (command.b & command.c[31:0]) && polls < command.c[63:32]);
          if ((value & command.c[31:0]) !== (command.b & command.c[31:0])) begin
            fail($sformatf("0x%03x never read 0x%08x under mask 0x%08x (last 0x%08x)", command.a[11:0],
                           command.b, command.c[31:0], value));
          end
        end
        OP_POLL_MIN: begin
          polls = 0;
          do begin
            if (polls > 0) begin
              repeat (2) @(posedge clk_fab);
            end
            register_read(command.a[11:0], 1'b1, value, error);
            polls++;
          end while (value < command.b && polls < command.c[63:32]);
          if (value < command.b || value > command.c[31:0]) begin
            fail($sformatf("0x%03x reads %0d after %0d polls, expected %0d to %0d", command.a[11:0], value, polls,
                           command.b, command.c[31:0]));
          end else begin
            $display("Window opens with 0x%03x at %0d (from %0d) at %t", command.a[11:0], value, command.b,
                     $realtime);
          end
        end
        OP_REQ_HOLD: begin
          request_hold(command);
        end
        OP_REQ_PULSE: begin
          request_pulse(command);
        end
        OP_COMPARE: begin
          compare_slots(command);
        end
        OP_WAIT_FAB: begin
          repeat (command.b) @(posedge clk_fab);
        end
        OP_WAIT_CORE: begin
          repeat (command.b) @(posedge clk_core);
          @(posedge clk_fab);
        end
        OP_ING_WORD, OP_ING_FRAME, OP_ING_OWN, OP_ING_IDLE, OP_ING_MARK, OP_ING_HOLD, OP_ING_GATE: begin
          ingress_queue.push_back(command);
        end
        OP_OPEN_GATE: begin
          ingress_gate = command.a;
        end
        OP_WAIT_MARK: begin
          waited = 0;
          while (ingress_mark < command.a && waited < 100000) begin
            @(posedge clk_fab);
            waited++;
          end
          if (ingress_mark < command.a) begin
            fail($sformatf("ingress mark %0d never reached", command.a));
          end
        end
        OP_ING_DRAIN: begin
          while (ingress_queue.size() != 0 || !ingress_idle) @(posedge clk_fab);
        end
        OP_EXPECT: begin
          expected_queue.push_back({command.flags[0], command.c});
        end
        OP_EGR_WAIT: begin
          wait_egress_empty(command.b);
        end
        OP_EGR_LOOSE: begin
          egress_loose = command.flags[0];
          if (!egress_loose && expected_queue.size() != 0) begin
            fail("expected words left when strict checking resumes");
          end
          $display("Egress check %s at %t (%0d words seen so far)", egress_loose ? "suspended" : "resumed",
                   $realtime, egress_beats);
        end
        OP_EGR_COUNT: begin
          waited = 0;
          target = egress_beats + command.b;
          while (egress_beats < target && waited < 200000) begin
            @(posedge clk_fab);
            waited++;
          end
          if (egress_beats < target) begin
            fail($sformatf("egress never gave %0d more words", command.b));
          end
        end
        OP_EGR_GAPLESS: begin
          egress_gapless(command);
        end
        OP_EGR_FLUSH: begin
          egress_flush();
        end
        OP_EGR_STATUS: begin
          egress_status_after(command);
        end
        OP_EGR_PAUSE_AT: begin
          egress_pause_at(command);
        end
        OP_RESET_CORE: begin
          pulse_core_reset(command);
        end
        OP_RESET_FAB: begin
          pulse_fab_reset(command);
        end
        OP_HOLD_DROPS: begin
          check_hold_drops(command);
        end
        OP_PAUSER: begin
          if (command.flags[0]) begin
            pauser_min = command.a;
            pauser_max = command.b;
            pause_state = 1'b0;
            pauser_on = 1'b1;
          end else begin
            pauser_on = 1'b0;
            while (pauser_active) @(posedge clk_fab);
            register_write(ADDR_CTRL, 32'h0, 1'b0);
            pause_state = 1'b0;
            $display("EGR_PAUSE toggled %0d times", pause_toggles);
          end
        end
        OP_FIG_RATE: begin
          figure_rate(command);
        end
        OP_FIG_HOP: begin
          figure_hop(command);
        end
        OP_FIG_TIME: begin
          $display("FIGURE %s %0.1f", figure_name(command.a), $realtime);
        end
        OP_CHECK_IRQ: begin
          if (reg_irq !== command.flags[0]) begin
            fail($sformatf("reg_irq is %b, expected %b", reg_irq, command.flags[0]));
          end
        end
        OP_END: begin
          while (ingress_queue.size() != 0 || !ingress_idle) @(posedge clk_fab);
          wait_egress_empty(command.b);
          repeat (200) @(posedge clk_fab);
          finish_run();
        end
        default: begin
          fail($sformatf("bad command %0d: 0x%032x", command_index, commands[command_index]));
          finish_run();
        end
      endcase
    end
    finish_run();
  end

endmodule
