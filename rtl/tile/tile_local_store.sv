// Tile local store

module tile_local_store #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_take,
  input  logic        fill_end,
  input  logic [31:0] fill_data,
  output logic        fill_full,
  output logic        fill_any,
  output logic        bank,
  input  logic [3:0]  read_address,
  output logic [31:0] read_data,
  input  logic [3:0]  read_address2,
  output logic [31:0] read_data2
);

  localparam int WORDS = 16;

  logic [4:0]                  fill_count;
  logic [1:0][WORDS-1:0]       write_enable;
  logic [1:0][WORDS-1:0][31:0] word;
  logic [1:0][WORDS-1:0]       word_clk;
  logic                        write_pending;
  logic [31:0]                 fill_word;

  // Count the words of the current fill run
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fill_end) begin
      fill_count <= '0;
    end else if (fill_take) begin
      fill_count <= fill_count + 5'd1;
    end
  end

  assign fill_full = fill_count[4];
  assign fill_any  = fill_count != 5'd0;

  // Swap the banks when a fill run ends
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (fill_end) begin
      bank <= !bank;
    end
  end

  // Select the word written in the next cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_enable[0] <= '0;
      write_enable[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < WORDS; i++) begin
          write_enable[b][i] <= fill_take && (bank != 1'(b)) && (fill_count[3:0] == 4'(i));
        end
      end
    end
  end

  // Register that a word is written in the next cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= fill_take;
    end
  end

  // Hold the words' data pins low between writes
  // The fill data follows the stream whether or not the tile fills, and it reaches every word's flops.
  assign fill_word = fill_data & {32{write_pending}};

  // Store fill words, cleared by reset
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < WORDS; i++) begin : g_word
      clock_gate u_word_gate (
        .clk         (clk_core),
        .enable      (write_enable[b][i] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk[b][i])
      );

      always_ff @(posedge word_clk[b][i]) begin
        if (!rst_n) begin
          word[b][i] <= '0;
        end else begin
          word[b][i] <= fill_word;
        end
      end
    end
  end

  // Read the active bank
  assign read_data = word[bank][read_address];

  if (LANES == 6) begin : g_second_port
    assign read_data2 = word[bank][read_address2];
  end else begin : g_no_second_port
    assign read_data2 = '0;
  end

  // Check the fill rule
  // Skip the first 26.6 ns, within the power-up reset, since a two-state start leaves the reset flops random
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $realtime < 26.6ns) !(fill_take && (fill_full || fill_end)))
    else $error("tile_local_store: fill beyond sixteen words");

endmodule
