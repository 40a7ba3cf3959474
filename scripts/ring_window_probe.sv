// Ring window probe, bound into the top testbench by scripts/ring_window_probe.py
//
// With +ring_probe it prints, in each clk_core cycle, whether the feeder drove a sample into tile 0 and
// tile 7 drove one into the egress packer, and the feeder's two half acknowledges; in each clk_fab cycle,
// whether the fabric wrote an ingress word and an egress word left the port; and the address of each
// register read that the port answers. It checks nothing; the script reads its lines.

module ring_window_probe;
  bit on;
  initial on = $test$plusargs("ring_probe");

  always @(posedge firebrat_tb.clk_core) begin
    if (on) begin
      $display("RC %0.3f %b %b %b", $realtime, firebrat_tb.dut.ring_valid[0], firebrat_tb.dut.ring_valid[8],
               firebrat_tb.dut.ingress_ack);
    end
  end

  always @(posedge firebrat_tb.clk_fab) begin
    if (on) begin
      $display("RF %0.3f %b %b", $realtime, firebrat_tb.ing_valid, firebrat_tb.egr_valid);
      if (firebrat_tb.reg_ack === 1'b1 && firebrat_tb.reg_we === 1'b0) begin
        $display("RR %0.3f %03x", $realtime, firebrat_tb.reg_addr);
      end
    end
  end
endmodule

bind firebrat_tb ring_window_probe u_ring_window_probe ();
