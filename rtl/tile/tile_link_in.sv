// Tile link input FIFO

module tile_link_in (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [33:0] in_data,
  output logic        in_credit,
  input  logic        pop,
  output logic        head_valid,
  output logic [33:0] head_data,
  output logic [1:0]  head_tag,
  output logic        second_valid,
  output logic [1:0]  second_tag,
  output logic [3:0]  occupancy
);

  localparam int DEPTH = 8;

  logic [3:0]             write_pointer;
  logic [DEPTH-1:0]       write_select;
  logic [3:0]             read_pointer;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       read_select_next;
  logic [DEPTH-1:0][33:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic                   full;

  // Advance the write side on each arriving sample
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_select  <= DEPTH'(1);
    end else if (in_valid) begin
      write_pointer <= write_pointer + 4'd1;
      write_select  <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // Store samples straight from the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (in_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= in_data;
    end
  end

  // Advance the read side on each pop
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // Keep a one-hot read select so that the tags reach the sequencer early
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  assign read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head_tag   = '0;
    second_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag   = head_tag | (entry[i][33:32] & {2{read_select[i]}});
      second_tag = second_tag | (entry[i][33:32] & {2{read_select_next[i]}});
    end
  end

  // Return one credit per pop
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop;
    end
  end

  // Present the head and the entry behind it
  // With the head valid, a write position just past the read position means a single sample.
  assign head_valid   = write_pointer != read_pointer;
  assign second_valid = head_valid & !(|(write_select & read_select_next));
  assign head_data    = entry[read_pointer[2:0]];
  assign occupancy    = write_pointer - read_pointer;
  assign full         = occupancy[3];

  // Check the link protocol
  // Skip the first 26.6 ns, within the power-up reset, since a two-state start leaves the reset flops random
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(in_valid && full))
    else $error("tile_link_in: write to a full FIFO");

  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(pop && !head_valid))
    else $error("tile_link_in: pop from an empty FIFO");

endmodule
