// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int cycles = 2000;
  int seed = 1;

  // both clocks run at the shift period, in phase
  always #2.5 clk = ~clk;

  hwp u_dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_en      (1'b0),
    .hit_valid    ('0),
    .hit_attr     ('0),
    .hit_terms    ('0),
    .l1_req_ready (1'b0),
    .l1_rsp_valid (1'b0),
    .l1_rsp_data  ('0),
    .wave_credit  (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .hit_ready       (),
    .l1_req_valid    (),
    .l1_req_addr     (),
    .l1_rsp_ready    (),
    .wave_valid      (),
    .wave_first      (),
    .wave_last       (),
    .wave_beat       (),
    .wave_lane_valid (),
    .wave_shader_id  (),
    .wave_uniform    (),
    .wave_attr       (),
    .wave_args       (),
    .reg_ack         (),
    .reg_rdata       (),
    .bist_done       (),
    .bist_fail       ()
  );

  // drive new bits on the falling edge, read scan_out just before the next one
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan_shift_tb: %0d shift cycles, seed %0d", cycles, seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      @(posedge clk);
      #2.0;
      $display("SHIFT %0d %05h %05h", cycle, scan_in, scan_out);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
