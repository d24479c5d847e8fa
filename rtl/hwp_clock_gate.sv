// Clock gate

module hwp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic force_on,
  output logic gclk
);

  logic cell_enable;

  assign cell_enable = enable | force_on;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
