// Power activity wrapper

`timescale 1ns / 1ps

module power_tb;

  firebrat_tb bench ();

  // Dump the array's signals from the window's start, if a dump is asked for
  initial begin
    string dump_file;
    real from_ns;
    real to_ns;
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("ERROR: +dump_file needs +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("POWER dump of %s opened at %0.1f ns", dump_file, $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump window closed at %0.1f ns", $realtime);
    end
  end

endmodule
