// Hit-group wave packer

module hwp
  import hwp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [LANES-1:0]                 hit_valid,
  output logic [LANES-1:0]                 hit_ready,
  input  logic [LANES*ATTR_W-1:0]          hit_attr,
  input  logic [LANES*TERMS_W-1:0]         hit_terms,

  output logic                             l1_req_valid,
  input  logic                             l1_req_ready,
  output logic [ADDR_W-1:0]                l1_req_addr,
  input  logic                             l1_rsp_valid,
  output logic                             l1_rsp_ready,
  input  logic [L1_DATA_W-1:0]             l1_rsp_data,

  output logic                             wave_valid,
  output logic                             wave_first,
  output logic                             wave_last,
  output logic [beat_width(LANES)-1:0]     wave_beat,
  output logic [LANES-1:0]                 wave_lane_valid,
  output logic [SHADER_ID_W-1:0]           wave_shader_id,
  output logic [DWORDS-1:0]                wave_uniform,
  output logic [LANES*ATTR_W-1:0]          wave_attr,
  output logic [LANES*ARGS_W-1:0]          wave_args,
  input  logic                             wave_credit,

  input  logic                             reg_clk,
  input  logic                             reg_rst_n,
  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [REG_ADDR_W-1:0]            reg_addr,
  input  logic [REG_DATA_W-1:0]            reg_wdata,
  output logic                             reg_ack,
  output logic [REG_DATA_W-1:0]            reg_rdata,

  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out,
  input  logic                             bist_en,
  output logic                             bist_done,
  output logic                             bist_fail
);

  localparam int BEAT_W = beat_width(LANES);

  logic rst;
  logic reg_rst;
  logic hit_reset;
  logic l1_reset;
  logic wave_reset;

  logic [LANES-1:0]            lane_ready;
  logic                        request_valid;
  logic                        response_ready;
  logic                        beat_valid;

  logic                        enable;
  logic [ADDR_W-1:0]           table_base;
  logic [STRIDE_W-1:0]         table_stride;
  logic [TIMEOUT_W-1:0]        bin_timeout;
  logic                        flush;

  logic [LANES-1:0]            head_valid;
  logic [LANES*LINE_W-1:0]     head_line;
  logic [LANES*GRANULE_W-1:0]  head_granule;
  logic [LANES*ATTR_W-1:0]     head_attr;
  logic [LANES-1:0]            head_pop;
  logic [LANES-1:0]            straddle;
  logic [LANES-1:0]            lane_idle;

  logic                        wq_stop;
  logic [LANES-1:0]            add_valid;
  logic [LANES*BIN_W-1:0]      add_bin;
  logic [LANES*POS_W-1:0]      add_pos;
  logic [LANES*PORT_W-1:0]     add_port;
  logic [LANES*GRANULE_W-1:0]  add_granule;
  logic [LANES*ATTR_W-1:0]     add_attr;

  logic                        open_valid;
  logic [BIN_W-1:0]            open_bin;
  logic [LINE_W-1:0]           open_line;
  logic [NUM_BINS-1:0]         close_valid;
  logic [NUM_BINS*COUNT_W-1:0] bin_up_count;
  logic [NUM_BINS*COUNT_W-1:0] bin_down_count;
  logic [NUM_BINS*PORT_W-1:0]  bin_first_port;
  logic                        release_valid;
  logic [BIN_W-1:0]            release_bin;
  logic [NUM_BINS-1:0]         bin_line_valid;
  logic [NUM_BINS-1:0]         bin_line_early;
  logic [NUM_BINS*SLOT_W-1:0]  bin_slot;
  logic                        early_missed;
  logic [BIN_W-1:0]            early_bin;

  logic                        line_rd_valid;
  logic [SLOT_W-1:0]           line_rd_slot;
  logic [LINE_BITS-1:0]        line_rd_data;
  logic                        row_rd_valid;
  logic [BIN_W-1:0]            row_rd_bin;
  logic [PORT_W-1:0]           row_rd_first_port;
  logic [BEAT_W-1:0]           row_rd_beat;
  logic [LANES*ATTR_W-1:0]     row_rd_attr;
  logic [BIN_W-1:0]            gran_rd_bin;
  logic [NUM_BINS-1:0]         gran_rd_select;
  logic [WAVE_LANES*GRANULE_W-1:0] gran_rd_data;

  logic                        binner_idle;
  logic                        staging_idle;
  logic                        record_idle;
  logic                        former_idle;

  logic                        xfer_req;
  logic                        xfer_write;
  logic [REG_ADDR_W-1:0]       xfer_addr;
  logic [REG_DATA_W-1:0]       xfer_wdata;
  logic                        xfer_ack;
  logic [REG_DATA_W-1:0]       xfer_rdata;

  logic                        bist_cmd_valid;
  logic                        bist_cmd_write;
  logic [BIST_ADDR_W-1:0]      bist_cmd_addr;
  logic                        bist_cmd_data;
  logic [BIST_MACROS-1:0]      bist_fail_mask;

  // reset synchronizers
  hwp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  hwp_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // close the handshake outputs from the fall of rst_n
  // The flops behind these outputs take the reset only at the next clk edge.
  // A synchronizer of each port group is set by the fall at once and closes
  // its gates, and releases with the core's, while the flops are still 0.
  // Each group has its own copy so that the gate path stays short at its edge.
  hwp_reset_sync u_hit_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (hit_reset)
  );

  hwp_reset_sync u_l1_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (l1_reset)
  );

  hwp_reset_sync u_wave_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (wave_reset)
  );

  // open the gates in test mode
  // The tester drives rst_n as a test input with half the shift period, so a
  // path from the pin to these ports would leave no time. The flops behind
  // them still take the reset at the next edge.
  assign hit_ready    = lane_ready & {LANES{!(hit_reset && !test_mode)}};
  assign l1_req_valid = request_valid && !(l1_reset && !test_mode);
  assign l1_rsp_ready = response_ready && !(l1_reset && !test_mode);
  assign wave_valid   = beat_valid && !(wave_reset && !test_mode);

  // hit lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 in_valid;
    logic [ATTR_W-1:0]    in_attr;
    logic [TERMS_W-1:0]   in_terms;
    logic                 addr_valid;
    logic [ATTR_W-1:0]    addr_attr;
    logic [LINE_W-1:0]    addr_line;
    logic [GRANULE_W-1:0] addr_granule;

    hwp_intake u_intake (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .enable       (enable),
      .hit_valid    (hit_valid[lane]),
      .hit_ready    (lane_ready[lane]),
      .hit_attr     (hit_attr[lane*ATTR_W +: ATTR_W]),
      .hit_terms    (hit_terms[lane*TERMS_W +: TERMS_W]),
      .in_valid     (in_valid),
      .in_attr      (in_attr),
      .in_terms     (in_terms),
      .addr_valid   (addr_valid),
      .addr_attr    (addr_attr),
      .addr_line    (addr_line),
      .addr_granule (addr_granule),
      .head_valid   (head_valid[lane]),
      .head_attr    (head_attr[lane*ATTR_W +: ATTR_W]),
      .head_line    (head_line[lane*LINE_W +: LINE_W]),
      .head_granule (head_granule[lane*GRANULE_W +: GRANULE_W]),
      .head_pop     (head_pop[lane]),
      .idle         (lane_idle[lane])
    );

    hwp_address u_address (
      .clk          (clk),
      .rst          (rst),
      .table_base   (table_base),
      .table_stride (table_stride),
      .in_valid     (in_valid),
      .in_attr      (in_attr),
      .in_terms     (in_terms),
      .out_valid    (addr_valid),
      .out_attr     (addr_attr),
      .out_line     (addr_line),
      .out_granule  (addr_granule),
      .out_straddle (straddle[lane])
    );
  end

  // binner
  hwp_binner #(
    .LANES (LANES)
  ) u_binner (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bin_timeout    (bin_timeout),
    .flush          (flush),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_granule   (head_granule),
    .head_attr      (head_attr),
    .head_pop       (head_pop),
    .wq_stop        (wq_stop),
    .add_valid      (add_valid),
    .add_bin        (add_bin),
    .add_pos        (add_pos),
    .add_port       (add_port),
    .add_granule    (add_granule),
    .add_attr       (add_attr),
    .open_valid     (open_valid),
    .open_bin       (open_bin),
    .open_line      (open_line),
    .close_valid    (close_valid),
    .bin_up_count   (bin_up_count),
    .bin_down_count (bin_down_count),
    .bin_first_port (bin_first_port),
    .release_valid  (release_valid),
    .release_bin    (release_bin),
    .idle           (binner_idle)
  );

  // staging buffer
  hwp_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .add_valid      (add_valid),
    .add_bin        (add_bin),
    .add_pos        (add_pos),
    .add_port       (add_port),
    .add_granule    (add_granule),
    .add_attr       (add_attr),
    .wq_stop        (wq_stop),
    .row_rd_valid   (row_rd_valid),
    .row_rd_bin     (row_rd_bin),
    .row_rd_first_port (row_rd_first_port),
    .row_rd_beat    (row_rd_beat),
    .row_rd_attr    (row_rd_attr),
    .gran_rd_bin    (gran_rd_bin),
    .gran_rd_select (gran_rd_select),
    .gran_rd_data   (gran_rd_data),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_fail      (bist_fail_mask[23:0]),
    .idle           (staging_idle)
  );

  // record buffer and L1 link
  hwp_record u_record (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .flush          (flush),
    .open_valid     (open_valid),
    .open_bin       (open_bin),
    .open_line      (open_line),
    .release_valid  (release_valid),
    .release_bin    (release_bin),
    .bin_line_valid (bin_line_valid),
    .bin_line_early (bin_line_early),
    .bin_slot       (bin_slot),
    .early_missed   (early_missed),
    .early_bin      (early_bin),
    .line_rd_valid  (line_rd_valid),
    .line_rd_slot   (line_rd_slot),
    .line_rd_data   (line_rd_data),
    .l1_req_valid   (request_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (response_ready),
    .l1_rsp_data    (l1_rsp_data),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_fail      (bist_fail_mask[27:24]),
    .idle           (record_idle)
  );

  // wave former
  hwp_former #(
    .LANES (LANES)
  ) u_former (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .close_valid     (close_valid),
    .bin_up_count    (bin_up_count),
    .bin_down_count  (bin_down_count),
    .bin_first_port  (bin_first_port),
    .bin_line_valid  (bin_line_valid),
    .bin_line_early  (bin_line_early),
    .bin_slot        (bin_slot),
    .early_missed    (early_missed),
    .early_bin       (early_bin),
    .line_rd_valid   (line_rd_valid),
    .line_rd_slot    (line_rd_slot),
    .line_rd_data    (line_rd_data),
    .row_rd_valid    (row_rd_valid),
    .row_rd_bin      (row_rd_bin),
    .row_rd_first_port (row_rd_first_port),
    .row_rd_beat     (row_rd_beat),
    .row_rd_attr     (row_rd_attr),
    .gran_rd_bin     (gran_rd_bin),
    .gran_rd_select  (gran_rd_select),
    .gran_rd_data    (gran_rd_data),
    .release_valid   (release_valid),
    .release_bin     (release_bin),
    .wave_valid      (beat_valid),
    .wave_first      (wave_first),
    .wave_last       (wave_last),
    .wave_beat       (wave_beat),
    .wave_lane_valid (wave_lane_valid),
    .wave_shader_id  (wave_shader_id),
    .wave_uniform    (wave_uniform),
    .wave_attr       (wave_attr),
    .wave_args       (wave_args),
    .wave_credit     (wave_credit),
    .idle            (former_idle)
  );

  // register port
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

  hwp_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst            (rst),
    .xfer_req       (xfer_req),
    .xfer_write     (xfer_write),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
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

  // memory BIST
  hwp_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .bist_en        (bist_en),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_write (bist_cmd_write),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_data  (bist_cmd_data),
    .bist_fail_mask (bist_fail_mask),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
