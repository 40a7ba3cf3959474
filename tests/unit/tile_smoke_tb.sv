// Tile smoke testbench

`timescale 1ns / 1ps

module tile_smoke_tb #(
  parameter int LANES = tile_pkg::TILE_LANES
);

  localparam logic [1:0] DATA = 2'b00;
  localparam logic [1:0] EOB = 2'b01;
  localparam logic [1:0] FILL = 2'b10;
  localparam logic [1:0] CMT = 2'b11;
  localparam logic [1:0] CMAC = 2'd0;
  localparam logic [1:0] FIR = 2'd1;
  localparam logic [1:0] BFLY = 2'd2;
  localparam logic [1:0] SCALE = 2'd3;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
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

  // Bench state
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          mismatches = 0;
  int          send_credits = 8;
  int          gap_percent = 0;
  int          stall_percent = 0;
  int          held_items = 0;
  int          last_in_cycle = 0;
  int          received = 0;
  logic [33:0] send_queue [$];
  logic [33:0] expect_queue [$];
  int          arrival [$];
  int          out_cycles [$];
  int          in_cycles [$];
  logic [31:0] store [16];
  logic [30:0] kernel_program [16];
  logic        sink_open = 1'b1;
  int          sat_collisions = 0;
  int          commit_collisions = 0;

  firebrat_tile #(
    .LANES (LANES)
  ) dut (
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

  // Run the compute clock
  always #0.5 clk_core = !clk_core;

  // Drive the west link under credits
  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (in_credit) begin
      send_credits = send_credits + 1;
    end
    in_valid = 1'b0;
    if (rst_n && send_queue.size() != 0 && send_credits > 0 && $urandom_range(99) >= gap_percent) begin
      in_valid = 1'b1;
      in_data = send_queue.pop_front();
      send_credits = send_credits - 1;
      in_cycles.push_back(cycle);
      last_in_cycle = cycle;
    end
  end

  // Receive on the east link and return credits after a random stall
  always @(negedge clk_core) begin
    out_credit = 1'b0;
    if (rst_n && out_valid) begin
      received = received + 1;
      out_cycles.push_back(cycle);
      arrival.push_back(cycle);
      held_items = held_items + 1;
      if (held_items > 8) begin
        failed = failed + 1;
        $display("FAIL cycle %0d: east receiver holds %0d samples, above its 8 credits", cycle, held_items);
      end
      if (expect_queue.size() == 0) begin
        mismatches = mismatches + 1;
        $display("FAIL cycle %0d: unexpected output %h", cycle, out_data);
      end else begin
        if (out_data !== expect_queue[0]) begin
          mismatches = mismatches + 1;
          if (mismatches < 10) begin
            $display("FAIL cycle %0d: output %h, expected %h", cycle, out_data, expect_queue[0]);
          end
        end
        void'(expect_queue.pop_front());
      end
    end
    if (rst_n && arrival.size() != 0 && arrival[0] <= cycle - 2 && sink_open && $urandom_range(99) >= stall_percent) begin
      void'(arrival.pop_front());
      held_items = held_items - 1;
      out_credit = 1'b1;
    end
  end

  // Check that a clear meeting a saturation leaves STATUS.SAT set
  always @(posedge clk_core) begin
    if (rst_n && dut.u_config.write_select[17] && dut.u_config.write_data[3] && dut.u_config.result_saturated) begin
      sat_collisions <= sat_collisions + 1;
      @(negedge clk_core);
      if (dut.u_config.saturated !== 1'b1) begin
        failed = failed + 1;
        $display("FAIL cycle %0d: STATUS.SAT cleared by a write in the cycle of a saturation", cycle);
      end
    end
  end

  // Check that a commit meeting a write copies the shadow set from before the write
  always @(posedge clk_core) begin
    logic [30:0] shadow_before [16];
    if (rst_n && dut.u_config.write_any && dut.u_config.commit) begin
      commit_collisions <= commit_collisions + 1;
      for (int i = 0; i < 16; i++) begin
        shadow_before[i] = dut.u_config.kernel_shadow[i];
      end
      @(negedge clk_core);
      for (int i = 0; i < 16; i++) begin
        if (dut.u_config.kernel[i] !== shadow_before[i]) begin
          failed = failed + 1;
          $display("FAIL cycle %0d: commit with a write loaded KERNEL%0d %h, expected %h", cycle, i,
                   dut.u_config.kernel[i], shadow_before[i]);
        end
      end
      if (dut.u_config.pending !== 1'b1) begin
        failed = failed + 1;
        $display("FAIL cycle %0d: PENDING cleared by a commit in the cycle of a write", cycle);
      end
    end
  end

  // Wait a number of cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Reset the tile and the link models
  task automatic reset_tile();
    @(negedge clk_core);
    rst_n = 1'b0;
    send_queue.delete();
    expect_queue.delete();
    arrival.delete();
    held_items = 0;
    send_credits = 8;
    received = 0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // Write a tile register
  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    wait_cycles(3);
  endtask

  // Read a tile register
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    @(negedge clk_core);
    value = cfg_rdata;
  endtask

  // Record a check
  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  // Wait for the expected output to drain
  task automatic drain(input string name);
    int limit;
    limit = 0;
    while ((expect_queue.size() != 0 || send_queue.size() != 0) && limit < 20000) begin
      @(negedge clk_core);
      limit = limit + 1;
    end
    wait_cycles(30);
    check(expect_queue.size() == 0 && mismatches == 0, name);
    if (expect_queue.size() != 0) begin
      $display("  %0d outputs missing", expect_queue.size());
    end
    mismatches = 0;
  endtask

  // Build a kernel entry
  function automatic logic [30:0] kernel_entry(input logic [1:0] op, input int coef, input int count,
                                               input int shift, input int next, input logic emit);
    return {4'd0, 1'b0, emit, 4'(next), 5'(shift), 10'(count), 4'(coef), op};
  endfunction

  // Build a complex MAC entry with a second real tap on pair 2
  function automatic logic [30:0] dual_entry(input int coef, input int count, input int shift, input int next,
                                             input logic emit, input int coef2);
    return {4'(coef2), 1'b1, emit, 4'(next), 5'(shift), 10'(count), 4'(coef), CMAC};
  endfunction

  // Round half to even and saturate, noting any saturation
  logic model_saturated;

  task automatic round_saturate(input longint value, input int shift, output logic [15:0] scaled);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (shift > 0) begin
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end
    if (quotient > 32767) begin
      quotient = 32767;
      model_saturated = 1'b1;
    end else if (quotient < -32768) begin
      quotient = -32768;
      model_saturated = 1'b1;
    end
    scaled = quotient[15:0];
  endtask

  // Pack one result from its full-width sums
  task automatic pack_result(input logic [1:0] tag, input longint sum_i, input longint sum_q, input int shift,
                             output logic [33:0] result);
    logic [15:0] scaled_i;
    logic [15:0] scaled_q;
    round_saturate(sum_i, shift, scaled_i);
    round_saturate(sum_q, shift, scaled_q);
    result = {tag, scaled_i, scaled_q};
  endtask

  function automatic longint part(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic logic [33:0] sample(input logic [1:0] tag, input logic [31:0] value);
    return {tag, value};
  endfunction

  // Model the kernel program on a sample stream
  int          model_entry;
  int          model_iteration;
  logic        model_clear;
  longint      model_i;
  longint      model_q;
  longint      model_dual_i;
  longint      model_dual_q;
  logic [31:0] model_held;

  task automatic model_reset();
    model_entry = 0;
    model_iteration = 0;
    model_clear = 1'b1;
    model_i = 0;
    model_q = 0;
    model_dual_i = 0;
    model_dual_q = 0;
    model_held = '0;
  endtask

  // Step the program by one sample, giving up to two results
  task automatic model_step(input logic [33:0] x, input logic tag_eob_result, output int results,
                            output logic [33:0] result [2]);
    logic [30:0] f;
    logic [1:0]  op;
    int          coef;
    int          count;
    int          shift;
    int          coef2;
    logic        emit_flag;
    logic        dual;
    logic        eob;
    logic        odd;
    logic        loop_end;
    logic        emit;
    logic        hold;
    logic [1:0]  last_tag;
    logic [31:0] w;
    longint      xi;
    longint      xq;
    longint      wi;
    longint      wq;
    longint      h2;
    longint      ai;
    longint      aq;
    longint      ti;
    longint      tq;
    f = kernel_program[model_entry];
    op = f[1:0];
    coef = int'(f[5:2]);
    count = int'(f[15:6]);
    shift = int'(f[20:16]);
    emit_flag = f[25];
    dual = (LANES == 6) && f[26] && (op == CMAC);
    coef2 = int'(f[30:27]);
    eob = x[33:32] == EOB;
    odd = model_iteration[0];
    loop_end = (model_iteration == count) || eob;
    last_tag = (eob && tag_eob_result) ? EOB : DATA;
    xi = part(x[31:16]);
    xq = part(x[15:0]);
    results = 0;
    hold = 1'b0;
    emit = 1'b0;

    // Apply the operation
    if (op == BFLY) begin
      if (!odd && !loop_end) begin
        model_held = x[31:0];
        hold = 1'b1;
      end else begin
        if (odd) begin
          w = store[(coef + model_iteration / 2) % 16];
          ai = part(model_held[31:16]);
          aq = part(model_held[15:0]);
          ti = xi * part(w[31:16]) - xq * part(w[15:0]);
          tq = xi * part(w[15:0]) + xq * part(w[31:16]);
        end else begin
          ai = xi;
          aq = xq;
          ti = 0;
          tq = 0;
        end
        emit = 1'b1;
        results = 2;
        pack_result(DATA, ai * 32768 + ti, aq * 32768 + tq, shift, result[0]);
        pack_result(last_tag, ai * 32768 - ti, aq * 32768 - tq, shift, result[1]);
      end
    end else begin
      w = (op == SCALE) ? store[coef] : store[(coef + model_iteration) % 16];
      wi = part(w[31:16]);
      wq = part(w[15:0]);
      if (model_clear || op == SCALE) begin
        model_i = 0;
        model_q = 0;
        if (dual) begin
          model_dual_i = 0;
          model_dual_q = 0;
        end
      end
      if (op == CMAC) begin
        model_i = model_i + xi * wi - xq * wq;
        model_q = model_q + xi * wq + xq * wi;
      end else begin
        model_i = model_i + xi * wi;
        model_q = model_q + xq * wi;
      end
      if (dual) begin
        h2 = part(store[(coef2 + model_iteration) % 16][31:16]);
        model_dual_i = model_dual_i + xi * h2;
        model_dual_q = model_dual_q + xq * h2;
      end
      emit = (op == SCALE) || (loop_end && (emit_flag || eob));
      if (emit && dual) begin
        results = 2;
        pack_result(DATA, model_i, model_q, shift, result[0]);
        pack_result(last_tag, model_dual_i, model_dual_q, shift, result[1]);
      end else if (emit) begin
        results = 1;
        pack_result(last_tag, model_i, model_q, shift, result[0]);
      end
    end

    // Advance the program
    if (emit) begin
      model_clear = 1'b1;
    end else if (!hold) begin
      model_clear = 1'b0;
    end
    if (loop_end) begin
      model_iteration = 0;
      model_entry = eob ? 0 : int'(f[24:21]);
    end else begin
      model_iteration = model_iteration + 1;
    end
  endtask

  // Configure a kernel program and commit it with a marker
  task automatic configure(input logic [1:0] mode, input logic fill_enable);
    for (int i = 0; i < 16; i++) begin
      write_register(7'(i), {1'b0, kernel_program[i]});
    end
    write_register(7'h10, {29'd0, fill_enable, mode});
    send_queue.push_back(sample(CMT, 32'd0));
    expect_queue.push_back(sample(CMT, 32'd0));
  endtask

  // Load sixteen random coefficients
  task automatic fill_store(input int extra);
    for (int i = 0; i < 16; i++) begin
      store[i] = {16'($urandom_range(65535)), 16'($urandom_range(65535))};
      send_queue.push_back(sample(FILL, store[i]));
    end
    for (int i = 0; i < extra; i++) begin
      send_queue.push_back(sample(FILL, 32'h0bad_0000 + 32'(i)));
      expect_queue.push_back(sample(FILL, 32'h0bad_0000 + 32'(i)));
    end
  endtask

  // Load sixteen equal coefficients
  task automatic fill_constant(input logic [31:0] value);
    for (int i = 0; i < 16; i++) begin
      store[i] = value;
      send_queue.push_back(sample(FILL, value));
    end
  endtask

  // Clear the kernel program
  task automatic clear_program();
    for (int i = 0; i < 16; i++) begin
      kernel_program[i] = '0;
    end
  endtask

  // Compare STATUS.SAT with the model
  task automatic check_saturation(input string name);
    logic [31:0] status;
    read_register(7'h11, status);
    check(status[3] == model_saturated, $sformatf("%s (SAT %b, model %b)", name, status[3], model_saturated));
  endtask

  function automatic logic [31:0] random_value(input int range);
    logic [15:0] i;
    logic [15:0] q;
    i = 16'($urandom_range(2 * range) - range);
    q = 16'($urandom_range(2 * range) - range);
    return {i, q};
  endfunction

  // Stream one block of given samples through a consuming tile
  task automatic consume_block(input logic [31:0] values [$]);
    int          results;
    logic [33:0] x;
    logic [33:0] result [2];
    for (int k = 0; k < values.size(); k++) begin
      x = sample((k == values.size() - 1) ? EOB : DATA, values[k]);
      send_queue.push_back(x);
      model_step(x, 1'b1, results, result);
      for (int r = 0; r < results; r++) begin
        expect_queue.push_back(result[r]);
      end
    end
  endtask

  // Stream random blocks through a consuming tile
  task automatic consume_blocks(input int blocks, input int block_max, input int range);
    logic [31:0] values [$];
    for (int b = 0; b < blocks; b++) begin
      values.delete();
      repeat ($urandom_range(block_max, 1)) begin
        values.push_back(random_value(range));
      end
      consume_block(values);
    end
  endtask

  // Stream blocks through a tile in both mode
  task automatic both_blocks(input int blocks, input int block_max, input int range);
    int          length;
    int          results;
    int          step;
    int          owed_step [$];
    logic [33:0] owed_result [$];
    logic [33:0] x;
    logic [33:0] result [2];
    for (int b = 0; b < blocks; b++) begin
      length = $urandom_range(block_max, 1);
      step = 0;
      for (int k = 0; k < length; k++) begin
        x = sample((k == length - 1) ? EOB : DATA, random_value(range));
        send_queue.push_back(x);
        model_step(x, 1'b0, results, result);
        for (int r = 0; r < results; r++) begin
          owed_step.push_back(step);
          owed_result.push_back(result[r]);
        end
        if (x[33:32] == DATA) begin
          expect_queue.push_back(x);
          while (owed_step.size() != 0 && owed_step[0] <= step - 8) begin
            void'(owed_step.pop_front());
            expect_queue.push_back(owed_result.pop_front());
          end
        end else begin
          while (owed_step.size() != 0) begin
            void'(owed_step.pop_front());
            expect_queue.push_back(owed_result.pop_front());
          end
          expect_queue.push_back(x);
        end
        step = step + 1;
      end
    end
  endtask

  // Stream one block with hand-computed results, checking the bench model against them
  task automatic literal_block(input logic [31:0] values [$], input int counts [$], input logic [31:0] results [$],
                               input logic both, input string name);
    int          next_result;
    int          model_results;
    int          disagreements;
    int          owed_step [$];
    logic [33:0] owed_result [$];
    logic [33:0] x;
    logic [33:0] expected;
    logic [33:0] model_result [2];
    next_result = 0;
    disagreements = 0;
    for (int k = 0; k < values.size(); k++) begin
      x = sample((k == values.size() - 1) ? EOB : DATA, values[k]);
      send_queue.push_back(x);
      model_step(x, !both, model_results, model_result);
      if (model_results != counts[k]) begin
        disagreements = disagreements + 1;
      end

      // Tag the results as the mode does and queue them in output order
      for (int r = 0; r < counts[k]; r++) begin
        expected = sample((!both && x[33:32] == EOB && r == counts[k] - 1) ? EOB : DATA, results[next_result]);
        if (r < model_results && model_result[r] !== expected) begin
          disagreements = disagreements + 1;
        end
        if (both) begin
          owed_step.push_back(k);
          owed_result.push_back(expected);
        end else begin
          expect_queue.push_back(expected);
        end
        next_result = next_result + 1;
      end
      if (both && x[33:32] == DATA) begin
        expect_queue.push_back(x);
        while (owed_step.size() != 0 && owed_step[0] <= k - 8) begin
          void'(owed_step.pop_front());
          expect_queue.push_back(owed_result.pop_front());
        end
      end else if (both) begin
        while (owed_step.size() != 0) begin
          void'(owed_step.pop_front());
          expect_queue.push_back(owed_result.pop_front());
        end
        expect_queue.push_back(x);
      end
    end
    check(disagreements == 0 && next_result == results.size(),
          $sformatf("bench model agrees with the hand-computed results of %s", name));
  endtask

  // Run the even-step butterfly program on hand-computed blocks
  // The store holds 0.5 everywhere, so W times b is b/2. Entry 0 is a butterfly of three steps, entry 1 a
  // scale, entries 2 and 3 butterflies of one step with shifts 16 and 14.
  task automatic even_step_blocks(input logic both);
    logic [31:0] values [$];
    int          counts [$];
    logic [31:0] results [$];

    // Send a block that walks the whole program and a pair ended by its EOB
    values = '{32'h0064_ff38, 32'h0040_0020, 32'h1234_fffb, 32'h0007_fff7, 32'h0003_fff9, 32'h5000_ff9c,
               32'h8000_0001, 32'h000a_0014};
    counts = '{0, 2, 2, 1, 2, 2, 0, 2};
    results = '{32'h0084_ff48, 32'h0044_ff28, 32'h1234_fffb, 32'h1234_fffb, 32'h0004_fffc, 32'h0002_fffc,
                32'h0002_fffc, 32'h7fff_ff38, 32'h7fff_ff38, 32'h8005_000b, 32'h8000_fff7};
    literal_block(values, counts, results, both, "the program walk");

    // Send a one-sample block, a butterfly ended by its EOB
    values = '{32'hffff_0001};
    counts = '{2};
    results = '{32'hffff_0001, 32'hffff_0001};
    literal_block(values, counts, results, both, "the one-sample block");

    // Send a block whose butterfly ends its loop on an even step before the scale entry
    values = '{32'h0002_0004, 32'h0006_0008, 32'h0001_0001, 32'h0010_0020};
    counts = '{0, 2, 2, 1};
    results = '{32'h0005_0008, 32'hffff_0000, 32'h0001_0001, 32'h0001_0001, 32'h0008_0010};
    literal_block(values, counts, results, both, "the short block");
  endtask

  // Measure the cycles between a lone sample and its output
  task automatic measure_latency(input logic [33:0] x, input bit expect_it, output int latency);
    int first_output;
    wait_cycles(20);
    first_output = out_cycles.size();
    in_cycles.delete();
    send_queue.push_back(x);
    if (expect_it) begin
      expect_queue.push_back(x);
    end
    wait_cycles(12);
    latency = (out_cycles.size() > first_output && in_cycles.size() != 0) ? out_cycles[first_output] - in_cycles[0] : -1;
  endtask

  logic [31:0] value;
  int          latency;
  int          first;
  int          window;

  initial begin
    $display("tile_smoke_tb: LANES = %0d", LANES);
    for (int i = 0; i < 16; i++) begin
      kernel_program[i] = '0;
      store[i] = '0;
    end

    // Forward mode
    $display("Forward mode");
    reset_tile();
    read_register(7'h11, value);
    check(value == 32'd0, "status after reset");
    measure_latency(sample(DATA, 32'h1234_5678), 1'b1, latency);
    $display("FIGURE forward_hop_latency %0d", latency);
    check(latency == 2, "forward hop latency is 2");
    gap_percent = 20;
    stall_percent = 40;
    for (int k = 0; k < 400; k++) begin
      value = $urandom();
      send_queue.push_back(sample(2'($urandom_range(2)), value));
      expect_queue.push_back(sample(send_queue[send_queue.size() - 1][33:32], value));
    end
    drain("forward stream with stalls");
    read_register(7'h12, value);
    check(value == 32'd401, "SAMPLES counts popped samples");

    // Consume mode, scale kernel, full rate
    $display("Consume mode, scale");
    reset_tile();
    gap_percent = 0;
    stall_percent = 0;
    kernel_program[0] = kernel_entry(SCALE, 3, 0, 6, 0, 1'b0);
    configure(2'd1, 1'b1);
    fill_store(1);
    drain("marker and fill in consume mode");
    read_register(7'h0, value);
    check(value == {1'b0, kernel_program[0]}, "KERNEL0 reads back");
    model_reset();
    out_cycles.delete();
    consume_blocks(1, 1, 20000);
    first = out_cycles.size();
    for (int k = 0; k < 300; k++) begin
      logic [33:0] x;
      int results;
      logic [33:0] result [2];
      x = sample((k == 299) ? EOB : DATA, random_value(32767));
      send_queue.push_back(x);
      model_step(x, 1'b1, results, result);
      expect_queue.push_back(result[0]);
    end
    drain("scale results at full rate");
    window = out_cycles[first + 250] - out_cycles[first + 50];
    $display("FIGURE consume_rate %0.3f", 200.0 / window);
    check(window == 200, "scale sustains one result per cycle");
    read_register(7'h11, value);
    check(value[2] == 1'b1 && value[5:4] == 2'd1, "STATUS shows bank 1 and consume mode");
    read_register(7'h13, value);
    check(value == received, "SENT counts every item sent east");
    gap_percent = 30;
    stall_percent = 50;
    consume_blocks(20, 40, 32767);
    drain("scale blocks with stalls");

    // Consume mode, complex MAC and FIR program
    $display("Consume mode, complex MAC");
    reset_tile();
    kernel_program[0] = kernel_entry(CMAC, 5, 7, 12, 1, 1'b1);
    kernel_program[1] = kernel_entry(FIR, 0, 3, 8, 2, 1'b1);
    kernel_program[2] = kernel_entry(CMAC, 9, 4, 14, 0, 1'b0);
    configure(2'd1, 1'b1);
    fill_store(0);
    model_reset();
    consume_blocks(30, 50, 32767);
    drain("complex MAC and FIR blocks with stalls");

    // Both mode
    $display("Both mode");
    reset_tile();
    gap_percent = 0;
    stall_percent = 0;
    kernel_program[0] = kernel_entry(SCALE, 2, 2, 5, 1, 1'b0);
    kernel_program[1] = kernel_entry(CMAC, 7, 3, 13, 0, 1'b1);
    configure(2'd2, 1'b1);
    fill_store(2);
    model_reset();
    drain("marker and fill in both mode");
    measure_latency(sample(DATA, 32'h0001_0002), 1'b1, latency);
    $display("FIGURE both_hop_latency %0d", latency);
    check(latency == 3, "both hop latency is 3");
    begin
      int results;
      logic [33:0] result [2];
      model_step(sample(DATA, 32'h0001_0002), 1'b0, results, result);
      send_queue.push_back(sample(EOB, 32'h0003_0004));
      expect_queue.push_back(result[0]);
      model_step(sample(EOB, 32'h0003_0004), 1'b0, results, result);
      expect_queue.push_back(result[0]);
      expect_queue.push_back(sample(EOB, 32'h0003_0004));
    end
    drain("both mode block of two");
    gap_percent = 20;
    stall_percent = 40;
    both_blocks(25, 40, 32767);
    drain("both mode blocks with stalls");

    // Dual complex MAC in consume mode
    $display("Consume mode, dual complex MAC");
    reset_tile();
    model_saturated = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    clear_program();
    kernel_program[0] = dual_entry(3, 5, 17, 1, 1'b1, 9);
    kernel_program[1] = dual_entry(0, 0, 15, 2, 1'b1, 4);
    kernel_program[2] = kernel_entry(SCALE, 7, 1, 15, 3, 1'b0);
    kernel_program[3] = kernel_entry(FIR, 5, 2, 16, 4, 1'b1);
    kernel_program[4] = dual_entry(11, 2, 17, 5, 1'b0, 2);
    kernel_program[5] = dual_entry(1, 1, 18, 0, 1'b1, 14);
    configure(2'd1, 1'b1);
    fill_store(0);
    model_reset();
    drain("marker and fill for the dual program");
    consume_blocks(30, 30, 32767);
    drain("dual complex MAC blocks at full rate");
    gap_percent = 20;
    stall_percent = 40;
    consume_blocks(30, 30, 32767);
    drain("dual complex MAC blocks with stalls");
    check_saturation("STATUS.SAT after the dual program");

    // Dual complex MAC in both mode
    $display("Both mode, dual complex MAC");
    reset_tile();
    model_saturated = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    configure(2'd2, 1'b1);
    fill_store(0);
    model_reset();
    drain("marker and fill for the dual program in both mode");
    both_blocks(30, 30, 32767);
    drain("dual complex MAC in both mode at full rate");
    gap_percent = 20;
    stall_percent = 40;
    both_blocks(30, 30, 32767);
    drain("dual complex MAC in both mode with stalls");

    // Butterfly through the whole tile
    $display("Consume mode, butterfly");
    reset_tile();
    model_saturated = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    clear_program();
    kernel_program[0] = kernel_entry(BFLY, 2, 7, 15, 1, 1'b0);
    kernel_program[1] = kernel_entry(SCALE, 4, 0, 15, 2, 1'b0);
    kernel_program[2] = kernel_entry(BFLY, 11, 3, 16, 3, 1'b0);
    kernel_program[3] = kernel_entry(FIR, 6, 0, 15, 0, 1'b1);
    configure(2'd1, 1'b1);
    fill_store(0);
    model_reset();
    drain("marker and fill for the butterfly program");
    consume_blocks(30, 20, 16000);
    drain("butterfly blocks at full rate");
    gap_percent = 20;
    stall_percent = 40;
    consume_blocks(30, 20, 32767);
    drain("butterfly blocks with stalls");
    check_saturation("STATUS.SAT after the butterfly program");

    $display("Both mode, butterfly");
    reset_tile();
    model_saturated = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    configure(2'd2, 1'b1);
    fill_store(0);
    model_reset();
    drain("marker and fill for the butterfly program in both mode");
    both_blocks(30, 20, 16000);
    drain("butterfly in both mode at full rate");
    gap_percent = 20;
    stall_percent = 40;
    both_blocks(30, 20, 32767);
    drain("butterfly in both mode with stalls");

    // Butterfly whose loop ends on an even step
    for (int both = 0; both < 2; both++) begin
      string mode_name;
      mode_name = both ? "both mode" : "consume mode";
      $display("Butterfly ending its loop on an even step, %s", mode_name);
      reset_tile();
      model_saturated = 1'b0;
      gap_percent = 0;
      stall_percent = 0;
      clear_program();
      kernel_program[0] = kernel_entry(BFLY, 0, 2, 15, 1, 1'b0);
      kernel_program[1] = kernel_entry(SCALE, 0, 0, 15, 2, 1'b0);
      kernel_program[2] = kernel_entry(BFLY, 0, 0, 16, 3, 1'b0);
      kernel_program[3] = kernel_entry(BFLY, 0, 0, 14, 0, 1'b0);
      configure(both ? 2'd2 : 2'd1, 1'b1);
      fill_constant(32'h4000_0000);
      model_reset();
      drain($sformatf("marker and fill for the even-step program in %s", mode_name));
      even_step_blocks(1'(both));
      drain($sformatf("even-step butterfly gives a twice and the next entry follows, %s", mode_name));
      check_saturation($sformatf("STATUS.SAT after the even-step blocks in %s", mode_name));
      gap_percent = 20;
      stall_percent = 40;
      even_step_blocks(1'(both));
      drain($sformatf("even-step butterfly with stalls, %s", mode_name));

      // Mix even-step butterflies with pairs, FIR, scale and random coefficients
      reset_tile();
      model_saturated = 1'b0;
      gap_percent = 0;
      stall_percent = 0;
      clear_program();
      kernel_program[0] = kernel_entry(BFLY, 3, 2, 15, 1, 1'b0);
      kernel_program[1] = kernel_entry(FIR, 6, 1, 15, 2, 1'b1);
      kernel_program[2] = kernel_entry(BFLY, 9, 0, 16, 3, 1'b0);
      kernel_program[3] = kernel_entry(BFLY, 1, 0, 14, 4, 1'b0);
      kernel_program[4] = kernel_entry(SCALE, 5, 0, 15, 5, 1'b0);
      kernel_program[5] = kernel_entry(BFLY, 12, 4, 15, 0, 1'b0);
      configure(both ? 2'd2 : 2'd1, 1'b1);
      fill_store(0);
      model_reset();
      drain($sformatf("marker and fill for the mixed even-step program in %s", mode_name));
      if (both) begin
        both_blocks(30, 30, 32767);
      end else begin
        consume_blocks(30, 30, 32767);
      end
      drain($sformatf("mixed even-step program at full rate, %s", mode_name));
      gap_percent = 20;
      stall_percent = 40;
      if (both) begin
        both_blocks(30, 30, 32767);
      end else begin
        consume_blocks(30, 30, 32767);
      end
      drain($sformatf("mixed even-step program with stalls, %s", mode_name));
      check_saturation($sformatf("STATUS.SAT after the mixed even-step program in %s", mode_name));

      // Run one-step butterflies back to back, two results for every sample
      reset_tile();
      model_saturated = 1'b0;
      gap_percent = 0;
      stall_percent = 0;
      clear_program();
      kernel_program[0] = kernel_entry(BFLY, 0, 0, 16, 0, 1'b0);
      configure(both ? 2'd2 : 2'd1, 1'b1);
      fill_store(0);
      model_reset();
      drain($sformatf("marker and fill for the one-step butterfly in %s", mode_name));
      if (both) begin
        both_blocks(20, 40, 32767);
      end else begin
        consume_blocks(20, 40, 32767);
      end
      drain($sformatf("one-step butterflies at full rate, %s", mode_name));
      gap_percent = 20;
      stall_percent = 40;
      if (both) begin
        both_blocks(20, 40, 32767);
      end else begin
        consume_blocks(20, 40, 32767);
      end
      drain($sformatf("one-step butterflies with stalls, %s", mode_name));
    end

    // Sticky saturation flag
    $display("Saturation status");
    reset_tile();
    model_saturated = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    clear_program();
    kernel_program[0] = kernel_entry(SCALE, 0, 0, 0, 0, 1'b0);
    configure(2'd1, 1'b1);
    send_queue.push_back(sample(FILL, 32'h4000_0000));
    store[0] = 32'h4000_0000;
    model_reset();
    drain("marker and fill for the scale program");
    consume_blocks(10, 10, 1);
    drain("scale results in range");
    check(!model_saturated, "bench stream stays in range");
    check_saturation("STATUS.SAT clear without saturation");
    begin
      logic [31:0] values [$];
      values.push_back({16'd0, -16'sd3});
      consume_block(values);
    end
    drain("one saturated result");
    check(model_saturated, "bench result saturates");
    check_saturation("STATUS.SAT set by one saturation");
    write_register(7'h11, 32'h0000_0008);
    model_saturated = 1'b0;
    check_saturation("STATUS.SAT cleared by writing one");
    sat_collisions = 0;
    consume_blocks(1, 1, 1);
    begin
      logic [31:0] values [$];
      for (int k = 0; k < 200; k++) begin
        values.push_back({16'($urandom_range(32767, 3)), 16'($urandom_range(32767, 3))});
      end
      consume_block(values);
    end
    wait_cycles(100);
    write_register(7'h11, 32'h0000_0008);
    drain("saturated stream across a clear");
    check(sat_collisions != 0, $sformatf("clear met a saturation in %0d cycles", sat_collisions));
    check_saturation("STATUS.SAT stays set when a clear meets a saturation");

    // Configuration write in the middle of a block
    $display("Configuration write in mid-block");
    reset_tile();
    model_saturated = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    clear_program();
    kernel_program[0] = kernel_entry(CMAC, 5, 7, 16, 1, 1'b1);
    kernel_program[1] = kernel_entry(FIR, 0, 3, 15, 0, 1'b1);
    configure(2'd1, 1'b1);
    fill_store(0);
    model_reset();
    drain("marker and fill for the first program");
    gap_percent = 50;
    stall_percent = 30;
    begin
      logic [31:0] values [$];
      for (int k = 0; k < 300; k++) begin
        values.push_back(random_value(32767));
      end
      consume_block(values);
    end
    wait_cycles(20);
    clear_program();
    kernel_program[0] = dual_entry(2, 3, 17, 1, 1'b1, 6);
    kernel_program[1] = kernel_entry(BFLY, 8, 5, 16, 2, 1'b0);
    kernel_program[2] = kernel_entry(SCALE, 1, 0, 15, 0, 1'b0);
    for (int i = 0; i < 16; i++) begin
      write_register(7'(i), {1'b0, kernel_program[i]});
    end
    write_register(7'h10, 32'd2);
    check(send_queue.size() != 0, $sformatf("writes land while the block streams (%0d samples left)", send_queue.size()));
    read_register(7'h11, value);
    check(value[0] == 1'b1 && value[5:4] == 2'd1, "STATUS shows PENDING and the old mode in mid-block");
    read_register(7'h0, value);
    check(value == {1'b0, kernel_program[0]}, "KERNEL0 reads the shadow entry in mid-block");
    read_register(7'h10, value);
    check(value == 32'd2, "CTRL reads the shadow value in mid-block");
    send_queue.push_back(sample(CMT, 32'd0));
    expect_queue.push_back(sample(CMT, 32'd0));
    drain("block finishes under the first program");
    read_register(7'h11, value);
    check(value[0] == 1'b0 && value[5:4] == 2'd2, "STATUS shows the commit and both mode");
    both_blocks(20, 30, 32767);
    drain("blocks after the commit run the new program in both mode");

    // Write meeting a commit
    $display("Configuration write meeting a commit");
    reset_tile();
    gap_percent = 0;
    stall_percent = 0;
    commit_collisions = 0;
    for (int delay = 0; delay < 4; delay++) begin
      fork
        write_register(7'h0, 32'(delay + 1) << 6);
        begin
          wait_cycles(delay);
          send_queue.push_back(sample(CMT, 32'd0));
          expect_queue.push_back(sample(CMT, 32'd0));
        end
      join
      drain($sformatf("marker sent %0d cycles into a write", delay));
      read_register(7'h11, value);
      if (delay <= 1) begin
        check(value[0] == 1'b1, "PENDING set by a write that lands with or after the commit");
      end else begin
        check(value[0] == 1'b0, "PENDING cleared by a commit after the write");
      end
    end
    check(commit_collisions != 0, $sformatf("a write met a commit %0d times", commit_collisions));
    send_queue.push_back(sample(CMT, 32'd0));
    expect_queue.push_back(sample(CMT, 32'd0));
    drain("marker after the writes");
    read_register(7'h11, value);
    check(value[0] == 1'b0, "PENDING clear after the last commit");

    // Full-scale complex MAC with every lane wrapping
    $display("Full-scale complex MAC");
    for (int run = 0; run < 4; run++) begin
      logic [31:0] values [$];
      int          length;
      int          first_output;
      logic [33:0] expected;
      length = (run < 2) ? 512 : 1024;
      expected = {EOB, 16'h0000, 16'(length)};
      reset_tile();
      model_saturated = 1'b0;
      gap_percent = 0;
      stall_percent = 0;
      clear_program();
      kernel_program[0] = kernel_entry(CMAC, 0, 1023, 31, 0, 1'b0);
      configure(2'd1, 1'b1);
      fill_constant(32'h8000_8000);
      model_reset();
      drain("marker and fill for the full-scale program");
      gap_percent = (run % 2 == 0) ? 0 : 30;
      stall_percent = (run % 2 == 0) ? 0 : 40;
      first_output = received;
      values.delete();
      for (int k = 0; k < length; k++) begin
        values.push_back(32'h8000_8000);
      end
      consume_block(values);
      check(expect_queue.size() == 1 && expect_queue[0] == expected,
            $sformatf("bench expects one result %h for %0d samples", expected, length));
      drain($sformatf("one result (0, %0d) tagged EOB from %0d full-scale samples, stalls %0d%%", length, length,
                      stall_percent));
      check(received - first_output == 1, $sformatf("exactly one output, saw %0d", received - first_output));
      check_saturation("STATUS.SAT clear after the full-scale block");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tile_smoke_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tile_smoke_tb timed out");
  end

endmodule
