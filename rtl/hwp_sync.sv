// Two-flop synchronizer

module hwp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Leave both stages without reset, so q shows the true level of d
  // even while the receiving domain is held in reset.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
