// Reset synchronizer

module hwp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // hand reset to the tester in test mode
  assign rst = test_mode ? ~rst_n : stages[1];

endmodule
