// Power activity wrapper

`timescale 1ns / 1ps

module power_tb;

  firebrat_tb bench ();

`ifdef POWER_ROUTED_TILE
  // Let the routed tile netlist stand in for the copy named by +routed_tile
  power_routed routed ();
`endif

  // Dump the array's signals from the window's start, if a dump is asked for
  initial begin
    string dump_file;
    string routed_tile;
    real from_ns;
    real to_ns;
    int array_levels;
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("ERROR: +dump_file needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      if (!$value$plusargs("dump_array_levels=%d", array_levels)) begin
        array_levels = 0;
      end
      #(from_ns);
      $dumpfile(dump_file);

      // Dump the array to the given depth, all of it at 0, none below 0
      if (array_levels >= 0) begin
        $dumpvars(array_levels, bench.dut);
      end
`ifdef POWER_ROUTED_TILE
      if ($value$plusargs("routed_tile=%s", routed_tile)) begin
        $dumpvars(0, routed.tile);
      end
`endif
      $display("POWER dump of %s opened at %0.1f ns", dump_file, $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump window closed at %0.1f ns", $realtime);

      // Stop the dump just after the window, which the cut then ends exactly
      #1.0;
      $dumpoff;
    end
  end

endmodule
