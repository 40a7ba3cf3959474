// Scan shift test

`timescale 1ps / 1ps

`ifndef DUT
  `define DUT firebrat_tile
`endif
`ifndef CHAINS
  `define CHAINS 4
`endif

module shift_tb;

  // Shift mode runs both clocks at 200 MHz
  localparam int HALF_PS = 2500;
  localparam int CHAINS = `CHAINS;
  localparam int PATTERN_BITS = 96;
  localparam int SHOWN_MISMATCHES = 4;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int  lengths[CHAINS];
  bit  inverting[CHAINS];
  bit  pattern[CHAINS][];
  int  mismatches[CHAINS];
  int  longest = 0;
  int  failures = 0;

  `DUT u_dut (
    .clk_core (clock),
`ifdef FABRIC_CLOCK
    .clk_fab  (clock),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PS) clock = ~clock;

  // Read the chain lengths and polarities
  task automatic read_chains();
    string path;
    string top;
    int    handle;
    int    count;
    int    index;
    int    length;
    int    invert;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    if ($fscanf(handle, "top %s %d\n", top, count) != 2 || count != CHAINS)
      $fatal(1, "%s: expected a first line 'top NAME %0d'", path, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d\n", index, length, invert) != 3 || index != chain || length < 1)
        $fatal(1, "%s: cannot read chain %0d", path, chain);
      lengths[chain] = length;
      inverting[chain] = invert[0];
      if (length > longest)
        longest = length;
    end
    $fclose(handle);
    $display("Chains of %s from %s", top, path);
  endtask

  initial begin
    $display("Scan shift test of %s, %0d chains", `"`DUT`", CHAINS);
    read_chains();

    // Draw a pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + PATTERN_BITS];
      foreach (pattern[chain][bit_index])
        pattern[chain][bit_index] = $urandom_range(1, 0);
      mismatches[chain] = 0;
    end

    // Shift the pattern in and compare what leaves each chain
    $display("Shifting %0d cycles with scan_en high", longest + PATTERN_BITS);
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - lengths[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][position] ^ inverting[chain])) begin
            if (mismatches[chain] < SHOWN_MISMATCHES)
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][position] ^ inverting[chain]);
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: length %0d, %s, %0d bits compared, %0d mismatches", chain, lengths[chain],
               inverting[chain] ? "inverting" : "non-inverting", PATTERN_BITS, mismatches[chain]);
      if (mismatches[chain] != 0)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule
