// Ring window probe, bound into the top testbench by scripts/ring_window_probe.py
//
// With +ring_probe, prints in each clk_core cycle whether the feeder drove a sample into tile 0 and tile 7
// drove one into the egress packer, and in each clk_fab cycle whether the fabric wrote an ingress word and an
// egress word left the port. It checks nothing; the script reads its lines.

module ring_window_probe;
  bit on;
  initial on = $test$plusargs("ring_probe");

  always @(posedge firebrat_tb.clk_core) begin
    if (on) begin
      $display("RC %0.3f %b %b", $realtime, firebrat_tb.dut.ring_valid[0], firebrat_tb.dut.ring_valid[8]);
    end
  end

  always @(posedge firebrat_tb.clk_fab) begin
    if (on) begin
      $display("RF %0.3f %b %b", $realtime, firebrat_tb.ing_valid, firebrat_tb.egr_valid);
    end
  end
endmodule

bind firebrat_tb ring_window_probe u_ring_window_probe ();
