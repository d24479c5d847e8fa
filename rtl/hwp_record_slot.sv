// Record line slot

module hwp_record_slot
  import hwp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              flush,

  input  logic [LINE_W-1:0] open_line,
  output logic              match,

  input  logic              alloc,
  input  logic              alloc_stale,
  input  logic [LINE_W-1:0] alloc_line,
  input  logic              take,
  input  logic              drop,
  input  logic              fill_done,

  output logic [LINE_W-1:0] tag,
  output logic              resident,
  output logic              spare,
  output logic              unused
);

  logic               filling;
  logic               stale;
  logic [COUNT_W-1:0] count;
  logic               count_zero;
  logic               count_one;
  logic               retire;
  logic               hold_zero;
  logic               hold_filling;
  logic               hold_resident;
  logic               hold_stale;
  logic               tag_clk;

  assign count_zero = count == '0;
  assign count_one = count == COUNT_W'(1);

  // compare with the opened line
  assign match = (filling || resident) && !stale && tag == open_line;

  // invalidate a stale line nobody uses
  assign retire = stale && resident && count_zero && !take;

  // next state unless the slot is allocated
  assign hold_zero = (count_zero && !take && !drop) || (count_one && drop && !take);
  assign hold_filling = filling && !fill_done;
  assign hold_resident = (resident && !retire) || fill_done;
  assign hold_stale = !retire && (stale || (flush && (filling || resident)));

  // Register the free flags from the next state, so that the choice of a
  // free slot starts from flops. Allocation clears them at the last gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare <= 1'b1;
      unused <= 1'b0;
    end else begin
      spare <= !alloc && hold_zero && !hold_filling && (!hold_resident || hold_stale);
      unused <= !alloc && hold_zero && hold_resident && !hold_stale;
    end
  end

  // state, stale bit and user count
  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      resident <= 1'b0;
      stale <= 1'b0;
      count <= '0;
    end else if (alloc) begin
      filling <= 1'b1;
      resident <= 1'b0;
      stale <= alloc_stale || flush;
      count <= COUNT_W'(1);
    end else begin
      filling <= hold_filling;
      resident <= hold_resident;
      stale <= hold_stale;

      if (take && !drop) begin
        count <= count + 1'b1;
      end else if (drop && !take) begin
        count <= count - 1'b1;
      end
    end
  end

  // line tag
  hwp_clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (alloc),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= alloc_line;
  end

  // assertions
  assert property (@(posedge clk) disable iff (rst) drop |-> !count_zero);
  assert property (@(posedge clk) disable iff (rst) take |-> count < COUNT_W'(NUM_BINS));
  assert property (@(posedge clk) disable iff (rst) take |-> (filling || resident));
  assert property (@(posedge clk) disable iff (rst) alloc |-> (spare || unused) && !take && !drop);
  assert property (@(posedge clk) disable iff (rst) fill_done |-> filling && !alloc);
  assert property (@(posedge clk) disable iff (rst) !(filling || resident) |-> count_zero);
  assert property (@(posedge clk) disable iff (rst)
    spare == (count_zero && !filling && (!resident || stale)));
  assert property (@(posedge clk) disable iff (rst) unused == (count_zero && resident && !stale));

endmodule
