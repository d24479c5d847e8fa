// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 2;
  localparam int CHAINS = 17;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic bist_en = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic [LANES-1:0] hit_ready;
  logic l1_req_valid;
  logic l1_rsp_ready;
  logic wave_valid;
  logic wave_first;
  logic wave_last;
  logic [LANES-1:0] wave_lane_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic bist_done;
  logic bist_fail;
  logic [CHAINS-1:0] scan_out;

  logic checking = 1'b0;
  int cycles = 400;
  int bist_cycles = 3000;
  int samples = 0;
  int unknown = 0;

  always #0.3545 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // functional mode, every other input held at a defined value
  hwp u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_valid       ('0),
    .hit_ready       (hit_ready),
    .hit_attr        ('0),
    .hit_terms       ('0),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (1'b1),
    .l1_req_addr     (),
    .l1_rsp_valid    (1'b0),
    .l1_rsp_ready    (l1_rsp_ready),
    .l1_rsp_data     ('0),
    .wave_valid      (wave_valid),
    .wave_first      (wave_first),
    .wave_last       (wave_last),
    .wave_beat       (),
    .wave_lane_valid (wave_lane_valid),
    .wave_shader_id  (),
    .wave_uniform    (),
    .wave_attr       (),
    .wave_args       (),
    .wave_credit     (1'b0),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .bist_en         (bist_en),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // count unknown control outputs, report the first twenty
  task automatic sample(input string name, input logic [CHAINS-1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("xcheck: %s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample("hit_ready", CHAINS'(hit_ready));
      sample("l1_req_valid", CHAINS'(l1_req_valid));
      sample("l1_rsp_ready", CHAINS'(l1_rsp_ready));
      sample("wave_valid", CHAINS'(wave_valid));
      sample("wave_first", CHAINS'(wave_first));
      sample("wave_last", CHAINS'(wave_last));
      sample("wave_lane_valid", CHAINS'(wave_lane_valid));
      sample("reg_ack", CHAINS'(reg_ack));
      sample("bist_done", CHAINS'(bist_done));
      sample("bist_fail", CHAINS'(bist_fail));
    end
  end

  // hold both resets until each domain has seen its clock edges, and change
  // bist_en only while they are asserted
  task automatic reset_both(input logic bist);
    checking = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bist_en = bist;
    repeat (3) @(posedge reg_clk);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: reset has acted at %0t, checking from here", $realtime);
    repeat (8) @(posedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // one four-phase register access
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      repeat (200) @(posedge reg_clk);
    join_any
    disable fork;
    if (reg_ack !== 1'b1) begin
      $error("xcheck: no reg_ack for address %h", address);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    fork
      wait (reg_ack === 1'b0);
      repeat (200) @(posedge reg_clk);
    join_any
    disable fork;
    $display("xcheck: register %s %h done, reg_rdata %h", write ? "write" : "read", address, reg_rdata);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("bist_cycles=%d", bist_cycles));

    // run in functional mode with idle inputs
    $display("xcheck: functional mode, %0d cycles", cycles);
    reset_both(1'b0);
    repeat (cycles) @(posedge clk);
    register_access(1'b0, 16'h0014, '0);
    register_access(1'b1, 16'h000c, 32'd64);
    register_access(1'b0, 16'h000c, '0);
    repeat (cycles / 4) @(posedge clk);

    // run the memory BIST, which is selected while the core is in reset
    $display("xcheck: BIST mode, up to %0d cycles", bist_cycles);
    reset_both(1'b1);
    fork
      wait (bist_done === 1'b1);
      repeat (bist_cycles) @(posedge clk);
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    $display("xcheck: bist_done %b bist_fail %b", bist_done, bist_fail);
    reset_both(1'b0);
    repeat (cycles / 4) @(posedge clk);

    if (unknown == 0 && samples > 0) begin
      $display("xcheck: PASS (%0d cycles sampled, no control output unknown)", samples);
    end else begin
      $error("xcheck: FAIL (%0d unknown of %0d cycles sampled)", unknown, samples);
    end
    $finish;
  end

endmodule
