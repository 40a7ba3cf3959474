// Tile readout

module tile_readout
  import tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [1:0]             op,
  input  logic [4:0]             shift,
  input  logic                   dual,
  input  logic                   eob,
  input  logic signed [15:0]     held_i,
  input  logic signed [15:0]     held_q,
  input  logic [LANES-1:0][43:0] lane_value,
  output logic                   result_valid,
  output logic [33:0]            result,
  output logic               saturated
);

  localparam int DELAY = LANE_LATENCY;
  localparam int SUM_WIDTH = 46;

  // Step fields
  typedef struct packed {
    logic               butterfly;
    logic [1:0]         pair_sum;
    logic [4:0]         shift;
    logic               eob;
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;
  } step_t;

  step_t step_in;

  // Zero the held sample outside butterflies and keep one pair flag per part
  // Both keep the selects off the late adder inputs in the combine stage.
  assign step_in.butterfly = op == OP_BFLY;
  assign step_in.pair_sum = {2{LANES >= 4 && (op == OP_CMAC || op == OP_BFLY)}};
  assign step_in.shift = shift;
  assign step_in.eob = eob;
  assign step_in.held_i = step_in.butterfly ? held_i : '0;
  assign step_in.held_q = step_in.butterfly ? held_q : '0;

  // Hold step fields until the lane values are final
  logic  start_two;
  logic [DELAY:1]        delay_valid;
  logic [DELAY:1]        delay_two;
  step_t [DELAY:1]       delay_step;

  assign start_two = start && (op == OP_BFLY || (LANES == 6 && dual));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int k = 1; k <= DELAY; k++) begin
        delay_valid[k] <= 1'b0;
        delay_two[k] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= start;
      delay_two[1] <= start_two;
      for (int k = 2; k <= DELAY; k++) begin
        delay_valid[k] <= delay_valid[k-1];
        delay_two[k] <= delay_two[k-1];
      end
    end
  end

  for (genvar k = 1; k <= DELAY; k++) begin : g_delay
    logic  delay_clk;
    logic  load;
    step_t previous;
    step_t stage;

    if (k == 1) begin : g_first
      assign load = start;
      assign previous = step_in;
    end else begin : g_next
      assign load = delay_valid[k-1];
      assign previous = delay_step[k-1];
    end

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      stage <= previous;
    end

    assign delay_step[k] = stage;
  end

  step_t ready_step;
  logic  ready_valid;
  logic  ready_two;

  assign ready_step = delay_step[DELAY];
  assign ready_valid = delay_valid[DELAY];
  assign ready_two = delay_two[DELAY];

  // Combine lane pairs with the butterfly term
  logic [LANES-1:0][SUM_WIDTH-1:0] lane_wide;
  logic [1:0][SUM_WIDTH-1:0]       first_sum;
  logic [1:0][SUM_WIDTH-1:0]       second_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wide[lane] = SUM_WIDTH'(signed'(lane_value[lane]));
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_combine
    logic signed [SUM_WIDTH-1:0] held_term;
    logic signed [SUM_WIDTH-1:0] partner_term;
    logic signed [15:0]          held;

    assign held = c == 0 ? ready_step.held_i : ready_step.held_q;
    assign held_term = SUM_WIDTH'(held) <<< 15;

    if (LANES >= 4) begin : g_pair
      assign partner_term = ready_step.pair_sum[c] ? lane_wide[c+2] : '0;
    end else begin : g_single
      assign partner_term = '0;
    end

    assign first_sum[c] = held_term + lane_wide[c] + partner_term;

    if (LANES == 6) begin : g_dual
      assign second_sum[c] = ready_step.butterfly ? held_term - lane_wide[c] - partner_term : lane_wide[c+4];
    end else begin : g_plain
      assign second_sum[c] = held_term - lane_wide[c] - partner_term;
    end
  end

  // First and second results
  logic                      r1_first;
  logic                      r1_second;
  logic [1:0][SUM_WIDTH-1:0] r1_first_sum;
  logic [1:0][SUM_WIDTH-1:0] r1_second_sum;
  logic [4:0]                r1_shift;
  logic [1:0]                r1_first_tag;
  logic [1:0]                r1_second_tag;
  logic                      r1_clk;
  logic                      r1_second_clk;

  // Send the second result one cycle after the first
  logic r1_two;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r1_first <= 1'b0;
      r1_two <= 1'b0;
      r1_second <= 1'b0;
    end else begin
      r1_first <= ready_valid;
      r1_two <= ready_two;
      r1_second <= r1_two;
    end
  end

  clock_gate u_gate_r1 (
    .clk         (clk_core),
    .enable      (ready_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_first_sum[0] <= first_sum[0];
    r1_first_sum[1] <= first_sum[1];
    r1_shift <= ready_step.shift;
    r1_first_tag <= ready_step.eob && !ready_two ? TAG_EOB : TAG_DATA;
    r1_second_tag <= ready_step.eob ? TAG_EOB : TAG_DATA;
  end

  clock_gate u_gate_r1_second (
    .clk         (clk_core),
    .enable      (ready_two),
    .test_enable (scan_en),
    .gated_clk   (r1_second_clk)
  );

  always_ff @(posedge r1_second_clk) begin
    r1_second_sum[0] <= second_sum[0];
    r1_second_sum[1] <= second_sum[1];
  end

  // Shift and find the rounding bits
  logic             r2_valid;
  logic             r2_clk;
  logic [1:0][16:0] r2_value;
  logic [1:0]       r2_round_up;
  logic [1:0]       r2_in_range;
  logic [1:0]       r2_negative;
  logic [1:0]       r2_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_first || r1_second;
    end
  end

  clock_gate u_gate_r2 (
    .clk         (clk_core),
    .enable      (r1_first || r1_second),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_round
    logic signed [SUM_WIDTH-1:0] selected;
    logic signed [SUM_WIDTH-1:0] shifted;
    logic                        guard;
    logic                        sticky;
    logic                        fits;

    assign selected = r1_second ? r1_second_sum[c] : r1_first_sum[c];
    assign shifted = selected >>> r1_shift;

    // Pick the guard bit and OR the bits below it
    always_comb begin
      guard = 1'b0;
      sticky = 1'b0;
      for (int i = 0; i < 31; i++) begin
        if (i + 1 == int'(r1_shift)) begin
          guard = selected[i];
        end
        if (i + 1 < int'(r1_shift)) begin
          sticky = sticky | selected[i];
        end
      end
    end

    // Keep 17 bits, so that -32769 rounded up still counts as in range
    assign fits = shifted[SUM_WIDTH-1:16] == '0 || shifted[SUM_WIDTH-1:16] == '1;

    always_ff @(posedge r2_clk) begin
      r2_value[c] <= shifted[16:0];
      r2_round_up[c] <= guard && (sticky || shifted[0]);
      r2_in_range[c] <= fits;
      r2_negative[c] <= selected[SUM_WIDTH-1];
    end
  end

  always_ff @(posedge r2_clk) begin
    r2_tag <= r1_second ? r1_second_tag : r1_first_tag;
  end

  // Round half to even and saturate
  logic [1:0][17:0] rounded;
  logic [1:0][15:0] final_value;
  logic [1:0]       final_saturated;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rounded[c] = {r2_value[c][16], r2_value[c]} + {17'd0, r2_round_up[c]};
      if (!r2_in_range[c]) begin
        final_value[c] = r2_negative[c] ? 16'h8000 : 16'h7fff;
        final_saturated[c] = 1'b1;
      end else if (signed'(rounded[c]) > 18'sd32767) begin
        final_value[c] = 16'h7fff;
        final_saturated[c] = 1'b1;
      end else if (signed'(rounded[c]) < -18'sd32768) begin
        final_value[c] = 16'h8000;
        final_saturated[c] = 1'b1;
      end else begin
        final_value[c] = rounded[c][15:0];
        final_saturated[c] = 1'b0;
      end
    end
  end

  // Pack the result
  logic result_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      result_valid <= r2_valid;
      saturated <= r2_valid && (final_saturated[0] || final_saturated[1]);
    end
  end

  clock_gate u_gate_result (
    .clk         (clk_core),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {r2_tag, final_value[0], final_value[1]};
  end

  // Check the start spacing of two-result steps
  // Skip the first 26.6 ns, within the power-up reset, since a two-state start leaves the reset flops random
  single_result_per_cycle: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns)
    delay_two[1] |-> !start);

endmodule
