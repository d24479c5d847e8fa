// Unused-slot picker with and without the stuck pin

module picker_logic (
  input [63:0] request
);

  wire [63:0] grant;
  wire [5:0]  index;
  wire        any;
  wire [63:0] stuck_grant;
  wire [5:0]  stuck_index;
  wire        stuck_any;
  wire [63:0] lowest;
  wire        differ;
  wire        exposed;

  hwp_record_first u_design (
    .request (request),
    .grant   (grant),
    .index   (index),
    .any     (any)
  );

  picker_stuck u_stuck (
    .request (request),
    .grant   (stuck_grant),
    .index   (stuck_index),
    .any     (stuck_any)
  );

  assign differ = {grant, index, any} != {stuck_grant, stuck_index, stuck_any};

  // The stuck 1 reaches bits 36, 44, 52 and 60 of the last prefix level.
  assign lowest = request & (~request + 64'd1);
  assign exposed = request[36:0] == 37'd0 && (lowest[37] || lowest[45] || lowest[53] || lowest[61]);

  always @* begin
`ifdef ANY_REQUEST
    assert (!differ);
`else
    if (|request[36:0]) begin
      assert (!differ);
    end
    assert (differ == exposed);
`endif
  end

endmodule
