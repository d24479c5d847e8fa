// Register handshake across a core reset

module regs_handshake (
  input         clk,
  input         rst,
  input         xfer_req,
  input         xfer_write,
  input  [15:0] xfer_addr,
  input  [31:0] xfer_wdata,
  input  [1:0]  straddle,
  input  [1:0]  lane_idle,
  input         binner_idle,
  input         staging_idle,
  input         record_idle,
  input         former_idle,
  input         bist_done,
  input         bist_fail,
  input  [27:0] bist_fail_mask
);

  wire        xfer_ack;
  wire [31:0] xfer_rdata;
  wire [31:0] read_data;
  wire        enable;
  wire [47:0] table_base;
  wire [12:0] table_stride;
  wire [15:0] bin_timeout;
  wire        flush;

  // read_data is the read multiplexer, brought out for the check
  hwp_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .xfer_req       (xfer_req),
    .xfer_write     (xfer_write),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .read_data      (read_data),
    .enable         (enable),
    .table_base     (table_base),
    .table_stride   (table_stride),
    .bin_timeout    (bin_timeout),
    .flush          (flush),
    .straddle       (straddle),
    .lane_idle      (lane_idle),
    .binner_idle    (binner_idle),
    .staging_idle   (staging_idle),
    .record_idle    (record_idle),
    .former_idle    (former_idle),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask)
  );

  reg [2:0]  settle;
  reg        ack_meta;
  reg        ack_seen;
  reg        req_before;
  reg        rst_before;
  reg        rst_twice;
  reg        ack_before;
  reg [31:0] rdata_before;
  reg [31:0] read_before;
  reg [48:0] words_before;
  reg        matched_before;
  reg [1:0]  low_cycles;
  reg        reset_in_request;
  wire       matched;

  initial settle = 0;

  // bridge side: the acknowledge through two flops
  always @(posedge clk) begin
    ack_meta <= xfer_ack;
    ack_seen <= ack_meta;
    req_before <= xfer_req;
    rst_before <= rst;
    rst_twice <= rst_before;
    ack_before <= xfer_ack;
    rdata_before <= xfer_rdata;
    read_before <= read_data;
    words_before <= {xfer_write, xfer_addr, xfer_wdata};
    matched_before <= matched;
    reset_in_request <= xfer_req && (reset_in_request || rst);
    if (xfer_req)
      low_cycles <= 2'd0;
    else if (low_cycles != 2'd3)
      low_cycles <= low_cycles + 2'd1;
    if (settle != 3'd7)
      settle <= settle + 3'd1;
  end

  // start from a reset with no request
  always @* begin
    if (settle < 3'd4) begin
      assume (rst);
      assume (!xfer_req);
    end
  end

  // The synchronizer holds its reset for two edges at least. The bridge
  // raises its request only after the acknowledge has fallen, drops it only
  // after the acknowledge, and holds its words from the cycle before. It
  // keeps the request low for two reg_clk periods, taken here as three clk
  // cycles at least.
  always @* begin
    if (settle != 3'd0) begin
      if (rst_before && !rst_twice)
        assume (rst);
      if (xfer_req && !req_before)
        assume (!ack_seen && low_cycles == 2'd3);
      if (!xfer_req && req_before)
        assume (ack_seen);
      if (xfer_req)
        assume ({xfer_write, xfer_addr, xfer_wdata} == words_before);
    end
  end

  // The read data matches a value of the addressed register that the read
  // multiplexer gave in this request, taken at the last load.
  assign matched = xfer_req && req_before && settle != 3'd0 &&
                   (xfer_rdata == read_before || matched_before && xfer_rdata == rdata_before);

  always @* begin
    if (settle == 3'd7) begin
      if (xfer_ack && xfer_req && !xfer_write)
        assert (matched);
      if (xfer_ack && ack_before)
        assert (xfer_rdata == rdata_before);
      cover (xfer_ack && !ack_before && xfer_req && !xfer_write && reset_in_request);
    end
  end

endmodule
