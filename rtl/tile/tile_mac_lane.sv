// Tile MAC lane

module tile_mac_lane (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [15:0] x,
  input  logic signed [15:0] w,
  input  logic               negate,
  input  logic               clear,
  output logic signed [43:0] value
);

  localparam int WIDTH = 41;

  // Stage valid bits
  logic op_valid;
  logic m1_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      m1_valid <= 1'b0;
    end else begin
      op_valid <= issue;
      m1_valid <= op_valid;
    end
  end

  // Operand registers
  logic               op_clk;
  logic signed [15:0] op_x;
  logic signed [15:0] op_w;
  logic               op_negate;
  logic               op_clear;

  clock_gate u_gate_op (
    .clk         (clk_core),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_x <= x;
    op_w <= w;
    op_negate <= negate;
    op_clear <= clear;
  end

  // Booth digits
  logic [16:0] w_padded;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_minus;

  assign w_padded = {op_w, 1'b0};

  // Flip every digit sign to negate the product
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      digit_one[i] = w_padded[2*i+1] ^ w_padded[2*i];
      digit_two[i] = (w_padded[2*i+2] & ~w_padded[2*i+1] & ~w_padded[2*i]) | (~w_padded[2*i+2] & w_padded[2*i+1] & w_padded[2*i]);
      digit_minus[i] = w_padded[2*i+2] ^ op_negate;
    end
  end

  // Partial products
  logic [16:0]      x_one;
  logic [16:0]      x_two;
  logic [7:0][16:0] multiple;

  assign x_one = {op_x[15], op_x};
  assign x_two = {op_x, 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      multiple[i] = (({17{digit_one[i]}} & x_one) | ({17{digit_two[i]}} & x_two)) ^ {17{digit_minus[i]}};
    end
  end

  // Place rows with sign-extension constants
  // Each row holds its multiple with the sign bit inverted and the ones that
  // replace sign extension up to bit 40. The +1 of a negative digit sits in a
  // free low bit of the next row, and that of digit 7 in a row of its own.
  logic [8:0][WIDTH-1:0] pp_row;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      pp_row[i] = '0;
    end
    pp_row[0][15:0] = multiple[0][15:0];
    pp_row[0][16] = multiple[0][16];
    pp_row[0][17] = multiple[0][16];
    pp_row[0][18] = ~multiple[0][16];
    for (int i = 1; i < 7; i++) begin
      pp_row[i][2*i +: 16] = multiple[i][15:0];
      pp_row[i][2*i+16] = ~multiple[i][16];
      pp_row[i][2*i+17] = 1'b1;
      pp_row[i][2*i-2] = digit_minus[i-1];
    end
    pp_row[7][29:14] = multiple[7][15:0];
    pp_row[7][30] = ~multiple[7][16];
    pp_row[7][40:31] = '1;
    pp_row[7][12] = digit_minus[6];
    pp_row[8][14] = digit_minus[7];
  end

  // Carry row of a 3:2 compressor
  function automatic logic [WIDTH-1:0] carry_row(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    carry_row = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Compress nine rows to two
  logic [2:0][WIDTH-1:0] level1_sum;
  logic [2:0][WIDTH-1:0] level1_carry;
  logic [1:0][WIDTH-1:0] level2_sum;
  logic [1:0][WIDTH-1:0] level2_carry;
  logic [WIDTH-1:0]      level3_sum;
  logic [WIDTH-1:0]      level3_carry;
  logic [WIDTH-1:0]      tree_sum;
  logic [WIDTH-1:0]      tree_carry;

  assign level1_sum[0] = pp_row[0] ^ pp_row[1] ^ pp_row[5];
  assign level1_carry[0] = carry_row(pp_row[0], pp_row[1], pp_row[5]);
  assign level1_sum[1] = pp_row[2] ^ pp_row[3] ^ pp_row[6];
  assign level1_carry[1] = carry_row(pp_row[2], pp_row[3], pp_row[6]);
  assign level1_sum[2] = pp_row[4] ^ pp_row[7] ^ pp_row[8];
  assign level1_carry[2] = carry_row(pp_row[4], pp_row[7], pp_row[8]);

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = carry_row(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = carry_row(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_carry[1];
  assign level3_carry = carry_row(level2_sum[0], level2_carry[0], level2_carry[1]);

  assign tree_sum = level3_sum ^ level3_carry ^ level2_sum[1];
  assign tree_carry = carry_row(level3_sum, level3_carry, level2_sum[1]);

  // Product rows
  // With this tree order, tree_sum[40:31] is always one and tree_carry is
  // zero outside [30:4], so only the other bits are stored.
  logic        m1_clk;
  logic [30:0] m1_sum;
  logic [30:4] m1_carry;
  logic        m1_clear;

  clock_gate u_gate_m1 (
    .clk         (clk_core),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_sum <= tree_sum[30:0];
    m1_carry <= tree_carry[30:4];
    m1_clear <= op_clear;
  end

  // Accumulate through a 3:2 row and one prefix adder
  logic [WIDTH-1:0] acc_term;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] row_carry;
  logic [39:0]      acc;

  assign acc_term = m1_clear ? '0 : {acc[39], acc};
  assign product_sum = {10'h3ff, m1_sum};
  assign product_carry = {10'h000, m1_carry, 4'h0};
  assign row_sum = acc_term ^ product_sum ^ product_carry;
  assign row_carry = carry_row(acc_term, product_sum, product_carry);

  // Kogge-Stone prefix
  logic [6:0][WIDTH-1:0] group_generate;
  logic [6:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]      total;

  always_comb begin
    group_generate[0] = row_sum & row_carry;
    group_propagate[0] = row_sum ^ row_carry;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
          group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
        end else begin
          group_generate[level+1][i] = group_generate[level][i];
          group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
    total = group_propagate[0] ^ {group_generate[6][WIDTH-2:0], 1'b0};
  end

  // Accumulator and wrap count
  // The wrap count is applied one step late from the stored flags of the last
  // step, so it stays out of the loop while value already includes it.
  logic              acc_clk;
  logic              last_overflow;
  logic              last_positive;
  logic              last_clear;
  logic signed [3:0] wrap;
  logic signed [3:0] wrap_base;
  logic signed [3:0] wrap_next;

  // Open the gate during reset, or the synchronous reset would never clock in
  clock_gate u_gate_acc (
    .clk         (clk_core),
    .enable      (m1_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      acc <= '0;
      last_overflow <= 1'b0;
      last_positive <= 1'b0;
      last_clear <= 1'b0;
      wrap <= '0;
    end else begin
      acc <= total[39:0];
      last_overflow <= total[40] ^ total[39];
      last_positive <= ~total[40];
      last_clear <= m1_clear;
      wrap <= wrap_next;
    end
  end

  // Count wraps, saturating at +7 and -7
  // The count stops at -7, not -8, because -8 * 2^40 plus a negative
  // accumulator would not fit the 44-bit value.
  always_comb begin
    wrap_base = last_clear ? 4'sd0 : wrap;
    wrap_next = wrap_base;
    if (last_overflow && last_positive && wrap_base != 4'sd7) begin
      wrap_next = wrap_base + 4'sd1;
    end
    if (last_overflow && !last_positive && wrap_base != -4'sd7) begin
      wrap_next = wrap_base - 4'sd1;
    end
  end

  // Form wrap * 2^40 + acc
  assign value = {wrap_next + {4{acc[39]}}, acc};

  // Check the constant product bits
  // Skip the first 26.6 ns, within the power-up reset, since a two-state start leaves the reset flops random
  product_rows_constant: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns)
    op_valid |-> (tree_sum[40:31] == '1) && (tree_carry[40:31] == '0) && (tree_carry[3:0] == '0));

endmodule
