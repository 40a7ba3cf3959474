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
  localparam logic [7:0] OP_FULL_TRAIN = 8'h81;
  localparam logic [7:0] OP_IRQ_WATCH = 8'h82;
  localparam logic [7:0] OP_IRQ_BITS = 8'h83;
  localparam logic [7:0] OP_FULL_COVER = 8'h84;
  localparam logic [7:0] OP_FULL_KNOWN = 8'h85;
  localparam logic [7:0] OP_IRQ_STEADY = 8'h86;
  localparam logic [7:0] OP_MIX_TRAIN = 8'h87;
  localparam logic [7:0] OP_MIX_COVER = 8'h88;
  localparam logic [7:0] OP_CLEAR_TRAIN = 8'h89;
  localparam logic [7:0] OP_CLEAR_COVER = 8'h8A;
  localparam logic [7:0] OP_FULL_QUIET = 8'h8B;

  // Top register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_ING_STATUS = 12'h006;
  localparam logic [11:0] ADDR_DROPS = 12'h007;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h009;
  localparam logic [11:0] ADDR_EGR_STATUS = 12'h00A;
  localparam logic [11:0] ADDR_TILE0_STATUS = 12'h411;

  localparam int COMMAND_DEPTH = 65536;
  localparam int MAX_ERRORS = 20;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int PAUSE_WORDS = 2;
  localparam int PAUSE_WINDOW = 40;
  localparam int FULL_TRAIN_LIMIT = 600;
  localparam int FULL_READS_AFTER = 3;
  localparam int CLEAR_WATCH = 16;
  localparam int FAB_RESET_BLIND = 6;
  localparam int IRQ_EVENT_BOUND = 8;
  localparam int CORE_SEEN_BOUND = 8;
  localparam int HANDOVER_BOUND = 4;
  localparam int PENDING_LIMIT = 2048;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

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
  real fab_period_ns;
  int core_period_ps;
  int fab_period_ps;
  bit periods_read = 1'b0;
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

  // Interrupt monitor state, in clk_fab cycles as counted by fab_cycles at each rising edge
  logic [5:0] enable_old = 6'h0;
  logic [5:0] enable_new = 6'h0;
  longint enable_from = 0;
  longint known_from [6];
  longint known_until [6];
  int full_declared = 0;
  longint full_declared_from = 0;
  longint exact_cycle = -1;
  logic [5:0] exact_status = 6'h0;
  longint blind_until = -1;
  logic irq_previous = 1'b0;
  longint unsigned irq_decided = 0;
  longint unsigned irq_undecided = 0;
  longint unsigned irq_blind = 0;
  longint unsigned irq_mismatches = 0;
  longint last_ack_cycle = -1;
  bit irq_armed = 1'b0;
  longint irq_rise = -1;

  // What the ports tell of each bit: cycles in which it is known clear, and windows in which an event seen at a
  // port may set it
  longint clear_from [6];
  longint clear_until [6];
  bit possible_open [6];
  longint possible_until [6];
  longint last_clear_ack [6];
  longint half_write [2];
  longint half_core_seen [2];
  longint core_fall = -1;
  bit core_unsettled = 1'b0;
  bit block_open = 1'b0;
  bit abort_pending = 1'b0;
  bit abort_definite = 1'b0;
  longint abort_until = -1;
  longint unsigned irq_events [6];
  longint unsigned irq_unknown [6];
  longint unsigned irq_late = 0;

  // Undecided cycles that a later read may decide
  longint pending_cycle [$];
  logic [5:0] pending_unknown [$];
  logic [5:0] pending_enable [$];
  logic pending_irq [$];
  int full_quiet_mark = 0;
  longint pause_ack_cycle = -1;
  longint egress_last_cycle = -1;

  // EGR_FULL set-cycle coverage: EGR_STATUS at r - 2 and r - 1, IRQ_STATUS at r - 1 and r
  bit full_hit [4];
  int full_latest = -1;
  int full_earliest = -1;
  int full_last = -1;
  int full_target = -1;
  int full_misses = 0;
  int full_covered_at = 0;
  int full_reps = 0;
  bit [3:0] full_last_regions = 4'h0;
  int mix_offset = -1000;
  int mix_delay = -1;
  int mix_reps = 0;
  int mix_coincident = 0;
  int full_cover_region = -1;
  bit clear_hit [3];
  int clear_latest = -1;
  int clear_earliest = -1;
  int clear_last = -1;
  int clear_target = -1;
  int clear_misses = 0;
  int clear_reps = 0;
  bit irq_previous_reset = 1'b0;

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
    while (pending_cycle.size() != 0) begin
      irq_give_up();
    end
    $display("Egress words checked: %0d, ingress words written: %0d", egress_checked, ingress_writes);
    $display("reg_irq monitor: %0d cycles decided, %0d undecided, %0d in fabric reset windows, %0d mismatches",
             irq_decided, irq_undecided, irq_blind, irq_mismatches);
    $display("reg_irq monitor: port events that set DROP %0d, ING_HALF0 %0d, ING_HALF1 %0d, EGR_BLOCK %0d, EGR_ABORT %0d, EGR_FULL %0d",
             irq_events[0], irq_events[1], irq_events[2], irq_events[3], irq_events[4], irq_events[5]);
    $display("reg_irq monitor: %0d of the decided cycles decided by a later read", irq_late);
    $display("reg_irq monitor: undecided cycles with bit unknown, DROP %0d, ING_HALF0 %0d, ING_HALF1 %0d, EGR_BLOCK %0d, EGR_ABORT %0d, EGR_FULL %0d",
             irq_unknown[0], irq_unknown[1], irq_unknown[2], irq_unknown[3], irq_unknown[4], irq_unknown[5]);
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

  // Take the clock periods, clk_core's from +period_ns= and clk_fab's from +fab_period_ns=
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns)) begin
      fab_period_ns = 1.667;
    end
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    fab_period_ps = $rtoi(fab_period_ns * 1000.0 + 0.5);
    periods_read = 1'b1;
  end

  // Generate the clocks
  initial begin
    int high_ps;
    wait (periods_read);
    high_ps = core_period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk_core = 1'b1;
      #((core_period_ps - high_ps) * 1ps) clk_core = 1'b0;
    end
  end

  // Start clk_fab at a phase of clk_core that the seed selects
  initial begin
    int phase_ps;
    int high_ps;
    if (!$value$plusargs("seed=%d", timing_seed)) begin
      timing_seed = 1;
    end
    wait (periods_read);
    phase_ps = 300 + ((timing_seed - 1) * 613) % fab_period_ps;
    high_ps = fab_period_ps / 2;
    #(phase_ps * 1ps);
    forever begin
      #(high_ps * 1ps) clk_fab = 1'b1;
      #((fab_period_ps - high_ps) * 1ps) clk_fab = 1'b0;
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
      note_egress_word(egr_last === 1'b1);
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

  // Give the interrupt monitor its reset state
  task automatic irq_monitor_reset(input longint cycle);
    enable_old = 6'h0;
    enable_new = 6'h0;
    enable_from = cycle;
    for (int b = 0; b < 6; b++) begin
      known_from[b] = 64'h7FFF_FFFF_FFFF_FFFF;
      known_until[b] = -1;
      clear_from[b] = cycle;
      clear_until[b] = NEVER;
      possible_open[b] = 1'b0;
      possible_until[b] = -1;
      last_clear_ack[b] = cycle;
    end
    for (int h = 0; h < 2; h++) begin
      half_write[h] = -1;
      half_core_seen[h] = -1;
    end
    block_open = 1'b0;
    abort_pending = 1'b0;
    core_unsettled = 1'b0;
    full_declared = 0;
    exact_cycle = -1;
  endtask

  // Note that an event seen at a port may make bit b read set from some cycle in [low, high], or from low on
  // while the window is open. A clear known before stops at low - 1.
  task automatic irq_possible(input int b, input longint low, input longint high, input bit open);
    if (clear_until[b] >= low) begin
      clear_until[b] = low - 1;
    end
    if (open) begin
      possible_open[b] = 1'b1;
    end else if (high > possible_until[b]) begin
      possible_until[b] = high;
    end
  endtask

  task automatic irq_possible_close(input int b, input longint high);
    if (possible_open[b]) begin
      possible_open[b] = 1'b0;
      if (high > possible_until[b]) begin
        possible_until[b] = high;
      end
    end
  endtask

  // Note an event that sets bit b in a cycle of [low, high], so that the bit reads set from high on. A clearing
  // write acknowledged from low on may have come after the set, which leaves the bit unknown.
  task automatic irq_definite(input int b, input longint low, input longint high);
    irq_possible(b, low, high, 1'b0);
    irq_events[b]++;
    if (last_clear_ack[b] >= low) begin
      return;
    end
    if (!(high >= known_from[b] && high <= known_until[b])) begin
      known_from[b] = high;
      known_until[b] = NEVER;
    end
  endtask

  function automatic bit known_clear(input int b, input longint cycle);
    if (b == 5 && full_declared == 2 && cycle >= full_declared_from) begin
      return 1'b1;
    end
    return cycle >= clear_from[b] && cycle <= clear_until[b] && !known_set(b, cycle);
  endfunction

  // Decide the waiting cycles in [first, last] with bit b now known clear there. A cycle is decided low once
  // every enabled bit in it is known clear.
  task automatic irq_resolve_clear(input int b, input longint first, input longint last);
    int i;
    logic [5:0] unknown;
    i = 0;
    while (i < pending_cycle.size()) begin
      unknown = pending_unknown[i];
      if (pending_cycle[i] >= first && pending_cycle[i] <= last && unknown[b]) begin
        unknown[b] = 1'b0;
        pending_unknown[i] = unknown;
        if (unknown == 6'h0) begin
          irq_decided++;
          irq_late++;
          if (pending_irq[i] !== 1'b0) begin
            irq_mismatches++;
            fail($sformatf("reg_irq is %b in clk_fab cycle %0d, expected 0 from IRQ_ENABLE 0x%02x and the status read later",
                           pending_irq[i], pending_cycle[i] + 1, pending_enable[i]));
          end
          pending_cycle.delete(i);
          pending_unknown.delete(i);
          pending_enable.delete(i);
          pending_irq.delete(i);
          continue;
        end
      end
      i++;
    end
  endtask

  // Count a cycle that stays undecided
  task automatic irq_give_up();
    logic [5:0] unknown;
    irq_undecided++;
    unknown = pending_unknown[0];
    for (int b = 0; b < 6; b++) begin
      if (unknown[b]) begin
        irq_unknown[b]++;
      end
    end
    void'(pending_cycle.pop_front());
    void'(pending_unknown.pop_front());
    void'(pending_enable.pop_front());
    void'(pending_irq.pop_front());
  endtask

  initial irq_monitor_reset(0);

  function automatic logic [5:0] enable_at(input longint cycle);
    return (cycle >= enable_from) ? enable_new : enable_old;
  endfunction

  function automatic bit known_set(input int b, input longint cycle);
    if (b == 5 && full_declared != 0 && cycle >= full_declared_from) begin
      return full_declared == 1;
    end
    return cycle >= known_from[b] && cycle <= known_until[b];
  endfunction

  // Record what a register transfer of the bench tells about IRQ_ENABLE and IRQ_STATUS. A read returns the
  // value of the cycle before reg_ack, and a write takes effect at the end of that cycle.
  task automatic note_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] value, input longint ack);
    longint settled;
    longint first_clear;
    if (write && address == ADDR_IRQ_ENABLE) begin
      enable_old = enable_at(ack - 1);
      enable_new = data[5:0];
      enable_from = ack;
    end
    if (write && address == ADDR_IRQ_STATUS) begin
      for (int b = 0; b < 6; b++) begin
        if (data[b] && known_until[b] > ack - 1) begin
          known_until[b] = ack - 1;
        end

        // The clear holds from the ack on unless an event may set the bit from that cycle on
        if (data[b]) begin
          last_clear_ack[b] = ack;
          if (!possible_open[b] && possible_until[b] < ack) begin
            if (!(ack >= clear_from[b] && ack <= clear_until[b])) begin
              clear_from[b] = ack;
            end
            clear_until[b] = NEVER;
          end else if (clear_until[b] >= ack) begin
            clear_until[b] = ack - 1;
          end
        end
      end
    end
    if (!write && address == ADDR_IRQ_STATUS && !$isunknown(value[5:0])) begin
      exact_cycle = ack - 1;
      exact_status = value[5:0];
      for (int b = 0; b < 6; b++) begin
        if (value[b] && !(ack - 1 >= known_from[b] && ack - 1 <= known_until[b])) begin
          known_from[b] = ack - 1;
          known_until[b] = 64'h7FFF_FFFF_FFFF_FFFF;
        end

        // A bit read clear was clear since its last clearing write, since a set bit stays set until then
        if (!value[b]) begin
          irq_resolve_clear(b, last_clear_ack[b], ack - 1);
        end

        // A bit read clear stays clear while no event may set it
        if (!value[b] && !possible_open[b] && possible_until[b] < ack - 1) begin
          if (!(ack - 1 >= clear_from[b] && ack - 1 <= clear_until[b])) begin
            clear_from[b] = ack - 1;
          end
          clear_until[b] = NEVER;
        end
      end
    end

    // EGR_STATUS below 0xF with the reader paused since the last word was below 0xF in every cycle since then,
    // since regions return only as they are read, so EGR_FULL was not set in that time. With every expected
    // word out and no ingress write waiting, no region can go to the fabric until the next ingress write.
    if (!write && address == ADDR_EGR_STATUS && !$isunknown(value[3:0]) && value[3:0] != 4'hF) begin
      if (pause_armed && core_fall < pause_ack_cycle && pause_ack_cycle >= 0) begin
        settled = pause_ack_cycle + PAUSE_WORDS;
        if (egress_last_cycle > settled) begin
          settled = egress_last_cycle;
        end
        settled = settled + 2;
        if (ack - 1 >= settled && clear_until[5] >= settled && clear_from[5] <= ack - 1) begin
          first_clear = (clear_from[5] > settled) ? clear_from[5] : settled;
          irq_resolve_clear(5, first_clear, ack - 1);
          if (clear_until[5] < ack - 1) begin
            clear_until[5] = ack - 1;
          end
        end
      end
      if (!egress_loose && expected_queue.size() == 0 && ingress_queue.size() == 0 && ingress_idle && !core_unsettled) begin
        irq_possible_close(5, ack - 1);
      end
    end

    // EGR_STATUS at 0xF sets EGR_FULL in the cycle that the read returns, outside a core reset
    if (!write && address == ADDR_EGR_STATUS && value[3:0] === 4'hF && !core_unsettled && rst_core_n === 1'b1) begin
      irq_events[5]++;
      if (!(ack >= known_from[5] && ack <= known_until[5])) begin
        known_from[5] = ack;
        known_until[5] = NEVER;
      end
    end

    // A half that reads as the fabric's well after the last write into it gets no more returns until the next
    // write. It returned, and set its ING_HALF bit, if a read since that write showed it with the core.
    if (!write && address == ADDR_ING_STATUS && !$isunknown(value[1:0])) begin
      for (int h = 0; h < 2; h++) begin
        if (value[h]) begin
          half_core_seen[h] = ack - 1;
        end else if (possible_open[1 + h] && !core_unsettled && ack - 1 >= half_write[h] + HANDOVER_BOUND) begin
          if (half_core_seen[h] >= 0 && half_core_seen[h] > core_fall) begin
            irq_definite(1 + h, half_core_seen[h] + 1, ack - 1 + IRQ_EVENT_BOUND);
          end
          irq_possible_close(1 + h, ack - 1 + IRQ_EVENT_BOUND);
          half_core_seen[h] = -1;
        end
      end
    end

    // An access that needs the core answered without reg_err shows that the fabric sees the core out of reset
    if (core_unsettled && rst_core_n === 1'b1 && (address >= 12'h400 || (write && address == 12'h005))) begin
      core_unsettled = 1'b0;
    end
  endtask

  // Note an ingress write on the port in cycle fab_cycles, which the writer drives before that edge. A write
  // that the case expects to be dropped sets DROP, and one that it expects to be taken sets nothing, unless a
  // core reset may be seen. A taken write hands its half to the core only if it is the half's last word, and
  // any other write may, so the half may then return and set its ING_HALF bit until a read shows it with the
  // fabric.
  task automatic note_ingress_word(input bit half, input bit taken, input bit dropped, input bit handover);
    longint cycle;
    bit settled;
    cycle = longint'(fab_cycles);
    settled = !core_unsettled && rst_core_n === 1'b1;
    half_write[half] = cycle;
    half_core_seen[half] = (taken && handover && settled) ? cycle : -1;
    if (!taken || handover || !settled) begin
      irq_possible(1 + half, cycle - 1, NEVER, 1'b1);
    end
    if (full_quiet_mark <= ingress_mark) begin
      irq_possible(5, cycle - 1, NEVER, 1'b1);
    end
    if (dropped && settled) begin
      irq_definite(0, cycle - 1, cycle + IRQ_EVENT_BOUND);
    end else if (!taken || !settled) begin
      irq_possible(0, cycle - 1, cycle + IRQ_EVENT_BOUND, 1'b0);
    end
  endtask

  // Note an egress word at this edge. A word with egr_last sets EGR_BLOCK.
  task automatic note_egress_word(input bit last);
    longint cycle;
    cycle = longint'(fab_cycles);
    egress_last_cycle = cycle;
    if (last) begin
      irq_definite(3, cycle - 1, cycle + IRQ_EVENT_BOUND);
      abort_definite = 1'b0;
    end
    block_open = !last;
  endtask

  // Note the fall of rst_core_n. EGR_ABORT may set until the fabric has seen the reset, and it sets if a
  // block was open on the port then. The block stays open only while no word with egr_last leaves.
  task automatic note_core_reset();
    core_fall = longint'(fab_cycles);
    core_unsettled = 1'b1;
    abort_pending = 1'b1;
    abort_definite = block_open;
    abort_until = core_fall + CORE_SEEN_BOUND + IRQ_EVENT_BOUND;
    irq_possible(4, core_fall - 1, abort_until, 1'b0);
  endtask

  // Compare reg_irq with what the bench knows in every clk_fab cycle. reg_irq comes from a flop, so the value
  // of cycle k - 1 is judged from the enable and status of cycle k - 2, which every transfer has recorded by
  // the edge that ends cycle k - 1.
  logic irq_history [256];

  always @(posedge clk_fab) begin
    longint cycle;
    longint state;
    logic [5:0] enable;
    bit decided;
    bit any_set;
    bit all_clear;
    logic [5:0] unknown;
    logic expected;
    cycle = longint'(fab_cycles);
    while (pending_cycle.size() != 0 && pending_cycle[0] < cycle - PENDING_LIMIT) begin
      irq_give_up();
    end
    irq_history[cycle % 256] = reg_irq;
    if (irq_armed && irq_rise < 0 && reg_irq === 1'b1) begin
      irq_rise = cycle;
    end

    // Start a blind window at the first low edge of rst_fab_n, after which everything is at its reset value
    if (rst_fab_n !== 1'b1 && irq_previous_reset) begin
      blind_until = cycle + FAB_RESET_BLIND;
      irq_monitor_reset(cycle);
    end
    irq_previous_reset = rst_fab_n === 1'b1;

    // Settle EGR_ABORT once the fabric must have seen the core reset. A cut block is discarded, so the next
    // word starts a new one.
    if (abort_pending && cycle >= abort_until) begin
      abort_pending = 1'b0;
      if (abort_definite) begin
        irq_definite(4, core_fall - 1, abort_until);
      end
      block_open = 1'b0;
    end

    if (checks_on && cycle >= 2) begin
      state = cycle - 2;
      if (cycle - 1 <= blind_until) begin
        irq_blind++;
      end else begin
        enable = enable_at(state);
        decided = 1'b1;
        any_set = 1'b0;
        all_clear = 1'b1;
        for (int b = 0; b < 6; b++) begin
          if (enable[b] && known_set(b, state)) begin
            any_set = 1'b1;
          end
          if (enable[b] && !known_clear(b, state)) begin
            all_clear = 1'b0;
          end
        end
        if (state == exact_cycle) begin
          expected = (exact_status & enable) != 6'h0;
        end else if (enable == 6'h0) begin
          expected = 1'b0;
        end else if (any_set) begin
          expected = 1'b1;
        end else if (all_clear) begin
          expected = 1'b0;
        end else begin
          decided = 1'b0;
        end
        if (!decided) begin
          unknown = 6'h0;
          for (int b = 0; b < 6; b++) begin
            if (enable[b] && !known_clear(b, state)) begin
              unknown[b] = 1'b1;
            end
          end
          pending_cycle.push_back(state);
          pending_unknown.push_back(unknown);
          pending_enable.push_back(enable);
          pending_irq.push_back(irq_previous);
        end else begin
          irq_decided++;
          if (irq_previous !== expected) begin
            irq_mismatches++;
            fail($sformatf("reg_irq is %b in clk_fab cycle %0d, expected %b from IRQ_ENABLE 0x%02x and the status known in cycle %0d",
                           irq_previous, cycle - 1, expected, enable, state));
          end
        end
      end
    end
    irq_previous = reg_irq;
  end

  // Wait for an ingress mark at a rising edge, and give that edge's cycle
  task automatic wait_mark_edge(input int unsigned mark, output longint mark_cycle);
    int unsigned waited;
    waited = 0;
    @(posedge clk_fab);
    while (ingress_mark < mark && waited < 100000) begin
      @(posedge clk_fab);
      waited++;
    end
    if (ingress_mark < mark) begin
      fail($sformatf("EGR_FULL step: ingress mark %0d never reached", mark));
    end
    mark_cycle = longint'(fab_cycles);
  endtask

  // Arm the search for the first cycle with reg_irq high, which must not be high yet
  task automatic arm_rise(input string what);
    irq_rise = -1;
    irq_armed = 1'b1;
    if (reg_irq !== 1'b0) begin
      fail($sformatf("EGR_FULL step: reg_irq is %b before %s", reg_irq, what));
    end
  endtask

  task automatic wait_rise(input longint limit_cycle);
    while (irq_rise < 0 && longint'(fab_cycles) < limit_cycle) @(posedge clk_fab);
    irq_armed = 1'b0;
  endtask

  // Read one register back to back while the fourth egress region goes to the fabric, with IRQ_ENABLE bit 5
  // alone set. With r the first cycle with reg_irq high, c = r - 2: EGR_STATUS reads acked up to r - 2 must
  // read less than 0xF and from r - 1 on 0xF, IRQ_STATUS reads acked up to r - 1 must read EGR_FULL clear
  // and from r on set. The train is aimed from the last repetition at the ack that is still missing.
  task automatic full_train(input command_t command);
    longint mark_cycle;
    longint start_edge;
    longint target_ack;
    longint r;
    longint acks [$];
    logic [31:0] values [$];
    logic [31:0] value;
    logic [11:0] address;
    bit error;
    bit egress;
    int target;
    int offset;
    int predicted;
    string text;

    wait_mark_edge(command.a, mark_cycle);
    // Aim at the first ack still missing, or at each register in turn once all are hit
    target = -1;
    for (int t = 3; t >= 0; t--) begin
      if (!full_hit[t]) begin
        target = t;
      end
    end
    if (target < 0) begin
      target = (full_reps % 2 == 0) ? 0 : 2;
    end
    egress = target < 2;
    address = egress ? ADDR_EGR_STATUS : ADDR_IRQ_STATUS;

    // Predict r from the rises seen so far, since the phase of the two clocks moves it by a cycle. While both
    // acks of a pair are missing, aim at the earlier one with the latest rise and at the later one with the
    // earliest, so that a miss lands on the other ack of the pair. For the last ack of a pair, take the last
    // rise, and the other extreme after each miss. Acks are four cycles apart.
    full_misses = (target == full_target) ? full_misses + 1 : 0;
    full_target = target;
    if (!full_hit[target ^ 1]) begin
      predicted = (target == 0 || target == 2) ? full_latest : full_earliest;
    end else if (full_misses % 2 == 0) begin
      predicted = full_last;
    end else begin
      predicted = (full_last == full_latest) ? full_earliest : full_latest;
    end
    start_edge = mark_cycle + 1;
    if (full_reps > 0) begin
      target_ack = mark_cycle + predicted + ((target == 0) ? -2 : (target == 3) ? 0 : -1);
      while ((((target_ack - start_edge - 2) % 4) + 4) % 4 != 0) begin
        start_edge++;
      end
    end
    while (longint'(fab_cycles) < start_edge - 1) @(posedge clk_fab);
    arm_rise("the fourth region is handed over");

    // Read until a few acks after the rise
    forever begin
      register_transfer(1'b0, address, 32'h0, value, error);
      if (error) begin
        fail($sformatf("EGR_FULL step: read of 0x%03x answered reg_err", address));
      end
      acks.push_back(last_ack_cycle);
      values.push_back(value);
      if (irq_rise >= 0 && last_ack_cycle >= irq_rise + 4 * FULL_READS_AFTER) begin
        break;
      end
      if (last_ack_cycle > mark_cycle + FULL_TRAIN_LIMIT) begin
        break;
      end
    end
    irq_armed = 1'b0;
    if (irq_rise < 0) begin
      fail($sformatf("EGR_FULL step: reg_irq never rose within %0d cycles of the last ingress word, with IRQ_ENABLE bit 5 set",
                     FULL_TRAIN_LIMIT));
      return;
    end
    r = irq_rise;

    // Judge every read against r
    text = "";
    foreach (acks[i]) begin
      offset = int'(acks[i] - r);
      if (offset >= -8) begin
        text = $sformatf("%s %0d", text, offset);
      end
      if (egress) begin
        if (acks[i] <= r - 2 && value_is_full(values[i])) begin
          fail($sformatf("EGR_FULL set late: EGR_STATUS reads 0x%0x with reg_ack in cycle r%0d, r being the first cycle with reg_irq high",
                         values[i], offset));
        end else if (acks[i] >= r - 1 && !value_is_full(values[i])) begin
          fail($sformatf("EGR_FULL set early or reg_irq late: EGR_STATUS reads 0x%0x with reg_ack in cycle r%0d, expected 0xF",
                         values[i], offset));
        end
        if (acks[i] <= r - 2 && $countones(values[i][3:0]) == 3) begin
          full_last_regions = ~values[i][3:0];
        end
        if (offset == -2) full_hit[0] = 1'b1;
        if (offset == -1) full_hit[1] = 1'b1;
      end else begin
        if (acks[i] <= r - 1 && values[i][5] !== 1'b0) begin
          fail($sformatf("EGR_FULL set early or reg_irq late: IRQ_STATUS reads 0x%02x with reg_ack in cycle r%0d, expected bit 5 clear",
                         values[i], offset));
        end else if (acks[i] >= r && values[i][5] !== 1'b1) begin
          fail($sformatf("EGR_FULL set late: IRQ_STATUS reads 0x%02x with reg_ack in cycle r+%0d, expected bit 5 set",
                         values[i], offset));
        end
        if (offset == -1) full_hit[2] = 1'b1;
        if (offset == 0) full_hit[3] = 1'b1;
      end
    end

    // Bit 5 stays set from c + 1 = r - 1 while the regions stay full
    if (!(r - 1 >= known_from[5] && r - 1 <= known_until[5])) begin
      known_from[5] = r - 1;
      known_until[5] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (full_reps == 0 && full_latest < 0) begin
      full_latest = int'(r - mark_cycle);
      full_earliest = int'(r - mark_cycle);
    end
    if (int'(r - mark_cycle) > full_latest) begin
      full_latest = int'(r - mark_cycle);
    end
    if (int'(r - mark_cycle) < full_earliest) begin
      full_earliest = int'(r - mark_cycle);
    end
    full_last = int'(r - mark_cycle);
    full_reps++;
    if (full_covered_at == 0 && full_hit[0] && full_hit[1] && full_hit[2] && full_hit[3]) begin
      full_covered_at = full_reps;
    end
    $display("EGR_FULL set, repetition %0d: reg_irq rose %0d cycles after the last ingress word, %0d reads of %s, those near r acked at r plus%s",
             full_reps, r - mark_cycle, acks.size(), egress ? "EGR_STATUS" : "IRQ_STATUS", text);
  endtask

  function automatic bit value_is_full(input logic [31:0] value);
    return value[3:0] === 4'hF;
  endfunction

  // Demand that every critical ack was hit and that the fourth region was seen. flags[1] asks for a fourth
  // region other than the last group's.
  task automatic full_cover(input command_t command);
    string names [4];
    int region;
    names[0] = "EGR_STATUS at r - 2";
    names[1] = "EGR_STATUS at r - 1";
    names[2] = "IRQ_STATUS at r - 1";
    names[3] = "IRQ_STATUS at r";
    for (int t = 0; t < 4; t++) begin
      if (!full_hit[t]) begin
        fail($sformatf("EGR_FULL set cycle unchecked: no read of %s in %0d repetitions", names[t], full_reps));
      end
    end
    region = -1;
    for (int b = 0; b < 4; b++) begin
      if (full_last_regions == 4'(1 << b)) begin
        region = b;
      end
    end
    if (region < 0) begin
      fail("EGR_FULL set cycle: the region handed over last was never seen");
    end else if (command.flags[1] && region == full_cover_region) begin
      fail($sformatf("EGR_FULL set cycle: region %0d was last again, where another order was wanted", region));
    end
    $display("EGR_FULL set cycle: %0d repetitions, reads hit r - 2 %b, r - 1 %b (EGR_STATUS), r - 1 %b, r %b (IRQ_STATUS), all four by repetition %0d, region %0d handed over last",
             full_reps, full_hit[0], full_hit[1], full_hit[2], full_hit[3], full_covered_at, region);
    for (int t = 0; t < 4; t++) begin
      full_hit[t] = 1'b0;
    end
    full_reps = 0;
    full_covered_at = 0;
    full_last_regions = 4'h0;
    full_cover_region = region;
  endtask

  // Read IRQ_STATUS back to back while the ack stays at or before a cycle, and keep the acks and values
  task automatic status_reads(input longint last_ack, inout longint acks [$], inout logic [31:0] values [$]);
    logic [31:0] value;
    bit error;
    longint next;
    next = (acks.size() == 0) ? longint'(fab_cycles) + 3 : acks[acks.size() - 1] + 4;
    while (next <= last_ack) begin
      register_transfer(1'b0, ADDR_IRQ_STATUS, 32'h0, value, error);
      if (error) begin
        fail("EGR_FULL step: read of IRQ_STATUS answered reg_err");
      end
      acks.push_back(last_ack_cycle);
      values.push_back(value);
      next = last_ack_cycle + 4;
    end
  endtask

  // Judge IRQ_STATUS reads against r: bit 5 clear up to r - 1 and set from r on
  task automatic judge_status_reads(input longint acks [$], input logic [31:0] values [$], input longint r,
                                    input string what);
    foreach (acks[i]) begin
      if (acks[i] <= r - 1 && values[i][5] !== 1'b0) begin
        fail($sformatf("EGR_FULL set early or reg_irq late (%s): IRQ_STATUS reads 0x%02x with reg_ack in cycle %s, expected bit 5 clear",
                       what, values[i], cycle_from_r(acks[i] - r)));
      end else if (acks[i] >= r && values[i][5] !== 1'b1) begin
        fail($sformatf("EGR_FULL set late (%s): IRQ_STATUS reads 0x%02x with reg_ack in cycle %s, expected bit 5 set",
                       what, values[i], cycle_from_r(acks[i] - r)));
      end
    end
  endtask

  function automatic string cycle_from_r(input longint offset);
    if (offset < 0) begin
      return $sformatf("r%0d", offset);
    end
    return $sformatf("r+%0d", offset);
  endfunction

  // Clear EGR_FULL with a write aimed at reg_ack in r - 2, r - 1 or r of the fill, IRQ_ENABLE 0x20 alone.
  // EGR_STATUS reads 0xF from cycle c = r - 2 on, so the write at r - 1 and r meets a cycle with 0xF before
  // its reg_ack and must leave the bit set, and the one at r - 2 takes effect before the set of cycle c.
  // Each leaves reg_irq low up to r - 1 and high from r on, with r as in a fill without the write.
  task automatic clear_train(input command_t command);
    longint mark_cycle;
    longint target_ack;
    longint ack;
    longint r;
    logic [31:0] value;
    bit error;
    int target;
    int predicted;
    int offset;
    int rise;
    longint acks [$];
    logic [31:0] values [$];

    wait_mark_edge(command.a, mark_cycle);
    if (clear_latest < 0 && full_latest >= 0) begin
      clear_latest = full_latest;
      clear_earliest = full_earliest;
      clear_last = full_last;
    end
    arm_rise("the fourth region is handed over");

    // Aim at the first ack still missing, or at each in turn once all are hit. The first fill of a run only
    // measures r.
    target = -1;
    for (int t = 2; t >= 0; t--) begin
      if (!clear_hit[t]) begin
        target = t;
      end
    end
    if (target < 0) begin
      target = clear_reps % 3;
    end
    clear_misses = (target == clear_target) ? clear_misses + 1 : 0;
    clear_target = target;

    // The rise moves by a cycle between fills with the phase of the two clocks, in a pattern that a fixed
    // choice can follow in step, so after a miss the prediction is drawn from the rises seen so far
    if (clear_misses == 0) begin
      predicted = clear_last;
    end else begin
      predicted = int'(draw(clear_earliest, clear_latest));
    end
    ack = -1;
    if (clear_latest >= 0) begin
      target_ack = mark_cycle + predicted + target - 2;

      // Read IRQ_STATUS up to the write, which then follows the last read's ack by four cycles
      while ((((target_ack - longint'(fab_cycles) - 3) % 4) + 4) % 4 != 0) @(posedge clk_fab);
      status_reads(target_ack - 4, acks, values);
      while (longint'(fab_cycles) < target_ack - 3) @(posedge clk_fab);
      register_transfer(1'b1, ADDR_IRQ_STATUS, 32'h20, value, error);
      ack = last_ack_cycle;
      if (error) begin
        fail("EGR_FULL clear: write of 0x20 to IRQ_STATUS answered reg_err");
      end
    end
    wait_rise(mark_cycle + FULL_TRAIN_LIMIT);
    if (irq_rise < 0) begin
      fail($sformatf("EGR_FULL clear: reg_irq never rose within %0d cycles of the last ingress word, with IRQ_ENABLE 0x20",
                     FULL_TRAIN_LIMIT));
      return;
    end
    r = irq_rise;
    judge_status_reads(acks, values, r, "before the clearing write");

    // Check reg_irq high in every cycle from r on, then read bit 5 set
    while (longint'(fab_cycles) < r + CLEAR_WATCH) @(posedge clk_fab);
    for (longint k = r; k < r + CLEAR_WATCH; k++) begin
      if (irq_history[k % 256] !== 1'b1) begin
        fail($sformatf("reg_irq is %b in cycle r+%0d after a write of 0x20 to IRQ_STATUS with reg_ack in cycle %s, r being the first cycle with reg_irq high; EGR_FULL was cleared",
                       irq_history[k % 256], k - r, cycle_from_r(ack - r)));
        break;
      end
    end
    register_transfer(1'b0, ADDR_IRQ_STATUS, 32'h0, value, error);
    if (error || value[5] !== 1'b1) begin
      fail($sformatf("EGR_FULL clear: IRQ_STATUS reads 0x%02x after a write of 0x20 with reg_ack in cycle %s, expected bit 5 set",
                     value, cycle_from_r(ack - r)));
    end

    // Bit 5 stays set from c + 1 = r - 1 while the regions stay full
    if (!(r - 1 >= known_from[5] && r - 1 <= known_until[5])) begin
      known_from[5] = r - 1;
      known_until[5] = NEVER;
    end
    rise = int'(r - mark_cycle);
    if (clear_latest < 0) begin
      clear_latest = rise;
      clear_earliest = rise;
    end
    if (rise > clear_latest) begin
      clear_latest = rise;
    end
    if (rise < clear_earliest) begin
      clear_earliest = rise;
    end
    clear_last = rise;
    clear_reps++;
    if (ack < 0) begin
      $display("EGR_FULL clear, repetition %0d: reg_irq rose %0d cycles after the last ingress word, no write aimed yet",
               clear_reps, rise);
    end else begin
      offset = int'(ack - r);
      if (offset >= -2 && offset <= 0) begin
        clear_hit[offset + 2] = 1'b1;
      end
      $display("EGR_FULL clear, repetition %0d: reg_irq rose %0d cycles after the last ingress word, write of 0x20 acked at %s, aimed at %s",
               clear_reps, rise, cycle_from_r(offset), cycle_from_r(target - 2));
    end
  endtask

  task automatic clear_cover();
    for (int t = 0; t < 3; t++) begin
      if (!clear_hit[t]) begin
        fail($sformatf("EGR_FULL clear at the set edge unchecked: no write of 0x20 acked at r - %0d in %0d repetitions",
                       2 - t, clear_reps));
      end
    end
    $display("EGR_FULL clear at the set edge: %0d repetitions, writes acked at r - 2 %b, r - 1 %b, r %b",
             clear_reps, clear_hit[0], clear_hit[1], clear_hit[2]);
    for (int t = 0; t < 3; t++) begin
      clear_hit[t] = 1'b0;
    end
    clear_reps = 0;
  endtask

  // Write a register and check reg_irq in the ack cycle W (old value) and in the next cycles (new value)
  task automatic irq_watch(input command_t command);
    logic [31:0] value;
    bit error;
    longint ack;
    register_transfer(1'b1, command.a[11:0], command.b, value, error);
    ack = last_ack_cycle;
    if (error) begin
      fail($sformatf("EGR_FULL step: write of 0x%02x to 0x%03x answered reg_err", command.b, command.a[11:0]));
    end
    repeat (command.c[15:0] + 1) @(posedge clk_fab);
    for (longint k = ack; k <= ack + command.c[15:0]; k++) begin
      if (irq_history[k % 256] !== ((k == ack) ? command.flags[0] : command.flags[1])) begin
        fail($sformatf("reg_irq is %b in cycle W+%0d after the write of 0x%02x to 0x%03x with reg_ack in cycle W, expected %b",
                       irq_history[k % 256], k - ack, command.b, command.a[11:0],
                       (k == ack) ? command.flags[0] : command.flags[1]));
        break;
      end
    end
  endtask

  // Check reg_irq in each of the next cycles
  task automatic irq_steady(input command_t command);
    for (int k = 0; k < command.b; k++) begin
      @(posedge clk_fab);
      if (reg_irq !== command.flags[0]) begin
        fail($sformatf("reg_irq is %b in cycle %0d of %0d, expected %b throughout", reg_irq, k, command.b,
                       command.flags[0]));
        break;
      end
    end
  endtask

  // Read a register and judge each bit under the mask on its own
  task automatic irq_bits(input command_t command);
    logic [31:0] value;
    bit error;
    string names [6];
    names[0] = "DROP";
    names[1] = "ING_HALF0";
    names[2] = "ING_HALF1";
    names[3] = "EGR_BLOCK";
    names[4] = "EGR_ABORT";
    names[5] = "EGR_FULL";
    register_read(command.a[11:0], 1'b0, value, error);
    if (error) begin
      fail($sformatf("EGR_FULL step: read of 0x%03x answered reg_err", command.a[11:0]));
      return;
    end
    for (int b = 0; b < 32; b++) begin
      if (command.c[b] && value[b] !== command.b[b]) begin
        fail($sformatf("EGR_FULL step: bit %0d%s of 0x%03x reads %b, expected %b", b,
                       (b < 6) ? {" ", names[b]} : "", command.a[11:0], value[b], command.b[b]));
      end
    end
  endtask

  // Bring the fourth region to the fabric with one dropped ingress write aimed at the cycle in which EGR_FULL
  // sets, then measure the delay from a dropped write to DROP with reg_irq on DROP alone. a is the mark after
  // the frame's last word and b the word, in the frame's second half, that the dropped writes use.
  task automatic mix_train(input command_t command);
    longint mark_cycle;
    longint aim_edge;
    longint write_edge;
    longint r;
    longint probe_edge;
    logic [31:0] value;
    bit error;
    command_t drop;
    int delay;
    longint acks [$];
    logic [31:0] values [$];

    drop = '0;
    drop.op = OP_ING_WORD;
    drop.flags = 8'h5;  // in the frame's halves, dropped
    drop.a = command.b[15:0];
    drop.c = 64'hD0D0_0000_0000_0000 | command.b;

    wait_mark_edge(command.a, mark_cycle);
    arm_rise("the fourth region is handed over");

    // Read IRQ_STATUS up to the aimed write and on until reg_irq has risen. A write queued at edge e is on the
    // port at edge e + 1.
    aim_edge = -1;
    write_edge = -1;
    if (mix_offset > -1000 && mix_delay >= 0) begin
      aim_edge = mark_cycle + mix_offset - 1 - mix_delay - 1;
      if (aim_edge > mark_cycle) begin
        status_reads(aim_edge - 1, acks, values);
        while (longint'(fab_cycles) < aim_edge) @(posedge clk_fab);
        ingress_queue.push_back(128'(drop));
        write_edge = longint'(fab_cycles) + 1;
      end
    end
    while (irq_rise < 0 && longint'(fab_cycles) < mark_cycle + FULL_TRAIN_LIMIT) begin
      status_reads(longint'(fab_cycles) + 3, acks, values);
    end
    wait_rise(mark_cycle + FULL_TRAIN_LIMIT);
    if (irq_rise < 0) begin
      fail("EGR_FULL mix: reg_irq never rose with IRQ_ENABLE bit 5 set");
      return;
    end
    r = irq_rise;
    judge_status_reads(acks, values, r, "DROP aimed at the set");
    if (int'(r - mark_cycle) > mix_offset) begin
      mix_offset = int'(r - mark_cycle);
    end

    // Clear DROP, enable it alone and time one more dropped write
    register_write(ADDR_IRQ_STATUS, 32'h1, 1'b0);
    register_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
    repeat (3) @(posedge clk_fab);
    arm_rise("the dropped write that measures DROP's delay");
    probe_edge = longint'(fab_cycles);
    ingress_queue.push_back(128'(drop));
    wait_rise(probe_edge + 40);
    if (irq_rise < 0) begin
      fail("EGR_FULL mix: reg_irq never rose for a dropped write with IRQ_ENABLE bit 0 alone");
      return;
    end
    delay = int'(irq_rise - 1 - (probe_edge + 1));
    if (mix_delay >= 0 && delay != mix_delay) begin
      fail($sformatf("EGR_FULL mix: DROP sets %0d cycles after its write, %0d before", delay, mix_delay));
    end
    mix_delay = delay;
    mix_reps++;
    if (write_edge < 0) begin
      $display("EGR_FULL mix, repetition %0d: EGR_FULL set in cycle %0d, DROP sets %0d cycles after a dropped write, no write aimed yet",
               mix_reps, r - 1, delay);
    end else begin
      if (write_edge + delay == r - 1) begin
        mix_coincident++;
      end
      $display("EGR_FULL mix, repetition %0d: EGR_FULL set in cycle %0d, DROP set in cycle %0d (write %0d + %0d)%s",
               mix_reps, r - 1, write_edge + delay, write_edge, delay,
               (write_edge + delay == r - 1) ? ", the same cycle" : "");
    end
  endtask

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
      last_ack_cycle = longint'(fab_cycles);
      if (!error) begin
        note_transfer(write, address, data, read_data, last_ack_cycle);
      end
    end

    // Start or end the pause count at the reg_ack of a CTRL write
    if (write && address == ADDR_CTRL && reg_ack === 1'b1 && !error) begin
      if (data[0] && !pause_armed) begin
        pause_armed = 1'b1;
        pause_overrun = 1'b0;
        pause_ack_time = $realtime;
        pause_ack_cycle = last_ack_cycle;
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
            note_ingress_word(ing_addr[8], item.flags[1], item.flags[2], item.flags[3]);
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
            if (ingress_mark == full_quiet_mark) begin
              irq_possible(5, longint'(fab_cycles) - 2, NEVER, 1'b1);
            end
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
              note_ingress_word(ing_addr[8], 1'b0, 1'b0, 1'b0);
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
    note_core_reset();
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
      default: return (code > 200) ? $sformatf("ring_rate_even%0d", code - 200)
                    : (code > 100) ? $sformatf("ring_rate_odd%0d", code - 100) : "unnamed";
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
    $display("Minimum %s %0.3f", figure_name(command.a), real'(command.b[31:16]) / 1000.0);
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
    int case_file;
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

    // Take the case written for the clock periods of the run
    wait (periods_read);
    file_name = $sformatf("tests/cases/%s/%0d_%0d/commands.hex", test_name, core_period_ps, fab_period_ps);
    case_file = $fopen(file_name, "r");
    if (case_file == 0) begin
      $display("ERROR: no case %s for clk_core at %0d ps and clk_fab at %0d ps: %s not found", test_name,
               core_period_ps, fab_period_ps, file_name);
      $display("BENCH FAIL (no case for the clock periods)");
      $finish;
      #1;
    end
    $fclose(case_file);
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
    $display("Run %s: %s, clk_core period %0.3f ns, clk_fab period %0.3f ns, seed %0d, watchdog %0d clk_fab cycles",
             test_name, file_name, core_period_ns, fab_period_ns, timing_seed, watchdog_limit);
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
        OP_FULL_TRAIN: begin
          full_train(command);
        end
        OP_FULL_COVER: begin
          full_cover(command);
        end
        OP_IRQ_WATCH: begin
          irq_watch(command);
        end
        OP_IRQ_STEADY: begin
          irq_steady(command);
        end
        OP_IRQ_BITS: begin
          irq_bits(command);
        end
        OP_FULL_KNOWN: begin
          @(posedge clk_fab);
          full_declared = command.flags;
          full_declared_from = longint'(fab_cycles);
        end
        OP_MIX_TRAIN: begin
          mix_train(command);
        end
        OP_FULL_QUIET: begin
          while (ingress_queue.size() != 0 || !ingress_idle) @(posedge clk_fab);
          full_quiet_mark = command.a;
        end
        OP_CLEAR_TRAIN: begin
          clear_train(command);
        end
        OP_CLEAR_COVER: begin
          clear_cover();
        end
        OP_MIX_COVER: begin
          if (mix_coincident == 0) begin
            fail($sformatf("EGR_FULL mix: DROP never set in the cycle in which EGR_FULL set, in %0d repetitions", mix_reps));
          end
          $display("EGR_FULL mix: DROP and EGR_FULL set in the same cycle in %0d of %0d repetitions", mix_coincident,
                   mix_reps);
          mix_reps = 0;
          mix_coincident = 0;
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
