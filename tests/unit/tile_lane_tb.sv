// MAC lane and readout unit testbench

module tile_lane_tb;
  import tile_pkg::*;

  localparam int LANES = 6;
  localparam int HISTORY = 16;
  localparam int CONFIGS = 3;
  localparam longint TWO_39 = 64'sd1 <<< 39;
  localparam longint TWO_40 = 64'sd1 <<< 40;
  localparam longint FULL_SCALE = 64'sd1 <<< 30;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk_core = ~clk_core;

  // Lane stimulus
  logic               issue [LANES];
  logic signed [15:0] x [LANES];
  logic signed [15:0] w [LANES];
  logic               negate [LANES];
  logic               clear [LANES];
  logic signed [43:0] value [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tile_mac_lane u_lane (
      .clk_core (clk_core),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .issue    (issue[lane]),
      .x        (x[lane]),
      .w        (w[lane]),
      .negate   (negate[lane]),
      .clear    (clear[lane]),
      .value    (value[lane])
    );
  end

  // Readout stimulus
  logic               start;
  logic [1:0]         op;
  logic [4:0]         shift;
  logic               dual;
  logic               eob;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic               result_valid [CONFIGS];
  logic [33:0]        result [CONFIGS];
  logic               saturated [CONFIGS];
  logic [1:0][43:0]       values_two;
  logic [3:0][43:0]       values_four;
  logic [LANES-1:0][43:0] values_six;

  assign values_two[0] = value[0];
  assign values_two[1] = value[1];
  assign values_four[0] = value[0];
  assign values_four[1] = value[1];
  assign values_four[2] = value[2];
  assign values_four[3] = value[3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_values_six
    assign values_six[lane] = value[lane];
  end

  tile_readout #(.LANES(2)) u_readout_two (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .op           (op),
    .shift        (shift),
    .dual         (dual),
    .eob          (eob),
    .held_i       (held_i),
    .held_q       (held_q),
    .lane_value   (values_two),
    .result_valid (result_valid[0]),
    .result       (result[0]),
    .saturated    (saturated[0])
  );

  tile_readout #(.LANES(4)) u_readout_four (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .op           (op),
    .shift        (shift),
    .dual         (dual),
    .eob          (eob),
    .held_i       (held_i),
    .held_q       (held_q),
    .lane_value   (values_four),
    .result_valid (result_valid[1]),
    .result       (result[1]),
    .saturated    (saturated[1])
  );

  tile_readout #(.LANES(6)) u_readout_six (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .op           (op),
    .shift        (shift),
    .dual         (dual),
    .eob          (eob),
    .held_i       (held_i),
    .held_q       (held_q),
    .lane_value   (values_six),
    .result_valid (result_valid[2]),
    .result       (result[2]),
    .saturated    (saturated[2])
  );

  // Reference state
  longint ref_acc [LANES];
  int     ref_wrap [LANES];
  longint value_history [LANES][HISTORY];
  logic   expect_valid [CONFIGS][HISTORY];
  logic [33:0] expect_result [CONFIGS][HISTORY];
  logic   expect_saturated [CONFIGS][HISTORY];
  logic signed [15:0] last_x [LANES];
  logic signed [15:0] last_w [LANES];
  logic   loaded [LANES];
  int     cycle = 0;
  int     passed = 0;
  int     failed = 0;
  logic   last_two = 1'b0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Add one product the way the specification states it
  function automatic void reference_step(input int lane, input longint product, input bit restart);
    longint total;
    if (restart) begin
      ref_acc[lane] = 0;
      ref_wrap[lane] = 0;
    end
    total = ref_acc[lane] + product;
    if (total >= TWO_39) begin
      total = total - TWO_40;
      if (ref_wrap[lane] < 7) begin
        ref_wrap[lane]++;
      end
    end else if (total < -TWO_39) begin
      total = total + TWO_40;
      if (ref_wrap[lane] > -7) begin
        ref_wrap[lane]--;
      end
    end
    ref_acc[lane] = total;
  endfunction

  function automatic longint reference_value(input int lane);
    return longint'(ref_wrap[lane]) * TWO_40 + ref_acc[lane];
  endfunction

  // Round half to even, then saturate to 16 bits
  function automatic logic [16:0] reference_scale(input longint sum, input int amount);
    longint quotient;
    longint remainder;
    longint half;
    quotient = sum >>> amount;
    remainder = sum - (quotient <<< amount);
    if (amount > 0) begin
      half = 64'sd1 <<< (amount - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient++;
      end
    end
    if (quotient > 32767) begin
      return {1'b1, 16'h7fff};
    end
    if (quotient < -32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, quotient[15:0]};
  endfunction

  // Expected results of a start for one lane count
  function automatic void reference_start(input int config_index, input int lane_count);
    longint first [2];
    longint second [2];
    longint pair;
    longint held;
    bit     two;
    logic [16:0] scaled_i;
    logic [16:0] scaled_q;
    int     slot;
    two = op == OP_BFLY || (lane_count == 6 && dual);
    for (int c = 0; c < 2; c++) begin
      pair = reference_value(c);
      if (lane_count >= 4 && (op == OP_CMAC || op == OP_BFLY)) begin
        pair = pair + reference_value(c + 2);
      end
      held = c == 0 ? longint'(held_i) : longint'(held_q);
      if (op == OP_BFLY) begin
        first[c] = held * 32768 + pair;
        second[c] = held * 32768 - pair;
      end else begin
        first[c] = pair;
        second[c] = lane_count == 6 ? reference_value(c + 4) : 0;
      end
    end
    slot = (cycle + READOUT_LATENCY) % HISTORY;
    scaled_i = reference_scale(first[0], int'(shift));
    scaled_q = reference_scale(first[1], int'(shift));
    expect_valid[config_index][slot] = 1'b1;
    expect_result[config_index][slot] = {(eob && !two) ? TAG_EOB : TAG_DATA, scaled_i[15:0], scaled_q[15:0]};
    expect_saturated[config_index][slot] = scaled_i[16] | scaled_q[16];
    if (two) begin
      slot = (slot + 1) % HISTORY;
      scaled_i = reference_scale(second[0], int'(shift));
      scaled_q = reference_scale(second[1], int'(shift));
      expect_valid[config_index][slot] = 1'b1;
      expect_result[config_index][slot] = {eob ? TAG_EOB : TAG_DATA, scaled_i[15:0], scaled_q[15:0]};
      expect_saturated[config_index][slot] = scaled_i[16] | scaled_q[16];
    end
  endfunction

  // Compare the outputs of this cycle
  function automatic void check_outputs();
    int slot;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = (cycle - LANE_LATENCY + HISTORY) % HISTORY;
      check(longint'(value[lane]) == value_history[lane][slot],
            $sformatf("lane %0d value %0d, expected %0d", lane, value[lane], value_history[lane][slot]));
    end
    if (loaded[0]) begin
      check(g_lane[0].u_lane.op_x == last_x[0] && g_lane[0].u_lane.op_w == last_w[0],
            $sformatf("lane 0 operands %0d %0d, last issued %0d %0d", g_lane[0].u_lane.op_x, g_lane[0].u_lane.op_w, last_x[0], last_w[0]));
    end
    slot = cycle % HISTORY;
    for (int k = 0; k < CONFIGS; k++) begin
      check(result_valid[k] === expect_valid[k][slot],
            $sformatf("readout %0d result_valid %b, expected %b", k, result_valid[k], expect_valid[k][slot]));
      if (expect_valid[k][slot]) begin
        check(result[k] === expect_result[k][slot] && saturated[k] === expect_saturated[k][slot],
              $sformatf("readout %0d result %h sat %b, expected %h sat %b", k, result[k], saturated[k],
                        expect_result[k][slot], expect_saturated[k][slot]));
      end else begin
        check(saturated[k] === 1'b0, $sformatf("readout %0d saturated without a result", k));
      end
      expect_valid[k][slot] = 1'b0;
    end
  endfunction

  // Apply the stimulus set by the caller, then check the next cycle
  task automatic run_cycle();
    longint product;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue[lane]) begin
        product = longint'(x[lane]) * longint'(w[lane]);
        reference_step(lane, negate[lane] ? -product : product, clear[lane]);
        if (lane == 0) begin
          last_x[0] = x[0];
          last_w[0] = w[0];
          loaded[0] = 1'b1;
        end
      end
      value_history[lane][cycle % HISTORY] = reference_value(lane);
    end
    if (start) begin
      reference_start(0, 2);
      reference_start(1, 4);
      reference_start(2, 6);
    end
    last_two = start && (op == OP_BFLY || dual);
    @(negedge clk_core);
    cycle++;
    check_outputs();
  endtask

  task automatic set_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      issue[lane] = 1'b0;
      x[lane] = 16'(20000 + lane);
      w[lane] = 16'(-300 - lane);
      negate[lane] = 1'b0;
      clear[lane] = 1'b0;
    end
    start = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    set_idle();
    for (int i = 0; i < count; i++) begin
      run_cycle();
    end
  endtask

  task automatic set_lane(input int lane, input int x_value, input int w_value, input bit minus, input bit restart);
    issue[lane] = 1'b1;
    x[lane] = 16'(x_value);
    w[lane] = 16'(w_value);
    negate[lane] = minus;
    clear[lane] = restart;
  endtask

  task automatic set_start(input logic [1:0] operation, input int amount, input bit second, input bit last);
    start = 1'b1;
    op = operation;
    shift = 5'(amount);
    dual = second;
    eob = last;
  endtask

  // Accumulate full-scale products on lanes 0 to 3 as a complex MAC does
  task automatic full_scale_run(input int count, input int amount);
    for (int n = 0; n < count; n++) begin
      set_idle();
      for (int lane = 0; lane < 4; lane++) begin
        set_lane(lane, -32768, -32768, lane == 2, n == 0);
      end
      if (n == count - 1) begin
        set_start(OP_CMAC, amount, 1'b0, 1'b1);
      end
      run_cycle();
    end
    idle_cycles(READOUT_LATENCY + 2);
  endtask

  // Pick an operand, often a corner value
  function automatic int pick_operand();
    int corners [6] = '{-32768, 32767, -1, 0, 1, -32767};
    if ($urandom_range(3) == 0) begin
      return corners[$urandom_range(5)];
    end
    return int'(16'($urandom));
  endfunction

  // Expected result of the review case, written out
  logic [33:0] review_result;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      ref_acc[lane] = 0;
      ref_wrap[lane] = 0;
      loaded[lane] = 1'b0;
      for (int h = 0; h < HISTORY; h++) begin
        value_history[lane][h] = 0;
      end
    end
    for (int k = 0; k < CONFIGS; k++) begin
      for (int h = 0; h < HISTORY; h++) begin
        expect_valid[k][h] = 1'b0;
      end
    end
    set_idle();
    op = OP_CMAC;
    shift = '0;
    dual = 1'b0;
    eob = 1'b0;
    held_i = '0;
    held_q = '0;

    // Hold reset, then release it
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    idle_cycles(4);

    $display("Full-scale products");
    set_idle();
    set_lane(0, -32768, -32768, 1'b0, 1'b1);
    set_lane(1, -32768, -32768, 1'b1, 1'b1);
    set_lane(2, -32768, 32767, 1'b0, 1'b1);
    set_lane(3, 32767, -32768, 1'b1, 1'b1);
    set_lane(4, 32767, 32767, 1'b0, 1'b1);
    set_lane(5, -1, -32768, 1'b1, 1'b1);
    set_start(OP_SCALE, 15, 1'b1, 1'b0);
    run_cycle();
    idle_cycles(READOUT_LATENCY + 2);

    $display("512 full-scale negative operands");
    full_scale_run(512, 24);
    check(ref_wrap[1] == 1 && ref_acc[1] == -TWO_39, "reference wraps once after 512 products");

    $display("1024 full-scale negative operands");
    full_scale_run(1024, 24);
    check(reference_value(2) == -TWO_40, "reference lane 2 after 1024 products");

    $display("Accumulator 2^38 plus product -1");
    for (int n = 0; n < 256; n++) begin
      set_idle();
      set_lane(0, -32768, -32768, 1'b0, n == 0);
      set_lane(1, -32768, -32768, 1'b1, n == 0);
      run_cycle();
    end
    set_idle();
    set_lane(0, 1, -1, 1'b0, 1'b0);
    set_lane(1, 1, -1, 1'b1, 1'b0);
    set_start(OP_FIR, 0, 1'b0, 1'b0);
    run_cycle();
    idle_cycles(READOUT_LATENCY + 2);
    check(longint'(value[0]) == (64'sd1 <<< 38) - 1, $sformatf("lane 0 holds 2^38 - 1, reads %0d", value[0]));
    check(longint'(value[1]) == -(64'sd1 <<< 38) + 1, $sformatf("lane 1 holds -2^38 + 1, reads %0d", value[1]));

    $display("Two overflowed lanes, shift 24");
    for (int n = 0; n < 1024; n++) begin
      set_idle();
      set_lane(0, -32768, -32768, 1'b0, n == 0);
      set_lane(1, -32768, -32768, 1'b1, n == 0);
      if (n < 768) begin
        set_lane(2, -32768, -32768, 1'b1, n == 0);
        set_lane(3, -32768, -32768, 1'b0, n == 0);
      end
      if (n == 1023) begin
        set_start(OP_CMAC, 24, 1'b0, 1'b0);
      end
      run_cycle();
    end
    review_result = expect_result[1][(cycle - 1 + READOUT_LATENCY) % HISTORY];
    check(review_result == {TAG_DATA, 16'sd16384, -16'sd16384}, $sformatf("review case expects 16384, -16384, got %h", review_result));
    idle_cycles(READOUT_LATENCY + 2);

    $display("Wrap count saturation");
    for (int n = 0; n < 9216; n++) begin
      set_idle();
      set_lane(0, -32768, -32768, 1'b0, n == 0);
      set_lane(1, -32768, -32768, 1'b1, n == 0);
      if (n == 9215) begin
        set_start(OP_SCALE, 31, 1'b0, 1'b1);
      end
      run_cycle();
    end
    idle_cycles(READOUT_LATENCY + 2);
    check(reference_value(0) == 7 * TWO_40 && reference_value(1) == -7 * TWO_40, "reference wrap saturates at 7 and -7");

    $display("Rounding ties and saturation edges");
    begin
      automatic int sums [14] = '{1, 3, 5, -1, -3, -5, 2, 6, 10, -6, 65535, -65537, -65539, 32768};
      automatic int shifts [14] = '{1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 0};
      for (int k = 0; k < 14; k++) begin
        set_idle();
        set_lane(0, sums[k] / 3, 3, 1'b0, 1'b1);
        set_lane(1, 0, 0, 1'b0, 1'b1);
        run_cycle();
        set_idle();
        set_lane(0, sums[k] % 3, 1, 1'b0, 1'b0);
        set_lane(1, -sums[k] / 65536, 1, 1'b0, 1'b0);
        set_start(OP_SCALE, shifts[k], 1'b0, 1'b0);
        run_cycle();
      end
      idle_cycles(READOUT_LATENCY + 2);
    end

    $display("Butterfly and dual results");
    for (int n = 0; n < 200; n++) begin
      set_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane(lane, pick_operand(), pick_operand(), lane == 2, 1'b1);
      end
      held_i = 16'(pick_operand());
      held_q = 16'(pick_operand());
      set_start(n % 2 == 0 ? OP_BFLY : OP_CMAC, $urandom_range(31), n % 2 == 1, 1'($urandom_range(1)));
      run_cycle();
      idle_cycles(1);
    end
    idle_cycles(READOUT_LATENCY + 2);

    $display("Random traffic");
    for (int n = 0; n < 30000; n++) begin
      set_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(9) < 7) begin
          set_lane(lane, pick_operand(), pick_operand(), 1'($urandom_range(1)), $urandom_range(15) == 0);
        end
      end
      if (!last_two && $urandom_range(2) == 0) begin
        held_i = 16'(pick_operand());
        held_q = 16'(pick_operand());
        set_start(2'($urandom_range(3)), $urandom_range(3) == 0 ? $urandom_range(31) : 12 + $urandom_range(19),
                  $urandom_range(3) == 0, 1'($urandom_range(1)));
      end
      run_cycle();
      if (n % 10000 == 9999) begin
        $display("  %0d random cycles, %0d passed, %0d failed", n + 1, passed, failed);
      end
    end
    idle_cycles(READOUT_LATENCY + 2);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tile lane bench failed");
    end
    $finish;
  end

endmodule
