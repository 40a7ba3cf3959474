// Tile kernel sequencer

module tile_sequencer
  import tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [15:0][30:0]      kernel,
  input  logic [1:0]             mode,
  input  logic                   fill_enable,
  input  logic                   in_valid,
  input  logic                   head_valid,
  input  logic [33:0]            head_data,
  input  logic [1:0]             head_tag,
  input  logic                   second_valid,
  input  logic [1:0]             second_tag,
  output logic                   pop,
  input  logic                   credit_one,
  input  logic                   credit_two,
  input  logic                   dequeue_now,
  input  logic                   owed_zero,
  input  logic                   slot_one,
  input  logic                   slot_two,
  input  logic                   due_zero,
  output logic                   link_active,
  output logic                   forward_now,
  output logic                   forward_next,
  output logic                   barrier_next,
  output logic                   record_next,
  output logic [1:0]             reserve,
  output logic                   dequeue_any,
  output logic                   drain,
  input  logic                   fill_full,
  input  logic                   fill_any,
  output logic                   fill_take,
  output logic                   fill_end,
  output logic [3:0]             read_address,
  output logic [3:0]             read_address2,
  input  logic [31:0]            read_data,
  input  logic [31:0]            read_data2,
  output logic                   commit,
  output logic [LANES-1:0]       lane_issue,
  output logic [LANES-1:0][15:0] lane_x,
  output logic [LANES-1:0][15:0] lane_w,
  output logic [LANES-1:0]       lane_negate,
  output logic [LANES-1:0]       lane_clear,
  output logic                   start,
  output logic [1:0]             start_op,
  output logic [4:0]             start_shift,
  output logic                   start_dual,
  output logic                   start_eob,
  output logic signed [15:0]     held_i,
  output logic signed [15:0]     held_q,
  output logic                   busy
);

  // Step state
  logic        sequencer_active;
  logic        step_clk;
  logic [3:0]  entry;
  logic [9:0]  iteration;
  logic        clear_pending;
  logic        eob_fired;
  logic        commit_pending;
  logic        pop_pending;
  logic        pair_first;
  logic        pair_second;
  logic        two_result_start;
  logic        deferred_two;
  logic [2:0]  issue_pair;
  logic        pair_operands;
  logic        clear_issue;
  logic        zero_sample;
  logic        start_deferred;
  logic        held_from_head;
  logic        hold_load;
  logic [31:0] held;
  logic        held_clk;
  logic [15:0] sample_hold;
  logic        sample_hold_clk;
  logic [3:0]  flight;

  // Decision terms
  logic        mode_consume;
  logic        mode_both;
  logic        mode_forward;
  logic        next_valid;
  logic [1:0]  next_tag;
  logic        is_eob;
  logic        is_fill;
  logic        is_cmt;
  logic        is_step;
  logic [1:0]  op;
  logic [3:0]  coef;
  logic [9:0]  count;
  logic [4:0]  shift;
  logic [3:0]  next_entry;
  logic        emit_flag;
  logic        dual_flag;
  logic [3:0]  coef2;
  logic        loop_end;
  logic        odd;
  logic        dual;
  logic        butterfly_hold;
  logic        pair_op;
  logic        two_cycle;
  logic        emit;
  logic        two_results;
  logic        slots_ok;
  logic        credit_ok;
  logic        start_conflict;
  logic        take_fill;
  logic        barrier_tag;
  logic        decide;
  logic        fire_consume;
  logic        fire_data;
  logic        fire_eob;
  logic        pop_eob;
  logic        take;
  logic        barrier_pop;
  logic        fire;
  logic        pop_next;
  logic        head_is_cmt;
  logic        head_is_fill;
  logic [3:0]  coef_address_next;

  // Decode the mode and the next head
  assign mode_consume = mode == 2'd1;
  assign mode_both    = mode == 2'd2;
  assign mode_forward = !mode_consume && !mode_both;
  assign dequeue_any  = mode_consume;

  assign next_valid = pop_pending ? second_valid : head_valid;
  assign next_tag   = pop_pending ? second_tag : head_tag;
  assign is_eob     = next_tag == TAG_EOB;
  assign is_fill    = next_tag == TAG_FILL;
  assign is_cmt     = next_tag == TAG_CMT;
  assign is_step    = !next_tag[1];

  // Read the current kernel entry
  assign op         = kernel[entry][1:0];
  assign coef       = kernel[entry][5:2];
  assign count      = kernel[entry][15:6];
  assign shift      = kernel[entry][20:16];
  assign next_entry = kernel[entry][24:21];
  assign emit_flag  = kernel[entry][25];
  assign dual_flag  = kernel[entry][26];
  assign coef2      = kernel[entry][30:27];

  // Classify the step
  assign loop_end       = (iteration == count) || is_eob;
  assign odd            = iteration[0];
  assign dual           = (LANES == 6) && dual_flag && (op == OP_CMAC);
  assign butterfly_hold = (op == OP_BFLY) && !odd && !loop_end;
  assign pair_op        = (op == OP_CMAC) || (op == OP_BFLY);
  assign two_cycle      = (LANES == 2) && pair_op && !butterfly_hold;

  always_comb begin
    unique case (op)
      OP_SCALE: emit = 1'b1;
      OP_BFLY:  emit = odd || loop_end;
      default:  emit = loop_end && (emit_flag || is_eob);
    endcase
  end

  assign two_results = emit && ((op == OP_BFLY) || dual);

  // Check slots, credits and the readout spacing
  assign slots_ok       = !emit || (two_results ? slot_two : slot_one);
  assign credit_ok      = !emit || credit_two || (credit_one && !dequeue_now);
  assign start_conflict = emit && !two_cycle && two_result_start;

  // Decide the head one cycle ahead
  assign take_fill   = is_fill && fill_enable && !fill_full;
  assign barrier_tag = is_cmt || (is_fill && !take_fill);
  assign decide      = !commit_pending && !pair_first && next_valid && !mode_forward;

  assign fire_consume = decide && mode_consume && is_step && slots_ok && credit_ok && !start_conflict;
  assign fire_data    = decide && mode_both && (next_tag == TAG_DATA) && due_zero && credit_one && slots_ok
                        && !start_conflict;
  assign fire_eob     = decide && mode_both && is_eob && !eob_fired && due_zero && credit_one && slots_ok
                        && !start_conflict;
  assign pop_eob      = decide && mode_both && is_eob && eob_fired && owed_zero && credit_one;
  assign take         = decide && take_fill;
  assign barrier_pop  = decide && barrier_tag && owed_zero && credit_one;

  assign fire         = fire_consume || fire_data || fire_eob;
  assign pop_next     = fire_consume || fire_data || pop_eob || take || barrier_pop;
  assign forward_next = fire_data || pop_eob || barrier_pop;
  assign barrier_next = pop_eob || barrier_pop;
  assign record_next  = fire_data;
  assign reserve      = (fire && emit) ? (two_results ? 2'd2 : 2'd1) : 2'd0;
  assign drain        = mode_both && next_valid && ((is_eob && eob_fired) || barrier_tag);

  // Forward in the cycle the head appears
  assign head_is_cmt  = head_tag == TAG_CMT;
  assign head_is_fill = head_tag == TAG_FILL;
  assign forward_now  = mode_forward && !commit_pending && head_valid && credit_one;
  assign pop          = pop_pending || forward_now;

  // Fill the local store and end the fill run
  assign fill_take = take;
  assign fill_end  = fill_any && ((decide && !is_fill) || (forward_now && !head_is_fill));

  // Address the coefficient for the step
  always_comb begin
    unique case (op)
      OP_SCALE: coef_address_next = coef;
      OP_BFLY:  coef_address_next = coef + iteration[4:1];
      default:  coef_address_next = coef + iteration[3:0];
    endcase
  end

  // Open the step clock while samples are near, outside forward mode
  // A forwarding tile pops through forward_now alone, so its step registers keep their values. A pending
  // commit opens the clock ahead of the cycle in which a new mode applies.
  assign link_active = in_valid || head_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sequencer_active <= 1'b0;
    end else begin
      sequencer_active <= (link_active && (!mode_forward || commit_pending)) || pair_first || start_deferred;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk_core),
    .enable      (sequencer_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Advance the kernel program
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      entry         <= '0;
      iteration     <= '0;
      clear_pending <= 1'b1;
    end else if (fire) begin
      if (loop_end) begin
        iteration <= '0;
        entry     <= is_eob ? 4'd0 : next_entry;
      end else begin
        iteration <= iteration + 10'd1;
      end
      if (emit) begin
        clear_pending <= 1'b1;
      end else if (!butterfly_hold) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Track the commit, which a forwarding tile also takes
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= (barrier_pop && is_cmt) || (forward_now && head_is_cmt);
    end
  end

  assign commit = commit_pending;

  // Track the pop and the both-mode end of block
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
      eob_fired   <= 1'b0;
    end else begin
      pop_pending <= pop_next;
      if (fire_eob) begin
        eob_fired <= 1'b1;
      end else if (pop_eob) begin
        eob_fired <= 1'b0;
      end
    end
  end

  // Register the lane issue for the next cycle
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      issue_pair       <= '0;
      pair_first       <= 1'b0;
      pair_second      <= 1'b0;
      two_result_start <= 1'b0;
      deferred_two     <= 1'b0;
      start            <= 1'b0;
      start_deferred   <= 1'b0;
      held_from_head   <= 1'b0;
      hold_load        <= 1'b0;
    end else begin
      issue_pair[0]    <= fire && !butterfly_hold;
      issue_pair[1]    <= fire && !butterfly_hold && pair_op && (LANES != 2);
      issue_pair[2]    <= fire && dual;
      pair_first       <= fire && two_cycle;
      pair_second      <= pair_first;
      two_result_start <= (fire && two_results && !two_cycle) || (start_deferred && deferred_two);
      deferred_two     <= fire && two_results && two_cycle;
      start            <= (fire && emit && !two_cycle) || start_deferred;
      start_deferred   <= fire && emit && two_cycle;
      held_from_head   <= fire && emit && (op == OP_BFLY) && !odd && !two_cycle;
      hold_load        <= fire && (op == OP_BFLY) && !odd;
    end
  end

  // Carry the operand and readout settings of the fired step
  // They are used only in the cycle after a fire, so they load in every cycle but the
  // first of a two-cycle pair, and the late fire decision never reaches a clock gate enable.
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      pair_operands <= 1'b0;
      clear_issue   <= 1'b0;
      zero_sample   <= 1'b0;
      read_address  <= '0;
      read_address2 <= '0;
      start_op      <= '0;
      start_shift   <= '0;
      start_dual    <= 1'b0;
      start_eob     <= 1'b0;
    end else if (!pair_first) begin
      pair_operands <= pair_op;
      clear_issue   <= (op == OP_SCALE) || (op == OP_BFLY) || clear_pending;
      zero_sample   <= (op == OP_BFLY) && !odd;
      read_address  <= coef_address_next;
      read_address2 <= coef2 + iteration[3:0];
      start_op      <= op;
      start_shift   <= shift;
      start_dual    <= dual;
      start_eob     <= mode_consume && is_eob;
    end
  end

  // Hold the butterfly's first sample
  clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= head_data[31:0];
  end

  assign held_i = held_from_head ? head_data[31:16] : held[31:16];
  assign held_q = held_from_head ? head_data[15:0] : held[15:0];

  // Hold the Q part for the second cycle of a pair operation
  if (LANES == 2) begin : g_sample_hold
    clock_gate u_sample_hold_gate (
      .clk         (clk_core),
      .enable      (pair_first),
      .test_enable (scan_en),
      .gated_clk   (sample_hold_clk)
    );

    always_ff @(posedge sample_hold_clk) begin
      sample_hold <= zero_sample ? 16'd0 : head_data[15:0];
    end
  end else begin : g_no_sample_hold
    assign sample_hold_clk = 1'b0;
    assign sample_hold     = '0;
  end

  // Select the sample and coefficient parts
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;

  // Hold the lanes' sample inputs at zero in forward mode, where no lane issues
  // Otherwise the stream toggles the data pins of every lane's operand flops.
  assign x_i = (zero_sample || mode_forward) ? 16'sd0 : head_data[31:16];
  assign x_q = (zero_sample || mode_forward) ? 16'sd0 : head_data[15:0];
  assign w_i = read_data[31:16];
  assign w_q = read_data[15:0];

  // Drive pair 0, which also takes the second cycle with two lanes
  if (LANES == 2) begin : g_pair0_two_cycle
    assign lane_issue[0]  = issue_pair[0] || pair_second;
    assign lane_issue[1]  = issue_pair[0] || pair_second;
    assign lane_x[0]      = pair_second ? sample_hold : x_i;
    assign lane_w[0]      = pair_second ? w_q : w_i;
    assign lane_negate[0] = pair_second;
    assign lane_clear[0]  = clear_issue && !pair_second;
    assign lane_x[1]      = pair_second ? sample_hold : (pair_operands ? x_i : x_q);
    assign lane_w[1]      = pair_second ? w_i : (pair_operands ? w_q : w_i);
    assign lane_negate[1] = 1'b0;
    assign lane_clear[1]  = clear_issue && !pair_second;
  end else begin : g_pair0
    assign lane_issue[0]  = issue_pair[0];
    assign lane_issue[1]  = issue_pair[0];
    assign lane_x[0]      = x_i;
    assign lane_w[0]      = w_i;
    assign lane_negate[0] = 1'b0;
    assign lane_clear[0]  = clear_issue;
    assign lane_x[1]      = pair_operands ? x_i : x_q;
    assign lane_w[1]      = pair_operands ? w_q : w_i;
    assign lane_negate[1] = 1'b0;
    assign lane_clear[1]  = clear_issue;
  end

  // Drive pair 1 with the Q terms of the complex product
  if (LANES >= 4) begin : g_pair1
    assign lane_issue[2]  = issue_pair[1];
    assign lane_issue[3]  = issue_pair[1];
    assign lane_x[2]      = x_q;
    assign lane_w[2]      = w_q;
    assign lane_negate[2] = 1'b1;
    assign lane_clear[2]  = clear_issue;
    assign lane_x[3]      = x_q;
    assign lane_w[3]      = w_i;
    assign lane_negate[3] = 1'b0;
    assign lane_clear[3]  = clear_issue;
  end

  // Drive pair 2 with the dual real coefficient
  if (LANES == 6) begin : g_pair2
    assign lane_issue[4]  = issue_pair[2];
    assign lane_issue[5]  = issue_pair[2];
    assign lane_x[4]      = x_i;
    assign lane_w[4]      = read_data2[31:16];
    assign lane_negate[4] = 1'b0;
    assign lane_clear[4]  = clear_issue;
    assign lane_x[5]      = x_q;
    assign lane_w[5]      = read_data2[31:16];
    assign lane_negate[5] = 1'b0;
    assign lane_clear[5]  = clear_issue;
  end

  // Report activity
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flight <= '0;
      busy   <= 1'b0;
    end else begin
      if (issue_pair != 3'd0 || pair_second) begin
        flight <= 4'(LANE_LATENCY + 2);
      end else if (flight != 4'd0) begin
        flight <= flight - 4'd1;
      end
      busy <= head_valid || !owed_zero || (flight != 4'd0) || (issue_pair != 3'd0);
    end
  end

endmodule
