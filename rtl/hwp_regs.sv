// Register file

module hwp_regs
  import hwp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   xfer_req,
  input  logic                   xfer_write,
  input  logic [REG_ADDR_W-1:0]  xfer_addr,
  input  logic [REG_DATA_W-1:0]  xfer_wdata,
  output logic                   xfer_ack,
  output logic [REG_DATA_W-1:0]  xfer_rdata,

  output logic                   enable,
  output logic [ADDR_W-1:0]      table_base,
  output logic [STRIDE_W-1:0]    table_stride,
  output logic [TIMEOUT_W-1:0]   bin_timeout,
  output logic                   flush,

  input  logic [LANES-1:0]       straddle,
  input  logic [LANES-1:0]       lane_idle,
  input  logic                   binner_idle,
  input  logic                   staging_idle,
  input  logic                   record_idle,
  input  logic                   former_idle,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [BIST_MACROS-1:0] bist_fail_mask
);

  localparam logic [3:0] TABLE_BASE_LO  = 4'h0;
  localparam logic [3:0] TABLE_BASE_HI  = 4'h1;
  localparam logic [3:0] TABLE_STRIDE   = 4'h2;
  localparam logic [3:0] BIN_TIMEOUT    = 4'h3;
  localparam logic [3:0] FLUSH          = 4'h4;
  localparam logic [3:0] STATUS         = 4'h5;
  localparam logic [3:0] BIST_RESULT    = 4'h6;
  localparam logic [3:0] BIST_FAIL_MASK = 4'h7;
  localparam logic [3:0] CONTROL        = 4'h8;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;

  logic                  reset;
  logic                  request;
  logic                  performed;
  logic                  access;
  logic                  write;
  logic                  mapped;
  logic [3:0]            index;
  logic [REG_DATA_W-1:0] read_data;

  logic [25:0]           base_low_staged;
  logic [25:0]           base_low;
  logic [15:0]           base_high;
  logic [7:0]            stride;
  logic                  base_low_written;
  logic                  base_high_written;
  logic                  stride_written;
  logic                  table_ready;

  logic                  idle_seen;
  logic                  straddle_seen;
  logic                  straddle_status;
  logic                  overlap_status;
  logic                  refused_status;
  logic [4:0]            status;
  logic                  held_write;
  logic [REG_ADDR_W-1:0] held_addr;
  logic [REG_DATA_W-1:0] held_wdata;

  // copy the bridge holding registers
  // The copies are taken every cycle. The bridge holds its registers stable
  // from before the request rises, so the copies are settled by the time the
  // synchronized request starts the access, and the crossing paths end in
  // flops with no logic in between.
  always_ff @(posedge clk) begin
    held_write <= xfer_write;
    held_addr  <= xfer_addr;
    held_wdata <= xfer_wdata;
  end

  // synchronize the request
  hwp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request)
  );

  // take the core reset through one flop
  // The reset is asserted between clock edges, so flops that read it each on
  // its own can take it at different edges. Every flop of the handshake and
  // the registers reads this copy instead, so all of them enter reset at the
  // same edge, one cycle after the rest of the core, and leave it together.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Keep the record of a performed access through reset while the request
  // stays high, so a reset never repeats an access. The acknowledge itself
  // is reset and rises again after reset while the request is still high.
  always_ff @(posedge clk) begin
    performed <= request && (performed || !reset);
  end

  assign access = !reset && request && !performed;

  // The acknowledge also takes the reset directly, so that it does not rise
  // in the cycle before the copy follows. Taking it an edge late only lets
  // the acknowledge of an access just performed rise first.
  always_ff @(posedge clk) begin
    if (rst || reset) begin
      xfer_ack <= 1'b0;
    end else begin
      xfer_ack <= request;
    end
  end

  // decode the register index
  assign mapped = held_addr[REG_ADDR_W-1:6] == '0 && held_addr[1:0] == 2'b00 && held_addr[5:2] <= CONTROL;
  assign index  = mapped ? held_addr[5:2] : 4'hF;
  assign write  = access && held_write;

  // table registers
  always_ff @(posedge clk) begin
    if (reset) begin
      base_low_staged   <= '0;
      base_low          <= '0;
      base_high         <= '0;
      stride            <= '0;
      base_low_written  <= 1'b0;
      base_high_written <= 1'b0;
      stride_written    <= 1'b0;
    end else begin
      if (write && index == TABLE_BASE_LO) begin
        base_low_staged  <= held_wdata[31:6];
        base_low_written <= 1'b1;
      end
      if (write && index == TABLE_BASE_HI) begin
        base_low          <= base_low_staged;
        base_high         <= held_wdata[15:0];
        base_high_written <= 1'b1;
      end
      if (write && index == TABLE_STRIDE) begin
        stride         <= held_wdata[12:5];
        stride_written <= 1'b1;
      end
    end
  end

  assign table_ready  = base_low_written && base_high_written && stride_written;
  assign table_base   = {base_high, base_low, 6'b0};
  assign table_stride = {stride, 5'b0};

  // timeout, flush and enable
  always_ff @(posedge clk) begin
    if (reset) begin
      bin_timeout <= TIMEOUT_RESET;
      flush       <= 1'b0;
      enable      <= 1'b0;
    end else begin
      if (write && index == BIN_TIMEOUT) begin
        bin_timeout <= held_wdata[15:0];
      end
      flush <= write && index == FLUSH && held_wdata[0];
      if (write && index == CONTROL) begin
        enable <= held_wdata[0] && table_ready;
      end
    end
  end

  // sticky status, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_seen     <= 1'b1;
      straddle_seen <= 1'b0;
    end else begin
      idle_seen     <= &lane_idle && binner_idle && staging_idle && record_idle && former_idle;
      straddle_seen <= |straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      straddle_status <= 1'b0;
      overlap_status  <= 1'b0;
      refused_status  <= 1'b0;
    end else begin
      if (write && index == STATUS) begin
        if (held_wdata[1]) straddle_status <= 1'b0;
        if (held_wdata[2]) overlap_status  <= 1'b0;
        if (held_wdata[3]) refused_status  <= 1'b0;
      end
      if (straddle_seen) begin
        straddle_status <= 1'b1;
      end
      if (write && index == TABLE_STRIDE && held_wdata[12:6] == '0) begin
        overlap_status <= 1'b1;
      end
      if (write && index == CONTROL && held_wdata[0] && !table_ready) begin
        refused_status <= 1'b1;
      end
    end
  end

  assign status = {table_ready, refused_status, overlap_status, straddle_status, idle_seen};

  // read multiplexer
  always_comb begin
    read_data = '0;
    case (index)
      TABLE_BASE_LO:  read_data = {base_low_staged, 6'b0};
      TABLE_BASE_HI:  read_data = {16'b0, base_high};
      TABLE_STRIDE:   read_data = {19'b0, stride, 5'b0};
      BIN_TIMEOUT:    read_data = {16'b0, bin_timeout};
      STATUS:         read_data = {27'b0, status};
      BIST_RESULT:    read_data = {30'b0, bist_fail, bist_done};
      BIST_FAIL_MASK: read_data = {4'b0, bist_fail_mask};
      CONTROL:        read_data = {31'b0, enable};
      default:        read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      xfer_rdata <= read_data;
    end
  end

endmodule
