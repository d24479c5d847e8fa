// Record address

module hwp_address
  import hwp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]    table_base,
  input  logic [STRIDE_W-1:0]  table_stride,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                 in_valid,
  input  logic [ATTR_W-1:0]    in_attr,
  input  logic [TERMS_W-1:0]   in_terms,

  output logic                 out_valid,
  output logic [ATTR_W-1:0]    out_attr,
  output logic [LINE_W-1:0]    out_line,
  output logic [GRANULE_W-1:0] out_granule,
  output logic                 out_straddle
);

  localparam int INDEX_W = 25;
  localparam int PRODUCT_W = INDEX_W + 4;
  localparam int UPPER_W = ADDR_W - 5;

  logic [3:0]           ray_term;
  logic [3:0]           multiplier;
  logic [15:0]          geometry;
  logic [23:0]          instance_term;
  logic [19:0]          scaled_geometry;
  logic [3:0]           stride_low;
  logic [3:0]           stride_high;
  logic [UPPER_W-1:0]   base_upper;

  logic                 index_valid;
  logic [ATTR_W-1:0]    index_attr;
  logic [INDEX_W-1:0]   index;

  logic                 product_valid;
  logic [ATTR_W-1:0]    product_attr;
  logic [PRODUCT_W-1:0] product_low;
  logic [PRODUCT_W-1:0] product_high;

  logic [UPPER_W-1:0]   address_sum;
  logic [UPPER_W-1:0]   address;

  // Stride and base bits 4:0 are zero by definition, so the sum is formed
  // on address bits 47:5 only.
  assign ray_term         = in_terms[3:0];
  assign multiplier  = in_terms[7:4];
  assign instance_term    = in_terms[31:8];
  assign geometry    = in_attr[39:24];

  // copy the table registers into the lane
  // The copies keep the long wires from the register file out of the
  // multiply and add stages. A register write reaches the lane one cycle
  // later.
  always_ff @(posedge clk) begin
    stride_low  <= table_stride[8:5];
    stride_high <= table_stride[12:9];
    base_upper  <= table_base[ADDR_W-1:5];
  end

  assign scaled_geometry = 20'(multiplier) * 20'(geometry);

  // stage 1: record index
  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_attr <= in_attr;
    index      <= INDEX_W'(ray_term) + INDEX_W'(scaled_geometry) + INDEX_W'(instance_term);
  end

  // stage 2: index times the two halves of the stride
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_attr <= index_attr;
    product_low  <= index * stride_low;
    product_high <= index * stride_high;
  end

  // stage 3: add the shifted products to the base
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  assign address_sum = base_upper + UPPER_W'(product_low) + (UPPER_W'(product_high) << 4);

  always_ff @(posedge clk) begin
    out_attr <= product_attr;
    address  <= address_sum;
  end

  assign out_line     = address[UPPER_W-1:2];
  assign out_granule  = address[1:0];
  assign out_straddle = out_valid && address[1:0] == 2'd3;

endmodule
