// Activity dump around the testbench

`timescale 1ns/1ps

module power_ratio_top;

  hwp_tb u_bench ();

  // The activity file counts every net from time 0, so each dump starts at
  // time 0 and stops at +dump_end_ns. The window is the difference of two
  // dumps that stop at its start and at its end.
  string dump_file;
  real dump_end_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_end_ns=%f", dump_end_ns))
        $fatal(1, "power_ratio: +dump needs +dump_end_ns");
      $dumpfile(dump_file);
      $dumpvars(1, u_bench.dut);
      #(dump_end_ns);
      $display("power_ratio: dump ends at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
