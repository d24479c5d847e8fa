// Test-mode reset bypass

module hwp_reset_bypass (
  input  logic rst_n,
  input  logic test_mode,
  output logic bypass
);

  assign bypass = test_mode & ~rst_n;

endmodule
