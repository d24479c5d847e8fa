// Bridge holding words

module bridge_words (
  input         reg_clk,
  input         reg_rst,
  input         reg_req,
  input         reg_write,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  input         xfer_ack,
  input  [31:0] xfer_rdata
);

  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        xfer_req;
  wire        xfer_write;
  wire [15:0] xfer_addr;
  wire [31:0] xfer_wdata;

  hwp_bridge u_bridge (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  reg        started;
  reg [48:0] words_before;
  reg        ack_before;

  initial started = 0;

  always @(posedge reg_clk) begin
    started <= 1'b1;
    words_before <= {xfer_write, xfer_addr, xfer_wdata};
    ack_before <= reg_ack;
  end

  // start from a reset of the register port, with any host and any core
  always @* begin
    if (!started)
      assume (reg_rst);
  end

  // The held words are the same in the cycle in which the request rises and
  // in every cycle that it stays high, so the core copies settled words.
  always @* begin
    if (started && xfer_req)
      assert ({xfer_write, xfer_addr, xfer_wdata} == words_before);
    if (started)
      cover (reg_ack && !ack_before);
  end

endmodule
