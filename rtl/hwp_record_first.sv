// Lowest set bit

module hwp_record_first #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index,
  output logic               any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];
  logic [WIDTH-1:0] below;

  // OR every bit with the bits below it, in a log-depth prefix tree
  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    assign prefix[level+1] = prefix[level] | (prefix[level] << SPAN);
  end

  assign below = prefix[LEVELS] << 1;
  assign grant = request & ~below;
  assign any = prefix[LEVELS][WIDTH-1];

  // encode the grant
  for (genvar bit_index = 0; bit_index < INDEX_W; bit_index++) begin : g_index
    logic [WIDTH-1:0] select;

    for (genvar position = 0; position < WIDTH; position++) begin : g_select
      assign select[position] = ((position >> bit_index) & 1) != 0;
    end

    assign index[bit_index] = |(grant & select);
  end

endmodule
