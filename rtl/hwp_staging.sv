// Staging buffer

module hwp_staging
  import hwp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    add_valid,
  input  logic [LANES*BIN_W-1:0]              add_bin,
  input  logic [LANES*POS_W-1:0]              add_pos,
  input  logic [LANES*PORT_W-1:0]             add_port,
  input  logic [LANES*GRANULE_W-1:0]          add_granule,
  input  logic [LANES*ATTR_W-1:0]             add_attr,
  output logic                                wq_stop,

  input  logic                                row_rd_valid,
  input  logic [BIN_W-1:0]                    row_rd_bin,
  input  logic [PORT_W-1:0]                   row_rd_first_port,
  input  logic [beat_width(LANES)-1:0]        row_rd_beat,
  output logic [LANES*ATTR_W-1:0]             row_rd_attr,

  input  logic [BIN_W-1:0]                    gran_rd_bin,
  input  logic [NUM_BINS-1:0]                 gran_rd_select,
  output logic [WAVE_LANES*GRANULE_W-1:0]     gran_rd_data,

  input  logic                                bist_en,
  input  logic                                bist_cmd_valid,
  input  logic                                bist_cmd_write,
  input  logic [BIST_ADDR_W-1:0]              bist_cmd_addr,
  input  logic                                bist_cmd_data,
  output logic [STAGE_PORTS*STAGE_SLICES-1:0] bist_fail,

  output logic                                idle
);

  localparam int ROW_SELECT_W = ROW_W - BIN_W;
  localparam int READ_POS_W = POS_W + 1;
  localparam int QUEUE_COUNT_W = $clog2(2 * LANES + 1);

  // A port takes a write while at most two entries wait there or sit in the
  // write stage, so at most one waits when up to LANES more arrive. The queue
  // then never holds more than the head and one entry per lane.
  localparam int STOP_LEVEL = 2;

  // Read words join the lanes along two chains of ports, one for each staging
  // row, so that each row sends one word per lane towards the former rather
  // than one word per port. The order follows the floorplan: ports 2 to 6 on
  // the bottom edge and ports 0, 7 and 1 on the notch edge, each from the
  // right end of the arm towards the left arm.
  localparam int ROW_PORTS = 5;
  localparam int CHAIN_ORDER [STAGE_PORTS] = '{2, 3, 4, 5, 6, 0, 7, 1};

  function automatic int chain_position(int port);
    for (int position = 0; position < STAGE_PORTS; position++) begin
      if (CHAIN_ORDER[position] == port) begin
        return position;
      end
    end
    return 0;
  endfunction

  logic [LANES-1:0]                        write_valid;
  logic [PORT_W-1:0]                       write_port [LANES];
  logic [LANES*ROW_W-1:0]                  write_row;
  logic [STAGE_PORTS-1:0][LANES-1:0]       arrive;
  logic [STAGE_PORTS-1:0][LANES-1:0]       waiting;
  logic [STAGE_PORTS-1:0]                  writing;
  logic [LANES-1:0]                        same_port [LANES];
  logic [STAGE_PORTS-1:0]                  waiting_one;
  logic [STAGE_PORTS-1:0]                  waiting_two;
  logic [STAGE_PORTS-1:0]                  waiting_three;

  logic [READ_POS_W-1:0]                   read_first;
  logic [PORT_W-1:0]                       read_base;
  logic [STAGE_PORTS-1:0]                  read_valid;
  logic [ROW_SELECT_W-1:0]                 read_row_select [STAGE_PORTS];
  logic [ROW_W-1:0]                        read_row [STAGE_PORTS];
  logic [STAGE_PORTS-1:0][LANES-1:0]       read_hit_arrival;
  logic [LANES-1:0]                        read_bin_hit;
  logic [LANES*ATTR_W-1:0]                 chain [STAGE_PORTS];
  logic [STAGE_PORTS-1:0]                  lane_port [LANES];

  logic [GRANULE_W-1:0]                    granule_store [NUM_BINS][WAVE_LANES];

  function automatic logic [QUEUE_COUNT_W-1:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int index = 0; index < LANES; index++) begin
      count_ones += QUEUE_COUNT_W'(bits[index]);
    end
  endfunction

  // take the port and row of each write
  // The binner gives the port from flops, so the crossbar selects need no
  // adder.
  assign write_valid = add_valid & {LANES{!bist_en}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BIN_W-1:0]        bin;
    logic [ROW_SELECT_W-1:0] row_select;

    assign bin = add_bin[lane*BIN_W +: BIN_W];
    assign row_select = add_pos[lane*POS_W + PORT_W +: ROW_SELECT_W];
    assign write_port[lane] = add_port[lane*PORT_W +: PORT_W];
    assign write_row[lane*ROW_W +: ROW_W] = {bin, row_select};
    assign read_bin_hit[lane] = write_valid[lane] && (bin == row_rd_bin);
  end

  always_comb begin
    for (int port = 0; port < STAGE_PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        arrive[port][lane] = write_valid[lane] && (write_port[lane] == PORT_W'(port));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_port[lane][other] = write_valid[lane] && write_valid[other]
                                 && (write_port[lane] == write_port[other]);
      end
    end
  end

  // stop the binner before a queue can overflow
  // The rule is a count per port (waiting plus arriving above STOP_LEVEL),
  // written per lane pair so that the late port sums only select early flags.
  always_comb begin
    for (int port = 0; port < STAGE_PORTS; port++) begin
      waiting_one[port] = waiting[port] != '0;
      waiting_two[port] = (waiting[port] & (waiting[port] - 1'b1)) != '0;
      waiting_three[port] = count_ones(waiting[port]) > QUEUE_COUNT_W'(STOP_LEVEL);
    end
  end

  always_comb begin
    wq_stop = waiting_three != '0;
    for (int lane = 0; lane < LANES; lane++) begin
      wq_stop |= write_valid[lane] && waiting_two[write_port[lane]];
      for (int other = lane + 1; other < LANES; other++) begin
        wq_stop |= same_port[lane][other] && waiting_one[write_port[lane]];
        for (int third = other + 1; third < LANES; third++) begin
          wq_stop |= same_port[lane][other] && same_port[lane][third];
        end
      end
    end
  end

  // place the row read on the ports
  // Port q holds the position of the read bin whose low bits are q less the
  // bin's first port. It lies in the next row when those bits fall below the
  // first position's.
  assign read_first = READ_POS_W'(LANES) * READ_POS_W'(row_rd_beat);
  assign read_base = row_rd_first_port + PORT_W'(read_first);

  always_comb begin
    for (int port = 0; port < STAGE_PORTS; port++) begin
      logic [PORT_W-1:0] offset;
      logic [PORT_W-1:0] lane;

      offset = PORT_W'(port) - row_rd_first_port;
      lane = PORT_W'(port) - read_base;
      read_valid[port] = row_rd_valid && !bist_en && (int'(lane) < LANES);
      read_row_select[port] = ROW_SELECT_W'(read_first[READ_POS_W-1:PORT_W])
                              + ROW_SELECT_W'(offset < read_first[PORT_W-1:0]);
      read_row[port] = {row_rd_bin, read_row_select[port]};
      for (int write_lane = 0; write_lane < LANES; write_lane++) begin
        read_hit_arrival[port][write_lane] =
          read_bin_hit[write_lane] && arrive[port][write_lane]
          && (add_pos[write_lane*POS_W + PORT_W +: ROW_SELECT_W] == read_row_select[port]);
      end
    end
  end

  // register the port of each read lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < STAGE_PORTS; port++) begin
        lane_port[lane][port] <= (read_base + PORT_W'(lane)) == PORT_W'(port);
      end
    end
  end

  // ports
  for (genvar port = 0; port < STAGE_PORTS; port++) begin : g_port
    localparam int POSITION = chain_position(port);

    logic [LANES-1:0]       read_lanes;
    logic [LANES*ATTR_W-1:0] chain_in;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign read_lanes[lane] = lane_port[lane][port];
    end

    if (POSITION == 0 || POSITION == ROW_PORTS) begin : g_first
      assign chain_in = '0;
    end else begin : g_next
      assign chain_in = chain[POSITION-1];
    end

    hwp_staging_port #(
      .LANES (LANES)
    ) u_port (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .arrive           (arrive[port]),
      .arrive_row       (write_row),
      .arrive_attr      (add_attr),
      .waiting          (waiting[port]),
      .writing          (writing[port]),
      .read_valid       (read_valid[port]),
      .read_row         (read_row[port]),
      .read_hit_arrival (read_hit_arrival[port]),
      .read_lanes       (read_lanes),
      .chain_in         (chain_in),
      .chain_out        (chain[POSITION]),
      .bist_en          (bist_en),
      .bist_cmd_valid   (bist_cmd_valid),
      .bist_cmd_write   (bist_cmd_write),
      .bist_cmd_addr    (bist_cmd_addr),
      .bist_cmd_data    (bist_cmd_data),
      .bist_fail        (bist_fail[port*STAGE_SLICES +: STAGE_SLICES])
    );
  end

  // join the two rows
  assign row_rd_attr = chain[ROW_PORTS-1] | chain[STAGE_PORTS-1];

  // store the granule of every position as it leaves the write stage
  // The granules sit in flops beside the former rather than in the ports,
  // so they need no write queue, and a bin's granules are read without a
  // trip to the staging rows.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane]) begin
        granule_store[add_bin[lane*BIN_W +: BIN_W]][add_pos[lane*POS_W +: POS_W]]
          <= add_granule[lane*GRANULE_W +: GRANULE_W];
      end
    end
  end

  // gather granules by position, write stage forwarded
  always_comb begin
    for (int position = 0; position < WAVE_LANES; position++) begin
      gran_rd_data[position*GRANULE_W +: GRANULE_W] = '0;
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        gran_rd_data[position*GRANULE_W +: GRANULE_W] |=
          {GRANULE_W{gran_rd_select[bin]}} & granule_store[bin][position];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane]
            && add_bin[lane*BIN_W +: BIN_W] == gran_rd_bin
            && add_pos[lane*POS_W +: POS_W] == POS_W'(position)) begin
          gran_rd_data[position*GRANULE_W +: GRANULE_W] = add_granule[lane*GRANULE_W +: GRANULE_W];
        end
      end
    end
  end

  assign idle = (add_valid == '0) && (writing == '0) && (waiting == '0);

endmodule
