// Firebrat stream tile

module firebrat_tile #(
  parameter int LANES = tile_pkg::TILE_LANES
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [33:0] in_data,
  output logic        in_credit,
  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        sts_busy,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Reset retiming
  logic               rst_local_n;

  // Register the reset pin before its fanout
  always_ff @(posedge clk_core) begin
    rst_local_n <= rst_n;
  end

  // Link in
  logic               head_valid;
  logic [33:0]        head_data;
  logic [1:0]         head_tag;
  logic               second_valid;
  logic [1:0]         second_tag;
  logic [3:0]         occupancy;
  logic               pop;

  // Link out
  logic               credit_one;
  logic               credit_two;
  logic               dequeue_now;
  logic               owed_zero;
  logic               slot_one;
  logic               slot_two;
  logic               due_zero;
  logic               link_active;
  logic               forward_now;
  logic               forward_next;
  logic               barrier_next;
  logic               record_next;
  logic [1:0]         reserve;
  logic               dequeue_any;
  logic               drain;

  // Local store
  logic               fill_take;
  logic               fill_end;
  logic               fill_full;
  logic               fill_any;
  logic               bank;
  logic [3:0]         read_address;
  logic [3:0]         read_address2;
  logic [31:0]        read_data;
  logic [31:0]        read_data2;

  // Configuration
  logic [15:0][30:0]  kernel;
  logic [1:0]         mode;
  logic               fill_enable;
  logic               commit;
  logic               busy;

  // Lanes and readout
  logic [LANES-1:0]       lane_issue;
  logic [LANES-1:0][15:0] lane_x;
  logic [LANES-1:0][15:0] lane_w;
  logic [LANES-1:0]       lane_negate;
  logic [LANES-1:0]       lane_clear;
  logic [LANES-1:0][43:0] lane_value;
  logic                   start;
  logic [1:0]             start_op;
  logic [4:0]             start_shift;
  logic                   start_dual;
  logic                   start_eob;
  logic signed [15:0]     held_i;
  logic signed [15:0]     held_q;
  logic                   result_valid;
  logic [33:0]            result;
  logic                   saturated;

  // Tie off the scan chains, stitched in the layout
  assign scan_out = '0;

  tile_link_in u_link_in (
    .clk_core     (clk_core),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_tag     (head_tag),
    .second_valid (second_valid),
    .second_tag   (second_tag),
    .occupancy    (occupancy)
  );

  tile_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk_core      (clk_core),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .kernel        (kernel),
    .mode          (mode),
    .fill_enable   (fill_enable),
    .in_valid      (in_valid),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag),
    .second_valid  (second_valid),
    .second_tag    (second_tag),
    .pop           (pop),
    .credit_one    (credit_one),
    .credit_two    (credit_two),
    .dequeue_now   (dequeue_now),
    .owed_zero     (owed_zero),
    .slot_one      (slot_one),
    .slot_two      (slot_two),
    .due_zero      (due_zero),
    .link_active   (link_active),
    .forward_now   (forward_now),
    .forward_next  (forward_next),
    .barrier_next  (barrier_next),
    .record_next   (record_next),
    .reserve       (reserve),
    .dequeue_any   (dequeue_any),
    .drain         (drain),
    .fill_full     (fill_full),
    .fill_any      (fill_any),
    .fill_take     (fill_take),
    .fill_end      (fill_end),
    .read_address  (read_address),
    .read_address2 (read_address2),
    .read_data     (read_data),
    .read_data2    (read_data2),
    .commit        (commit),
    .lane_issue    (lane_issue),
    .lane_x        (lane_x),
    .lane_w        (lane_w),
    .lane_negate   (lane_negate),
    .lane_clear    (lane_clear),
    .start         (start),
    .start_op      (start_op),
    .start_shift   (start_shift),
    .start_dual    (start_dual),
    .start_eob     (start_eob),
    .held_i        (held_i),
    .held_q        (held_q),
    .busy          (busy)
  );

  tile_local_store #(
    .LANES (LANES)
  ) u_local_store (
    .clk_core      (clk_core),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .fill_take     (fill_take),
    .fill_end      (fill_end),
    .fill_data     (head_data[31:0]),
    .fill_full     (fill_full),
    .fill_any      (fill_any),
    .bank          (bank),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_address2 (read_address2),
    .read_data2    (read_data2)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tile_mac_lane u_lane (
      .clk_core (clk_core),
      .rst_n    (rst_local_n),
      .scan_en  (scan_en),
      .issue    (lane_issue[l]),
      .x        (lane_x[l]),
      .w        (lane_w[l]),
      .negate   (lane_negate[l]),
      .clear    (lane_clear[l]),
      .value    (lane_value[l])
    );
  end

  tile_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk_core     (clk_core),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .start        (start),
    .op           (start_op),
    .shift        (start_shift),
    .dual         (start_dual),
    .eob          (start_eob),
    .held_i       (held_i),
    .held_q       (held_q),
    .lane_value   (lane_value),
    .result_valid (result_valid),
    .result       (result),
    .saturated    (saturated)
  );

  tile_link_out #(
    .LANES (LANES)
  ) u_link_out (
    .clk_core     (clk_core),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_credit   (out_credit),
    .link_active  (link_active),
    .head_data    (head_data),
    .forward_now  (forward_now),
    .forward_next (forward_next),
    .barrier_next (barrier_next),
    .record_next  (record_next),
    .reserve      (reserve),
    .dequeue_any  (dequeue_any),
    .drain        (drain),
    .result_valid (result_valid),
    .result       (result),
    .credit_one   (credit_one),
    .credit_two   (credit_two),
    .dequeue_now  (dequeue_now),
    .owed_zero    (owed_zero),
    .slot_one     (slot_one),
    .slot_two     (slot_two),
    .due_zero     (due_zero)
  );

  tile_config u_config (
    .clk_core         (clk_core),
    .rst_n            (rst_local_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .commit           (commit),
    .busy             (busy),
    .bank             (bank),
    .result_saturated (result_valid & saturated),
    .sample_popped    (in_credit),
    .sample_arrived   (in_valid),
    .item_sent        (out_valid),
    .kernel           (kernel),
    .mode             (mode),
    .fill_enable      (fill_enable)
  );

  assign sts_busy = busy;

endmodule
