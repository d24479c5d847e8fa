// Wave former

module hwp_former
  import hwp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             bist_en,

  input  logic [NUM_BINS-1:0]              close_valid,
  input  logic [NUM_BINS*COUNT_W-1:0]      bin_up_count,
  input  logic [NUM_BINS*COUNT_W-1:0]      bin_down_count,
  input  logic [NUM_BINS*PORT_W-1:0]       bin_first_port,
  input  logic [NUM_BINS-1:0]              bin_line_valid,
  input  logic [NUM_BINS-1:0]              bin_line_early,
  input  logic [NUM_BINS*SLOT_W-1:0]       bin_slot,
  input  logic                             early_missed,
  input  logic [BIN_W-1:0]                 early_bin,

  output logic                             line_rd_valid,
  output logic [SLOT_W-1:0]                line_rd_slot,
  input  logic [LINE_BITS-1:0]             line_rd_data,

  output logic                             row_rd_valid,
  output logic [BIN_W-1:0]                 row_rd_bin,
  output logic [PORT_W-1:0]                row_rd_first_port,
  output logic [beat_width(LANES)-1:0]     row_rd_beat,
  input  logic [LANES*ATTR_W-1:0]          row_rd_attr,

  output logic [BIN_W-1:0]                 gran_rd_bin,
  output logic [NUM_BINS-1:0]              gran_rd_select,
  input  logic [WAVE_LANES*GRANULE_W-1:0]  gran_rd_data,

  output logic                             release_valid,
  output logic [BIN_W-1:0]                 release_bin,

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

  output logic                             idle
);

  localparam int BEATS = beats(LANES);
  localparam int BEAT_W = beat_width(LANES);
  localparam int GRANULES_W = WAVE_LANES * GRANULE_W;

  // close order
  logic                   take;
  logic                   pick_valid;
  logic [BIN_W-1:0]       pick_bin;
  logic [NUM_BINS-1:0]    pick_select;
  logic [SLOT_W-1:0]      pick_slot;
  logic                   order_empty;

  // read stage
  logic                   read_valid;
  logic                   read_drop;
  logic [NUM_BINS-1:0]    restore;
  logic [BIN_W-1:0]       read_bin;
  logic [NUM_BINS-1:0]    read_select;
  logic [COUNT_W-1:0]     read_up;
  logic [COUNT_W-1:0]     read_down;
  logic [PORT_W-1:0]      read_first_port;
  logic [WAVE_LANES-1:0]  read_present;
  logic [WAVE_LANES-1:0]  read_first_position;
  logic [BEAT_W-1:0]      read_first_beat;
  logic [6*DWORDS-1:0]    read_dword_equal;

  // group stage
  logic                   group_valid;
  logic                   group_clk;
  logic [BIN_W-1:0]       group_bin;
  logic [PORT_W-1:0]      group_first_port;
  logic                   group_empty;
  logic [BEAT_W-1:0]      group_first_beat;
  logic [BEATS-1:0]       group_first_onehot;
  logic [WAVE_LANES-1:0]  group_first_position;
  logic [WAVE_LANES-1:0]  group_present;
  logic [GRANULES_W-1:0]  group_granule;
  logic [6*DWORDS-1:0]    group_dword_equal;
  logic [LINE_BITS-1:0]   group_line;
  logic [5:0]             group_id_equal;
  logic [4*WAVE_LANES-1:0] record_positions;
  logic [3:0]             record_present;
  logic [15:0]            member;
  logic [4*BEATS-1:0]     group_beats;
  logic [4*DWORDS-1:0]    uniform;
  logic [3:0]             first_record;
  logic [1:0]             first_index;
  logic [3:0]             first_member;
  logic [BEATS-1:0]       first_beats;
  logic [DWORDS-1:0]      first_uniform;
  logic [BEATS-1:0]       first_rest;
  logic [3:0]             rest_any;
  logic                   first_more;
  logic [3:0]             later_records;
  logic                   launch;
  logic                   launch_wave;

  // send stage
  logic                   send_valid;
  logic                   send_clk;
  logic [BIN_W-1:0]       send_bin;
  logic [PORT_W-1:0]      send_first_port;
  logic [WAVE_LANES-1:0]  send_present;
  logic [GRANULES_W-1:0]  send_granule;
  logic [LINE_BITS-1:0]   send_line;
  logic [15:0]            send_member;
  logic [4*BEATS-1:0]     send_beats;
  logic [4*DWORDS-1:0]    send_uniform;
  logic [4*WAVE_LANES-1:0] send_positions;
  logic [WAVE_LANES-1:0]  send_below [4];
  logic [5:0]             send_earlier;
  logic                   order_ready;
  logic                   finish;
  logic [3:0]             send_remaining;
  logic [1:0]             wave_index;
  logic [BEATS-1:0]       wave_rest;
  logic                   wave_active;
  logic                   wave_started;
  logic                   wave_credited;
  logic [BEATS-1:0]       beat_onehot;
  logic [BEAT_W-1:0]      beat;
  logic [BEATS-1:0]       beat_rest;
  logic                   wave_done;
  logic                   advance;
  logic [3:0]             next_record;
  logic [1:0]             next_index;
  logic [3:0]             next_member;
  logic [BEATS-1:0]       next_beats;
  logic                   beat_go;

  // credits
  logic                   credit_arrived;
  logic [7:0]             credit_count;
  logic [7:0]             credit_next;
  logic                   credit_held;
  logic                   credit_take;

  // beat stage
  logic                   beat_valid;
  logic                   beat_release;
  logic                   beat_clk;
  logic [BIN_W-1:0]       beat_bin;
  logic [BEAT_W-1:0]      beat_number;
  logic                   beat_first;
  logic                   beat_last;
  logic [1:0]             beat_leader;
  logic [3:0]             beat_member;
  logic [DWORDS-1:0]      beat_uniform;
  logic [LANES-1:0]       lane_present;
  logic [1:0]             lane_granule [LANES];
  logic [LANES-1:0]       beat_present;
  logic [1:0]             beat_granule [LANES];
  logic [LANES-1:0]       lane_valid;
  logic [1:0]             lane_args [LANES];
  logic                   output_clk;

  // output stage
  logic                   out_valid;
  logic                   out_release;
  logic [BIN_W-1:0]       out_release_bin;
  logic                   out_first;
  logic                   out_last;
  logic [BEAT_W-1:0]      out_beat;
  logic [LANES-1:0]       out_lane_valid;
  logic [SHADER_ID_W-1:0] out_shader_id;
  logic [DWORDS-1:0]      out_uniform;
  logic [LANES*ATTR_W-1:0] out_attr;
  logic [LANES*ARGS_W-1:0] out_args;
  logic                   port_clk;

  // index of the compare between line granules a and b
  function automatic int pair(input int a, input int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (low == 0) begin
      return high - 1;
    end
    if (low == 1) begin
      return high + 1;
    end
    return 5;
  endfunction

  function automatic logic [1:0] index4(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int g = 0; g < 4; g++) begin
      if (onehot[g]) begin
        index = index | 2'(g);
      end
    end
    return index;
  endfunction

  function automatic logic [BEATS-1:0] lowest_beat(input logic [BEATS-1:0] bits);
    logic [BEATS-1:0] seen;
    seen = '0;
    for (int k = 1; k < BEATS; k++) begin
      seen[k] = seen[k-1] | bits[k-1];
    end
    return bits & ~seen;
  endfunction

  function automatic logic [BEAT_W-1:0] beat_index(input logic [BEATS-1:0] onehot);
    logic [BEAT_W-1:0] index;
    index = '0;
    for (int k = 0; k < BEATS; k++) begin
      if (onehot[k]) begin
        index = index | BEAT_W'(k);
      end
    end
    return index;
  endfunction

  // pick a closed bin with its line resident
  assign take = !bist_en && !read_valid && (!group_valid || launch);

  hwp_former_order u_order (
    .clk         (clk),
    .rst         (rst),
    .close_valid (close_valid),
    .line_valid  (bin_line_valid),
    .line_early  (bin_line_early),
    .bin_slot    (bin_slot),
    .restore     (restore),
    .take        (take),
    .pick_valid  (pick_valid),
    .pick_bin    (pick_bin),
    .pick_select (pick_select),
    .pick_slot   (pick_slot),
    .empty       (order_empty)
  );

  assign line_rd_valid = pick_valid;
  assign line_rd_slot = pick_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_bin <= pick_bin;
      read_select <= pick_select;
    end
  end

  // drop a bin taken on its early flag whose lookup missed
  // Its line read is of no use, and the bin waits for its line again.
  assign read_drop = read_valid && early_missed && read_bin == early_bin;
  assign restore = read_drop ? read_select : '0;

  // read granules, counters and the staging port of position 0
  assign gran_rd_bin = read_bin;
  assign gran_rd_select = read_select;

  always_comb begin
    read_up = '0;
    read_down = '0;
    read_first_port = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      read_up = read_up | (bin_up_count[COUNT_W*b +: COUNT_W] & {COUNT_W{read_select[b]}});
      read_down = read_down | (bin_down_count[COUNT_W*b +: COUNT_W] & {COUNT_W{read_select[b]}});
      read_first_port = read_first_port | (bin_first_port[PORT_W*b +: PORT_W] & {PORT_W{read_select[b]}});
    end
  end

  always_comb begin
    for (int p = 0; p < WAVE_LANES; p++) begin
      read_present[p] = (COUNT_W'(p) < read_up) || (COUNT_W'(WAVE_LANES - 1 - p) < read_down);
    end
  end

  // lowest present position and its beat
  always_comb begin
    read_first_beat = '0;
    for (int p = 0; p < WAVE_LANES; p++) begin
      if (read_up != '0) begin
        read_first_position[p] = p == 0;
      end else begin
        read_first_position[p] = read_down == COUNT_W'(WAVE_LANES - p);
      end
    end
    if (read_up == '0) begin
      for (int count = 1; count <= WAVE_LANES; count++) begin
        if (read_down == COUNT_W'(count)) begin
          read_first_beat = BEAT_W'((WAVE_LANES - count) / LANES);
        end
      end
    end
  end

  // compare dwords of every pair of line granules
  always_comb begin
    int index;
    index = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        for (int d = 0; d < DWORDS; d++) begin
          read_dword_equal[DWORDS*index+d] = line_rd_data[GRANULE_BITS*a+32*d +: 32] == line_rd_data[GRANULE_BITS*b+32*d +: 32];
        end
        index = index + 1;
      end
    end
  end

  // group stage registers
  // The data registers take a gated clock rather than a load enable, which
  // keeps a mux out of the macro and granule read paths.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= (read_valid && !read_drop) || (group_valid && !launch);
    end
  end

  hwp_clock_gate u_group_gate (
    .clk      (clk),
    .enable   (read_valid),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_bin <= read_bin;
    group_first_port <= read_first_port;
    group_empty <= !(|read_present);
    group_first_beat <= read_first_beat;
    group_first_onehot <= BEATS'(1) << read_first_beat;
    group_first_position <= read_first_position;
    group_present <= read_present;
    group_granule <= gran_rd_data;
    group_dword_equal <= read_dword_equal;
    group_line <= line_rd_data;
  end

  // positions of each record
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < WAVE_LANES; p++) begin
        record_positions[WAVE_LANES*g+p] = group_present[p]
                                           && group_granule[GRANULE_W*p +: GRANULE_W] == 2'(g);
      end
    end
  end

  // group records by shader identifier
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      group_id_equal[index] = &group_dword_equal[DWORDS*index +: DWORDS];
    end
  end

  hwp_former_group #(
    .LANES (LANES)
  ) u_group (
    .record_positions (record_positions),
    .id_equal         (group_id_equal),
    .dword_equal      (group_dword_equal),
    .record_present   (record_present),
    .member           (member),
    .group_beats      (group_beats),
    .uniform          (uniform)
  );

  // The first wave is the group of the lowest present position, so the beat
  // read at the launch always belongs to it.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      first_record[g] = |(group_first_position & record_positions[WAVE_LANES*g +: WAVE_LANES]);
    end
    first_member = '0;
    first_beats = '0;
    first_uniform = '0;
    for (int g = 0; g < 4; g++) begin
      first_member = first_member | ({4{first_record[g]}} & member[4*g +: 4]);
      first_beats = first_beats | ({BEATS{first_record[g]}} & group_beats[BEATS*g +: BEATS]);
      first_uniform = first_uniform | ({DWORDS{first_record[g]}} & uniform[DWORDS*g +: DWORDS]);
    end
  end

  assign first_index = index4(first_record);
  assign first_rest = first_beats & ~group_first_onehot;
  assign later_records = record_present & ~first_member;

  // last flag of the first beat, with the group choice at the end
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      rest_any[g] = |(group_beats[BEATS*g +: BEATS] & ~group_first_onehot);
    end
  end

  assign first_more = |(first_record & rest_any);

  // launch the bin when the send stage is free and a credit is held
  assign launch = group_valid && !send_valid && (group_empty || credit_held);
  assign launch_wave = launch && !group_empty;

  // send stage
  assign wave_active = |wave_rest;
  assign beat_onehot = lowest_beat(wave_rest);
  assign beat = beat_index(beat_onehot);
  assign beat_rest = wave_rest & ~beat_onehot;
  assign wave_done = !(|beat_rest);
  assign beat_go = send_valid && wave_active && (wave_credited || credit_held);

  // order records by their first position
  // Record a comes first when one of its positions has no position of b
  // below it. Records never share a position, so this is a strict order.
  // The order is worked out in the first cycle of the send stage and is
  // needed only from the second wave on.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < WAVE_LANES; p++) begin
        send_positions[WAVE_LANES*g+p] = send_present[p]
                                         && send_granule[GRANULE_W*p +: GRANULE_W] == 2'(g);
      end
      send_below[g] = send_positions[WAVE_LANES*g +: WAVE_LANES] << 1;
      for (int shift = 1; shift < WAVE_LANES; shift = shift * 2) begin
        send_below[g] = send_below[g] | (send_below[g] << shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || launch_wave) begin
      order_ready <= 1'b0;
    end else begin
      order_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!order_ready) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          send_earlier[pair(a, b)] <= |(send_positions[WAVE_LANES*a +: WAVE_LANES] & ~send_below[b]);
        end
      end
    end
  end

  // next wave, the remaining group with the lowest first position
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      next_record[h] = send_remaining[h];
      for (int g = 0; g < 4; g++) begin
        if (g < h) begin
          next_record[h] = next_record[h] && !(send_remaining[g] && send_earlier[pair(g, h)]);
        end
        if (g > h) begin
          next_record[h] = next_record[h] && !(send_remaining[g] && !send_earlier[pair(h, g)]);
        end
      end
    end
    next_member = '0;
    next_beats = '0;
    for (int h = 0; h < 4; h++) begin
      next_member = next_member | ({4{next_record[h]}} & send_member[4*h +: 4]);
      next_beats = next_beats | ({BEATS{next_record[h]}} & send_beats[BEATS*h +: BEATS]);
    end
  end

  assign next_index = index4(next_record);

  // Every launched wave enters the send stage, which keeps the group
  // decisions out of the launch. A first wave of one beat leaves the stage
  // with no beat. The next wave is loaded without a beat going out once the order is
  // known, one cycle before its first beat, or else the bin is released.
  assign advance = send_valid && order_ready && (|send_remaining) && (!wave_active || (beat_go && wave_done));
  assign finish = send_valid && !(|send_remaining) && (!wave_active || (beat_go && wave_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= 1'b0;
    end else if (launch_wave) begin
      send_valid <= 1'b1;
    end else if (finish) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_wave) begin
      send_remaining <= later_records;
      wave_index <= first_index;
      wave_rest <= first_rest;
      wave_started <= 1'b1;
      wave_credited <= 1'b1;
    end else if (advance) begin
      send_remaining <= send_remaining & ~next_member;
      wave_index <= next_index;
      wave_rest <= next_beats;
      wave_started <= 1'b0;
      wave_credited <= 1'b0;
    end else if (beat_go) begin
      wave_rest <= beat_rest;
      wave_started <= 1'b1;
      wave_credited <= 1'b1;
    end
  end

  hwp_clock_gate u_send_gate (
    .clk      (clk),
    .enable   (launch_wave),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_bin <= group_bin;
    send_first_port <= group_first_port;
    send_present <= group_present;
    send_granule <= group_granule;
    send_member <= member;
    send_beats <= group_beats;
    send_uniform <= uniform;
    send_line <= group_line;
  end

  // row reads
  assign row_rd_valid = beat_go || launch_wave;
  assign row_rd_bin = send_valid ? send_bin : group_bin;
  assign row_rd_first_port = send_valid ? send_first_port : group_first_port;
  assign row_rd_beat = send_valid ? beat : group_first_beat;

  // count wave credits
  // The credit input is registered at the port, so a credit counts one
  // cycle after its pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_arrived <= 1'b0;
    end else begin
      credit_arrived <= wave_credit;
    end
  end

  assign credit_take = launch_wave || (beat_go && !wave_credited);

  assign credit_next = credit_count + 8'(credit_arrived) - 8'(credit_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      credit_held <= 1'b0;
    end else begin
      credit_count <= credit_next;
      credit_held <= credit_next != '0;
    end
  end

  // beat stage
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_release <= 1'b0;
    end else if (launch) begin
      beat_valid <= !group_empty;
      beat_release <= group_empty;
    end else begin
      beat_valid <= beat_go;
      beat_release <= finish;
    end
  end

  hwp_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (launch || beat_go),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (send_valid) begin
      beat_bin <= send_bin;
      beat_number <= beat;
      beat_first <= !wave_started;
      beat_last <= wave_done;
      beat_leader <= wave_index;
      beat_member <= send_member[4*wave_index +: 4];
      beat_uniform <= send_uniform[DWORDS*wave_index +: DWORDS];
    end else begin
      beat_bin <= group_bin;
      beat_number <= group_first_beat;
      beat_first <= 1'b1;
      beat_last <= !first_more;
      beat_leader <= first_index;
      beat_member <= first_member;
      beat_uniform <= first_uniform;
    end
  end

  // lanes of the beat being read
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_present[j] = 1'b0;
      lane_granule[j] = '0;
      for (int k = 0; k < BEATS; k++) begin
        if (LANES * k + j < WAVE_LANES) begin
          if (send_valid && (beat_onehot[k])) begin
            lane_present[j] = lane_present[j] | send_present[LANES*k+j];
            lane_granule[j] = lane_granule[j] | send_granule[GRANULE_W*(LANES*k+j) +: GRANULE_W];
          end
          if (!send_valid && group_first_onehot[k]) begin
            lane_present[j] = lane_present[j] | group_present[LANES*k+j];
            lane_granule[j] = lane_granule[j] | group_granule[GRANULE_W*(LANES*k+j) +: GRANULE_W];
          end
        end
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_present <= lane_present;
    for (int j = 0; j < LANES; j++) begin
      beat_granule[j] <= lane_granule[j];
    end
  end

  // lanes of the registered beat
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_valid[j] = beat_present[j] && beat_member[beat_granule[j]];
      lane_args[j] = beat_granule[j] + 2'd1;
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_release <= 1'b0;
    end else begin
      out_valid <= beat_valid && !bist_en;
      out_release <= beat_release;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_release) begin
      out_release_bin <= beat_bin;
    end
  end

  hwp_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (beat_valid),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_first <= beat_first;
    out_last <= beat_last;
    out_beat <= beat_number;
    out_lane_valid <= lane_valid;
    out_shader_id <= send_line[GRANULE_BITS*beat_leader +: GRANULE_BITS];
    out_uniform <= beat_uniform;
    out_attr <= row_rd_attr;
    for (int j = 0; j < LANES; j++) begin
      out_args[ARGS_W*j +: ARGS_W] <= send_line[GRANULE_BITS*lane_args[j] +: GRANULE_BITS];
    end
  end

  // port registers
  // The beat takes one more register on its way to the ports, so that the
  // output stage can sit beside the staging macros and this one beside the
  // pins. The release follows with the last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      wave_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      wave_valid <= out_valid;
      release_valid <= out_release;
    end
  end

  always_ff @(posedge clk) begin
    if (out_release) begin
      release_bin <= out_release_bin;
    end
  end

  hwp_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (out_valid),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (port_clk)
  );

  always_ff @(posedge port_clk) begin
    wave_first <= out_first;
    wave_last <= out_last;
    wave_beat <= out_beat;
    wave_lane_valid <= out_lane_valid;
    wave_shader_id <= out_shader_id;
    wave_uniform <= out_uniform;
    wave_attr <= out_attr;
    wave_args <= out_args;
  end

  assign idle = order_empty && !read_valid && !group_valid && !send_valid && !beat_valid && !beat_release
                && !out_valid && !out_release;

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!credit_take || (credit_count != '0));
      assert (credit_held == (credit_count != '0));
      assert (!(launch && send_valid));
      assert (!read_valid || (read_select == (NUM_BINS'(1) << read_bin)));
      assert (!launch_wave || ((first_beats & group_first_onehot) != '0));
      assert (!launch_wave || $onehot(first_record));
      assert (!launch_wave || (first_more == (first_rest != '0)));
      assert (!advance || $onehot(next_record));
      assert (!(beat_valid && !beat_last) || (beat_go && wave_started));
    end
  end

endmodule
