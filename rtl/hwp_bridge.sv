// Register port bridge

module hwp_bridge
  import hwp_pkg::*;
(
  input  logic                  reg_clk,
  input  logic                  reg_rst,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  output logic                  xfer_req,
  output logic                  xfer_write,
  output logic [REG_ADDR_W-1:0] xfer_addr,
  output logic [REG_DATA_W-1:0] xfer_wdata,
  input  logic                  xfer_ack,
  input  logic [REG_DATA_W-1:0] xfer_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT_ACK,
    HOLD,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   ack;
  logic   start;

  // synchronize the acknowledge
  hwp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (reg_clk),
    .d   (xfer_ack),
    .q   (ack)
  );

  // Start only once the core has dropped the previous acknowledge, which
  // matters after a reset of this side alone.
  assign start = state == IDLE && reg_req && !ack;

  // Leave the holding registers without reset, so a reset of this side
  // never changes an access the core may be performing. They are loaded a
  // cycle ahead of the request, so the core's copies of them have settled
  // by the time the synchronized request starts the access.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      xfer_write <= reg_write;
      xfer_addr  <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // step the handshake
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state     <= IDLE;
      xfer_req  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          xfer_req <= 1'b1;
          state    <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (ack) begin
            reg_rdata <= xfer_rdata;
            reg_ack   <= 1'b1;
            state     <= HOLD;
          end
        end
        HOLD: begin
          if (!reg_req) begin
            xfer_req <= 1'b0;
            state    <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!ack) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
