// Tile link output and result queue

module tile_link_out #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_credit,
  input  logic        link_active,
  input  logic [33:0] head_data,
  input  logic        forward_now,
  input  logic        forward_next,
  input  logic        barrier_next,
  input  logic        record_next,
  input  logic [1:0]  reserve,
  input  logic        dequeue_any,
  input  logic        drain,
  input  logic        result_valid,
  input  logic [33:0] result,
  output logic        credit_one,
  output logic        credit_two,
  output logic        dequeue_now,
  output logic        owed_zero,
  output logic        slot_one,
  output logic        slot_two,
  output logic        due_zero
);

  // A scale result reserves its slot at fire and frees it when its dequeue is decided, READOUT_LATENCY + 2
  // cycles later, so that many slots stream one result per cycle. In both mode the nine steps from k - 8 to k
  // hold their slots together, and each can give two results (a one-step butterfly or a dual step), so 18.
  localparam int STREAM_DEPTH = tile_pkg::READOUT_LATENCY + 2;
  localparam int ORDER_DEPTH  = 18;
  localparam int QUEUE_DEPTH  = (STREAM_DEPTH > ORDER_DEPTH) ? STREAM_DEPTH : ORDER_DEPTH;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int ORDER_STEPS  = 8;

  logic                         credit_in;
  logic [3:0]                   credits;
  logic                         send;
  logic                         send_spent;
  logic [1:0]                   reserved;
  logic [COUNT_BITS-1:0]        owed_total;
  logic                         forward_pending;
  logic                         dequeue_pending;
  logic                         output_active;
  logic                         output_clk;
  logic [QUEUE_DEPTH-1:0]       write_select;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [COUNT_BITS-1:0]        queued;
  logic [COUNT_BITS-1:0]        owed;
  logic [1:0]                   due;
  logic [ORDER_STEPS-1:0][1:0]  history;
  logic [QUEUE_DEPTH-1:0][32:0] slot;
  logic [QUEUE_DEPTH-1:0]       slot_clk;
  logic [32:0]                  queue_head;
  logic                         result_available;
  logic                         dequeue_allowed;

  // Register the returned credit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= out_credit;
    end
  end

  // Count downstream credits, applying each decided send one cycle late
  assign send = forward_now | forward_next | dequeue_now;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits    <= 4'd8;
      send_spent <= 1'b0;
    end else begin
      credits    <= credits - {3'd0, send_spent} + {3'd0, credit_in};
      send_spent <= send;
    end
  end

  assign credit_one = credits > {3'd0, send_spent};
  assign credit_two = credits > {3'd0, send_spent} + 4'd1;

  // Store results in fire order
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_select <= QUEUE_DEPTH'(1);
    end else if (result_valid) begin
      write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (result_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      slot[i] <= {result[32], result[31:0]};
    end
  end

  // Track queued entries and the read side
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + COUNT_BITS'(result_valid) - COUNT_BITS'(dequeue_pending);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (dequeue_pending) begin
      read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // Guard the read, since the pointer is wider than the queue, although it wraps at the last slot
  assign queue_head = (read_pointer < POINTER_BITS'(QUEUE_DEPTH)) ? slot[read_pointer] : '0;

  // Decide a dequeue one cycle ahead
  assign result_available = result_valid | (dequeue_pending ? (queued > COUNT_BITS'(1)) : (queued != '0));
  assign dequeue_allowed  = dequeue_any | (due != 2'd0) | drain;
  assign dequeue_now      = result_available & credit_one & dequeue_allowed;

  // Count reserved slots not yet dequeued, applying each reservation one cycle late
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      owed     <= '0;
      reserved <= 2'd0;
    end else begin
      owed     <= owed + COUNT_BITS'(reserved) - COUNT_BITS'(dequeue_now);
      reserved <= reserve;
    end
  end

  assign owed_total = owed + COUNT_BITS'(reserved);
  assign owed_zero  = owed_total == '0;
  assign slot_one   = owed_total < COUNT_BITS'(QUEUE_DEPTH);
  assign slot_two   = owed_total < COUNT_BITS'(QUEUE_DEPTH - 1);

  // Order results behind the forwarded samples in both mode
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      due <= 2'd0;
    end else if (barrier_next) begin
      due <= 2'd0;
    end else if (record_next) begin
      due <= history[ORDER_STEPS-1];
    end else if (dequeue_now && due != 2'd0) begin
      due <= due - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int i = 0; i < ORDER_STEPS; i++) begin
        history[i] <= 2'd0;
      end
    end else if (barrier_next) begin
      for (int i = 0; i < ORDER_STEPS; i++) begin
        history[i] <= 2'd0;
      end
    end else if (record_next) begin
      history[0] <= reserve;
      for (int i = 1; i < ORDER_STEPS; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  assign due_zero = due == 2'd0;

  // Hold the decided sends for the output register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      forward_pending <= 1'b0;
      dequeue_pending <= 1'b0;
      output_active   <= 1'b0;
    end else begin
      forward_pending <= forward_next;
      dequeue_pending <= dequeue_now;
      output_active   <= link_active | !owed_zero;
    end
  end

  // Load the output register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_now | forward_pending | dequeue_pending;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (forward_now || forward_pending) begin
      out_data <= head_data;
    end else if (dequeue_pending) begin
      out_data <= {1'b0, queue_head};
    end
  end

  // Check the output schedule
  // Skip the first 26.6 ns, within the power-up reset, since a two-state start leaves the reset flops random
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) $onehot0({forward_now, forward_next, dequeue_now}))
    else $error("tile_link_out: two sends decided in one cycle");

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(dequeue_pending && (forward_now || forward_pending)))
    else $error("tile_link_out: result and forward in one cycle");

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(send && !credit_one))
    else $error("tile_link_out: send without a credit");

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(credit_in && credits == 4'd8 && !send_spent))
    else $error("tile_link_out: credit above eight");

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(result_valid && queued == COUNT_BITS'(QUEUE_DEPTH)))
    else $error("tile_link_out: result queue overflow");

endmodule
