// Reset synchronizer

module hwp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;
  logic       bypass;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // hand reset to the tester in test mode
  // The bypass gate keeps a hierarchy of its own through synthesis, so that
  // the raw pin meets test_mode in one gate that test_mode = 0 closes. Mapped
  // together with the select, the pin also reached the output through a
  // redundant term that case analysis cannot close.
  hwp_reset_bypass u_bypass (
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .bypass    (bypass)
  );

  assign rst = bypass | (stages[1] & ~test_mode);

endmodule
