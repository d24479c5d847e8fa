// Unused-slot picker claim

module picker_claim
  import hwp_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             miss,
  input logic             spare_any,
  input logic [SLOTS-1:0] slot_unused
);

  logic settled;

  formal_start u_start (
    .clk     (clk),
    .rst     (rst),
    .settled (settled)
  );

  // The picker's outputs are taken only by a miss that finds no spare slot.
  formal_invariant u_low_unused (
    .clk     (clk),
    .holds   (!settled || !(miss && !spare_any) || |slot_unused[36:0]),
    .checked (!settled || !(miss && !spare_any) || |slot_unused[36:0])
  );

endmodule

bind hwp_record picker_claim u_picker_claim (.*);
