// Register file wrapper

module hwp_regfile_128x64 (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  // select test or functional access
  assign macro_wen   = bist_en ? bist_wr_en   : wr_en;
  assign macro_waddr = bist_en ? bist_wr_addr : wr_addr;
  assign macro_wdata = bist_en ? bist_wr_data : wr_data;
  assign macro_ren   = bist_en ? bist_rd_en   : rd_en;
  assign macro_raddr = bist_en ? bist_rd_addr : rd_addr;

  // Every write covers the whole word. The mask follows the write enable, so
  // that its 64 pins hang on one driven net rather than on a tie cell each.

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{macro_wen}}),
    .rdata_out (rd_data)
  );

endmodule
