// Formal primitives

// An invariant is checked at a probed element in its own cycle and taken as
// given for every element in the next. Each invariant is proved in a task of
// its own, and the invariants before it in the list are also taken as given
// in its own cycle.
module formal_invariant (
  input clk,
  input holds,
  input checked
);

  reg held;

  always @(posedge clk) begin
    held <= holds;
  end

  formal_assume u_before (.holds (held));
  formal_assume u_now (.holds (holds));
  formal_check u_check (.holds (checked));

endmodule

module formal_check (
  input holds
);

  always @* assert (holds);

endmodule

module formal_assume (
  input holds
);

  always @* assume (holds);

endmodule

module formal_constant (
  output [7:0] value
);

  assign value = $anyconst;

endmodule

// The trace starts in reset, and the registers hold arbitrary values until
// that first reset cycle has passed.
module formal_start (
  input      clk,
  input      rst,
  output reg settled
);

  initial settled = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      settled <= 1'b1;
    end
  end

  always @* begin
    if (!settled) begin
      assume (rst);
    end
  end

endmodule
