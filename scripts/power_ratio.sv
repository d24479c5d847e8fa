// Activity dump around the testbench

`timescale 1ns/1ps

module power_ratio_top;

  hwp_tb u_bench ();

  // The testbench writes no files, so the dump is started here, over the
  // window that an earlier run of the same test printed, and the run ends
  // with the window.
  string dump_file;
  real window_start_ns;
  real window_end_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("window_start_ns=%f", window_start_ns) ||
          !$value$plusargs("window_end_ns=%f", window_end_ns)) begin
        $fatal(1, "power_ratio: +dump needs +window_start_ns and +window_end_ns");
      end
      #(window_start_ns);
      $display("power_ratio: dump of u_bench.dut starts at %0.3f ns", $realtime);
      $dumpfile(dump_file);
      $dumpvars(1, u_bench.dut);
      #(window_end_ns - window_start_ns);
      $display("power_ratio: dump ends at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
