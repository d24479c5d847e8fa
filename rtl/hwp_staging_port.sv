// Staging port

module hwp_staging_port
  import hwp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            arrive,
  input  logic [LANES*ROW_W-1:0]      arrive_row,
  input  logic [LANES*ATTR_W-1:0]     arrive_attr,
  output logic [LANES-1:0]            waiting,
  output logic                        writing,

  input  logic                        read_valid,
  input  logic [ROW_W-1:0]            read_row,
  input  logic [LANES-1:0]            read_hit_arrival,
  input  logic [LANES-1:0]            read_lanes,
  input  logic [LANES*ATTR_W-1:0]     chain_in,
  output logic [LANES*ATTR_W-1:0]     chain_out,

  input  logic                        bist_en,
  input  logic                        bist_cmd_valid,
  input  logic                        bist_cmd_write,
  input  logic [BIST_ADDR_W-1:0]      bist_cmd_addr,
  input  logic                        bist_cmd_data,
  output logic [STAGE_SLICES-1:0]     bist_fail
);

  localparam int ROWS = 1 << ROW_W;
  localparam int ROW_SELECT_W = ROW_W - BIN_W;

  logic [LANES-1:0]                wait_valid;
  logic [ROW_W-1:0]                wait_row [LANES];
  logic [ATTR_W-1:0]               wait_attr [LANES];
  logic [LANES-1:0]                wait_oldest;
  logic [LANES-1:0]                wait_load;
  logic [LANES-1:0]                wait_clk;

  logic                            head_valid;
  logic [ROW_W-1:0]                head_row;
  logic [ATTR_W-1:0]               head_attr;
  logic                            head_load;
  logic                            head_clk;
  logic [LANES-1:0]                arrive_first;
  logic [LANES-1:0]                head_from_arrival;
  logic [ROW_W-1:0]                head_row_next;
  logic [ATTR_W-1:0]               head_attr_next;

  logic [ATTR_W-1:0]               last_attr;
  logic                            last_clk;

  logic [LANES-1:0]                wait_hit;
  logic                            head_hit;
  logic                            arrival_hit;
  logic                            pick_head_next;
  logic [LANES-1:0]                pick_wait_next;
  logic                            pick_last_next;
  logic                            pick_any_next;
  logic [STAGE_SLICES-1:0]         pick_head;
  logic [LANES-1:0]                pick_wait [STAGE_SLICES];
  logic [STAGE_SLICES-1:0]         pick_last;
  logic [STAGE_SLICES-1:0]         pick_any;

  logic [STAGE_SLICES*SLICE_W-1:0] macro_data;
  logic [ATTR_W-1:0]               read_attr;
  logic                            bist_wr_en;
  logic [ROW_W-1:0]                bist_wr_addr;
  logic [SLICE_W-1:0]              bist_wr_data;
  logic                            bist_rd_en;
  logic [ROW_W-1:0]                bist_rd_addr;

  // choose the next head
  // Waiting entries all come from one write cycle, because a write reaches a
  // port only while at most one entry waits there and that entry leaves for
  // the head in the same cycle. Lane order is therefore age order.
  assign wait_oldest = wait_valid & (~wait_valid + 1'b1);
  assign arrive_first = arrive & (~arrive + 1'b1);
  assign head_from_arrival = (wait_valid == '0) ? arrive_first : '0;
  assign head_load = (wait_valid != '0) || (arrive != '0);
  assign wait_load = arrive & ~head_from_arrival;

  always_comb begin
    head_row_next = '0;
    head_attr_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_row_next |= ({ROW_W{wait_oldest[lane]}} & wait_row[lane])
                     | ({ROW_W{head_from_arrival[lane]}} & arrive_row[lane*ROW_W +: ROW_W]);
      head_attr_next |= ({ATTR_W{wait_oldest[lane]}} & wait_attr[lane])
                      | ({ATTR_W{head_from_arrival[lane]}} & arrive_attr[lane*ATTR_W +: ATTR_W]);
    end
  end

  // track valid entries
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= '0;
      head_valid <= 1'b0;
    end else begin
      wait_valid <= (wait_valid & ~wait_oldest) | wait_load;
      head_valid <= head_load;
    end
  end

  assign waiting = wait_valid;
  assign writing = head_valid;

  // load one waiting register per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait
    hwp_clock_gate u_gate (
      .clk      (clk),
      .enable   (wait_load[lane]),
      .scan_en  (scan_en),
      .force_on (rst),
      .gclk     (wait_clk[lane])
    );

    logic [ROW_W-1:0]     row;
    logic [ATTR_W-1:0]    attr;

    always_ff @(posedge wait_clk[lane]) begin
      row     <= arrive_row[lane*ROW_W +: ROW_W];
      attr    <= arrive_attr[lane*ATTR_W +: ATTR_W];
    end

    assign wait_row[lane] = row;
    assign wait_attr[lane] = attr;
  end

  // load the head register
  hwp_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_row     <= head_row_next;
    head_attr    <= head_attr_next;
  end

  // match the row read against entries not yet in the macros
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wait_hit[lane] = wait_valid[lane] && (wait_row[lane] == read_row);
    end
  end

  assign head_hit = head_valid && (head_row == read_row);
  assign arrival_hit = read_hit_arrival != '0;

  // register where the youngest match sits in the next cycle
  // An arrival is younger than every waiting entry, which is younger than the
  // head. The head written in this cycle moves to the last-written register.
  assign pick_head_next = read_valid
                          && (((read_hit_arrival & head_from_arrival) != '0)
                              || (!arrival_hit && ((wait_hit & wait_oldest) != '0)));
  assign pick_wait_next = {LANES{read_valid}}
                          & ((read_hit_arrival & ~head_from_arrival)
                             | ({LANES{!arrival_hit}} & wait_hit & ~wait_oldest));
  assign pick_last_next = read_valid && !arrival_hit && (wait_hit == '0) && head_hit;
  assign pick_any_next = pick_head_next || (pick_wait_next != '0) || pick_last_next;

  // The pick flops are copied once per macro slice, so that each copy
  // selects 64 bits of forwarded data rather than all 192.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < STAGE_SLICES; slice++) begin
      if (rst) begin
        pick_head[slice] <= 1'b0;
        pick_wait[slice] <= '0;
        pick_last[slice] <= 1'b0;
        pick_any[slice] <= 1'b0;
      end else begin
        pick_head[slice] <= pick_head_next;
        pick_wait[slice] <= pick_wait_next;
        pick_last[slice] <= pick_last_next;
        pick_any[slice] <= pick_any_next;
      end
    end
  end

  // keep the head written in a read cycle
  hwp_clock_gate u_last_gate (
    .clk      (clk),
    .enable   (pick_last_next),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_attr <= head_attr;
  end

  // forward over the macro data
  always_comb begin
    for (int slice = 0; slice < STAGE_SLICES; slice++) begin
      logic [SLICE_W-1:0] forward;
      forward = ({SLICE_W{pick_head[slice]}} & head_attr[slice*SLICE_W +: SLICE_W])
              | ({SLICE_W{pick_last[slice]}} & last_attr[slice*SLICE_W +: SLICE_W]);
      for (int lane = 0; lane < LANES; lane++) begin
        forward |= {SLICE_W{pick_wait[slice][lane]}} & wait_attr[lane][slice*SLICE_W +: SLICE_W];
      end
      read_attr[slice*SLICE_W +: SLICE_W] = pick_any[slice] ? forward : macro_data[slice*SLICE_W +: SLICE_W];
    end
  end

  // add the read word to the lanes that take this port
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chain_out[lane*ATTR_W +: ATTR_W] = chain_in[lane*ATTR_W +: ATTR_W]
                                         | ({ATTR_W{read_lanes[lane]}} & read_attr);
    end
  end

  // attribute macros
  for (genvar slice = 0; slice < STAGE_SLICES; slice++) begin : g_slice
    hwp_regfile_128x64 u_macro (
      .clk          (clk),
      .wr_en        (head_valid),
      .wr_addr      (head_row),
      .wr_data      (head_attr[slice*SLICE_W +: SLICE_W]),
      .rd_en        (read_valid),
      .rd_addr      (read_row),
      .rd_data      (macro_data[slice*SLICE_W +: SLICE_W]),
      .bist_en      (bist_en),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr)
    );
  end

  // test stage beside the macros
  hwp_bist_stage #(
    .MACROS (STAGE_SLICES),
    .DATA_W (SLICE_W),
    .DEPTH  (ROWS),
    .ADDR_W (ROW_W)
  ) u_bist_stage (
    .clk         (clk),
    .rst         (rst),
    .cmd_valid   (bist_cmd_valid),
    .cmd_write   (bist_cmd_write),
    .cmd_addr    (bist_cmd_addr),
    .cmd_data    (bist_cmd_data),
    .mem_wr_en   (bist_wr_en),
    .mem_wr_addr (bist_wr_addr),
    .mem_wr_data (bist_wr_data),
    .mem_rd_en   (bist_rd_en),
    .mem_rd_addr (bist_rd_addr),
    .mem_rd_data (macro_data),
    .fail        (bist_fail)
  );

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((arrive & wait_valid & ~wait_oldest) == '0);
      assert ((arrive == '0) || ((wait_valid & (wait_valid - 1'b1)) == '0));
    end
  end

endmodule
