// Memory BIST controller

module hwp_bist
  import hwp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   bist_en,

  output logic                   bist_cmd_valid,
  output logic                   bist_cmd_write,
  output logic [BIST_ADDR_W-1:0] bist_cmd_addr,
  output logic                   bist_cmd_data,

  input  logic [BIST_MACROS-1:0] bist_fail_mask,
  output logic                   bist_done,
  output logic                   bist_fail
);

  // March C- elements
  localparam logic [2:0] UP_W0    = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DN_R0_W1 = 3'd3;
  localparam logic [2:0] DN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0    = 3'd5;

  // The stages report a mismatch four cycles after the command, so eight
  // cycles of drain leave margin for the farthest stage.
  localparam int DRAIN = 8;

  logic                   running;
  logic                   draining;
  logic [2:0]             element;
  logic                   second;
  logic [BIST_ADDR_W-1:0] address;
  logic [3:0]             drain_count;

  logic                   down;
  logic                   single;
  logic                   last_address;
  logic                   last_operation;
  logic                   write;
  logic                   data;

  // decode the current operation
  assign down           = element == DN_R0_W1 || element == DN_R1_W0;
  assign single         = element == UP_W0 || element == UP_R0;
  assign last_address   = down ? address == '0 : address == '1;
  assign last_operation = single || second;
  assign write          = element == UP_W0 || second;
  assign data           = second ? (element == UP_R0_W1 || element == DN_R0_W1)
                                 : (element == UP_R1_W0 || element == DN_R1_W0);

  // walk the elements, one operation a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= bist_en;
      draining <= 1'b0;
      element  <= UP_W0;
      second   <= 1'b0;
      address  <= '0;
    end else if (running) begin
      if (!last_operation) begin
        second <= 1'b1;
      end else if (!last_address) begin
        second  <= 1'b0;
        address <= down ? address - 1'b1 : address + 1'b1;
      end else if (element == UP_R0) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end else begin
        second  <= 1'b0;
        element <= element + 1'b1;
        address <= (element == UP_R1_W0 || element == DN_R0_W1) ? '1 : '0;
      end
    end else if (draining && drain_count == 4'(DRAIN - 1)) begin
      draining <= 1'b0;
    end
  end

  // register the broadcast command
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_cmd_valid <= 1'b0;
    end else begin
      bist_cmd_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_write <= write;
    bist_cmd_addr  <= address;
    bist_cmd_data  <= data;
  end

  // wait for the stages, then report
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
    end else begin
      if (draining) begin
        drain_count <= drain_count + 1'b1;
      end
      if (draining && drain_count == 4'(DRAIN - 1)) begin
        bist_done <= 1'b1;
        bist_fail <= |bist_fail_mask;
      end
    end
  end

endmodule
