// Hit binner

module hwp_binner
  import hwp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [TIMEOUT_W-1:0]        bin_timeout,
  input  logic                        flush,

  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES*LINE_W-1:0]     head_line,
  input  logic [LANES*GRANULE_W-1:0]  head_granule,
  input  logic [LANES*ATTR_W-1:0]     head_attr,
  output logic [LANES-1:0]            head_pop,

  input  logic                        wq_stop,
  output logic [LANES-1:0]            add_valid,
  output logic [LANES*BIN_W-1:0]      add_bin,
  output logic [LANES*POS_W-1:0]      add_pos,
  output logic [LANES*PORT_W-1:0]     add_port,
  output logic [LANES*GRANULE_W-1:0]  add_granule,
  output logic [LANES*ATTR_W-1:0]     add_attr,

  output logic                        open_valid,
  output logic [BIN_W-1:0]            open_bin,
  output logic [LINE_W-1:0]           open_line,
  output logic [NUM_BINS-1:0]         close_valid,
  output logic [NUM_BINS*COUNT_W-1:0] bin_up_count,
  output logic [NUM_BINS*COUNT_W-1:0] bin_down_count,
  output logic [NUM_BINS*PORT_W-1:0]  bin_first_port,
  input  logic                        release_valid,
  input  logic [BIN_W-1:0]            release_bin,

  output logic                        idle
);

  localparam logic [COUNT_W-1:0] FULL_ROOM = COUNT_W'(WAVE_LANES);
  localparam int SLOTS_PER_LANE = 4;

  // The tag compare takes the offered line from one flop copy per group of
  // TAG_SPAN bins, to keep the fan-out low.
  localparam int TAG_COPIES = 4;
  localparam int TAG_SPAN = NUM_BINS / TAG_COPIES;

  // count set bits over the lanes
  function automatic logic [COUNT_W-1:0] lane_count(input logic [LANES-1:0] bits);
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + COUNT_W'(bits[lane]);
    end
    return total;
  endfunction

  // lanes below the given one
  function automatic logic [LANES-1:0] lanes_below(input int lane);
    return LANES'((1 << lane) - 1);
  endfunction

  // lanes above the given one
  function automatic logic [LANES-1:0] lanes_above(input int lane);
    return ~LANES'((2 << lane) - 1);
  endfunction

  // lowest set bit of a bin vector, with a log-depth prefix
  function automatic logic [NUM_BINS-1:0] lowest_bin(input logic [NUM_BINS-1:0] bits);
    logic [NUM_BINS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < NUM_BINS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  // encode a one-hot bin vector
  function automatic logic [BIN_W-1:0] bin_index(input logic [NUM_BINS-1:0] onehot);
    logic [BIN_W-1:0] index;
    index = '0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (onehot[bin]) begin
        index = index | BIN_W'(bin);
      end
    end
    return index;
  endfunction

  // bin state
  logic [NUM_BINS-1:0]  bin_open;
  logic [NUM_BINS-1:0]  bin_closed;
  logic [LINE_W-1:0]    bin_tag [NUM_BINS];
  logic [GRANULE_W-1:0] bin_first_granule [NUM_BINS];
  logic [COUNT_W-1:0]   bin_up [NUM_BINS];
  logic [COUNT_W-1:0]   bin_down [NUM_BINS];
  logic [COUNT_W-1:0]   bin_room [NUM_BINS];
  logic [TIMEOUT_W-1:0] bin_age [NUM_BINS];
  logic [PORT_W-1:0]    bin_port [NUM_BINS];
  logic [NUM_BINS-1:0]  bin_expired;
  logic                 free_any;

  // input buffer in front of B1
  logic [LANES-1:0]     front_valid;
  logic [LINE_W-1:0]    front_line [LANES][TAG_COPIES];
  logic [GRANULE_W-1:0] front_granule [LANES];
  logic [LANES-1:0]     back_valid;
  logic [LINE_W-1:0]    back_line [LANES];
  logic [GRANULE_W-1:0] back_granule [LANES];

  // B1 lanes with their registered matches
  logic [LANES-1:0]     b1_valid;
  logic [LINE_W-1:0]    b1_line [LANES];
  logic [GRANULE_W-1:0] b1_granule [LANES];
  logic [NUM_BINS-1:0]  b1_match [LANES];
  logic [LANES-1:0]     b1_same [LANES];
  logic [LANES-1:0]     b1_cross [LANES];

  // B2 lanes, which also replay held lanes
  logic [LANES-1:0]     b2_valid;
  logic [LINE_W-1:0]    b2_line [LANES];
  logic [GRANULE_W-1:0] b2_granule [LANES];
  logic [NUM_BINS-1:0]  b2_match [LANES];
  logic [LANES-1:0]     b2_matched;
  logic [LANES-1:0]     b2_dir;
  logic [COUNT_W-1:0]   b2_offset [LANES];
  logic [COUNT_W-1:0]   b2_slack [LANES];
  logic [LANES-1:0]     b2_fit;
  logic [LANES-1:0]     b2_fills;
  logic [LANES-1:0]     b2_same [LANES];
  logic [PORT_W-1:0]    b2_first_port [LANES];

  logic                 take;
  logic [LANES-1:0]     accept;

  // Each lane offers B1 its front entry, which a back entry refills. A head
  // is popped while the back entry is empty, so the pop comes from flops and
  // a lane still moves one hit a cycle. B1 compares only flops then, at the
  // cost of one cycle from the FIFO head to B1.
  logic [LANES-1:0]     incoming_valid;
  logic [LINE_W-1:0]    incoming_line [LANES];
  logic [GRANULE_W-1:0] incoming_granule [LANES];

  assign head_pop = head_valid & ~back_valid;

  always_comb begin
    incoming_valid = front_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming_line[lane] = front_line[lane][0];
      incoming_granule[lane] = front_granule[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= '0;
      back_valid <= '0;
    end else if (take) begin
      front_valid <= back_valid | head_pop;
      back_valid <= '0;
    end else begin
      front_valid <= front_valid | head_pop;
      back_valid <= back_valid | (front_valid & head_pop);
    end
  end

  // refill the front from the back entry, else from the head
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take || !front_valid[lane]) begin
        for (int copy = 0; copy < TAG_COPIES; copy++) begin
          front_line[lane][copy] <= (take && back_valid[lane]) ? back_line[lane] : head_line[lane*LINE_W +: LINE_W];
        end
        front_granule[lane] <= (take && back_valid[lane]) ? back_granule[lane] : head_granule[lane*GRANULE_W +: GRANULE_W];
      end
      if (!back_valid[lane]) begin
        back_line[lane] <= head_line[lane*LINE_W +: LINE_W];
        back_granule[lane] <= head_granule[lane*GRANULE_W +: GRANULE_W];
      end
    end
  end

  // attribute slots per lane, written at the pop and read at the add
  logic [ATTR_W-1:0]    add_attr_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slots
    logic [1:0]          write_slot;
    logic [1:0]          read_slot;
    logic [ATTR_W-1:0]   slot_attr [SLOTS_PER_LANE];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        if (head_pop[lane]) begin
          write_slot <= (write_slot == 2'(SLOTS_PER_LANE - 1)) ? '0 : write_slot + 2'd1;
        end
        if (accept[lane]) begin
          read_slot <= (read_slot == 2'(SLOTS_PER_LANE - 1)) ? '0 : read_slot + 2'd1;
        end
      end
    end

    for (genvar slot = 0; slot < SLOTS_PER_LANE; slot++) begin : g_slot
      logic              slot_clock;
      logic [ATTR_W-1:0] stored;

      hwp_clock_gate u_slot_gate (
        .clk      (clk),
        .enable   (head_pop[lane] && write_slot == 2'(slot)),
        .scan_en  (scan_en),
        .force_on (rst),
        .gclk     (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored <= head_attr[lane*ATTR_W +: ATTR_W];
      end

      assign slot_attr[slot] = stored;
    end

    always_comb begin
      add_attr_next[lane] = slot_attr[0];
      for (int slot = 1; slot < SLOTS_PER_LANE; slot++) begin
        if (read_slot == 2'(slot)) begin
          add_attr_next[lane] = slot_attr[slot];
        end
      end
    end
  end

  // free bins and the next one to open
  logic [NUM_BINS-1:0]  bin_free;
  logic [NUM_BINS-1:0]  free_first;
  logic                 two_free;
  logic                 all_open;

  assign bin_free = ~bin_open & ~bin_closed;
  assign free_first = lowest_bin(bin_free);
  assign two_free = |(bin_free & ~free_first);
  assign all_open = &bin_open;

  // B2 lanes that need a new bin
  logic [LANES-1:0]     need;
  logic [LANES-1:0]     first_need;
  logic                 need_any;
  logic [LINE_W-1:0]    new_line;
  logic [GRANULE_W-1:0] new_granule;

  always_comb begin
    need = b2_valid & ~b2_matched;
    for (int lane = 0; lane < LANES; lane++) begin
      first_need[lane] = need[lane] && !(|(need & lanes_below(lane)));
    end
    need_any = |need;
    new_line = '0;
    new_granule = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      new_line = new_line | ({LINE_W{first_need[lane]}} & b2_line[lane]);
      new_granule = new_granule | ({GRANULE_W{first_need[lane]}} & b2_granule[lane]);
    end
  end

  // in-order acceptance from registered flags
  logic [LANES-1:0]     other_need;
  logic [LANES-1:0]     ok;
  logic [LANES-1:0]     clear;
  logic                 open_fire;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      other_need[lane] = 1'b0;
      for (int other = 0; other < lane; other++) begin
        other_need[lane] = other_need[lane] | (need[other] && !b2_same[lane][other]);
      end
      ok[lane] = b2_matched[lane] ? b2_fit[lane] : (free_any && !other_need[lane]);
    end
    clear = ~b2_valid | ok;
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = !wq_stop && b2_valid[lane] && (&(clear | lanes_above(lane)));
    end
    take = !(|b2_valid) || (!wq_stop && (&clear));
    open_fire = |(accept & need);
  end

  // direction, offset and slack of each B2 lane
  logic [LANES-1:0]     ahead [LANES];
  logic [LANES-1:0]     same_granule [LANES];
  logic [LANES-1:0]     new_dir;
  logic [LANES-1:0]     dir;
  logic [COUNT_W-1:0]   offset [LANES];
  logic [COUNT_W-1:0]   slack [LANES];
  logic [LANES-1:0]     fills;
  logic [POS_W-1:0]     position [LANES];
  logic [COUNT_W-1:0]   count_after [LANES];
  logic [COUNT_W-1:0]   room_after [LANES];
  logic [NUM_BINS-1:0]  bin_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] lead;
      for (int other = 0; other < LANES; other++) begin
        same_granule[lane][other] = b2_granule[lane] == b2_granule[other];
      end
      ahead[lane] = b2_valid & b2_same[lane] & lanes_below(lane);
      lead = ahead[lane] & (~ahead[lane] + LANES'(1));
      new_dir[lane] = !(|ahead[lane]) || (|(lead & same_granule[lane]));
      dir[lane] = b2_matched[lane] ? b2_dir[lane] : new_dir[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] same_dir;
      same_dir = dir[lane] ? dir : ~dir;
      if (b2_matched[lane]) begin
        offset[lane] = b2_offset[lane];
        slack[lane] = b2_slack[lane];
      end else begin
        offset[lane] = lane_count(ahead[lane] & same_dir);
        slack[lane] = FULL_ROOM - lane_count(ahead[lane]);
      end
      fills[lane] = b2_matched[lane] && b2_fills[lane];
      position[lane] = dir[lane] ? offset[lane][POS_W-1:0] : ~offset[lane][POS_W-1:0];
      count_after[lane] = offset[lane] + COUNT_W'(1);
      room_after[lane] = slack[lane] - COUNT_W'(1);
      bin_select[lane] = b2_matched[lane] ? b2_match[lane] : free_first;
    end
  end

  // staging port of each B2 lane
  // A new bin puts position 0 on a port that no other lane uses in this
  // group and no write in the write stage uses. The search starts at port
  // 2i for lane i, so that lanes opening bins one after the other start
  // apart. Lanes that fill bins of their own in step then keep to different
  // ports, however far apart they started. A lane that has left B2 keeps the
  // port of its last write in its write stage register.
  logic [PORT_W-1:0]      pending_port [LANES];
  logic [STAGE_PORTS-1:0] port_busy;
  logic [PORT_W-1:0]      lane_first_port [LANES];
  logic [PORT_W-1:0]      new_port;
  logic [PORT_W-1:0]      write_port [LANES];

  always_comb begin
    port_busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_port[lane] = b2_first_port[lane]
                           + (b2_dir[lane] ? b2_offset[lane][PORT_W-1:0] : ~b2_offset[lane][PORT_W-1:0]);
      if (b2_valid[lane] && b2_matched[lane]) begin
        port_busy[pending_port[lane]] = 1'b1;
      end
      if (add_valid[lane] || !b2_valid[lane]) begin
        port_busy[add_port[lane*PORT_W +: PORT_W]] = 1'b1;
      end
    end
  end

  // Each other lane marks at most one port of this group and each lane at
  // most one write, so at most 2 x LANES - 1 ports are busy and up to four
  // lanes some port is always free.
  always_comb begin
    new_port = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first_port[lane] = PORT_W'(2 * lane);
      for (int step = STAGE_PORTS - 1; step >= 0; step--) begin
        logic [PORT_W-1:0] port;
        port = PORT_W'(2 * lane + step);
        if (!port_busy[port]) begin
          lane_first_port[lane] = port;
        end
      end
      new_port = new_port | ({PORT_W{first_need[lane]}} & lane_first_port[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      write_port[lane] = (b2_matched[lane] ? b2_first_port[lane] : new_port) + position[lane][PORT_W-1:0];
    end
  end

  // last accepted lane of each bin and direction
  logic [LANES-1:0]     last;
  logic [LANES-1:0]     last_up;
  logic [LANES-1:0]     last_down;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] later;
      later = accept & b2_same[lane] & lanes_above(lane);
      last[lane] = accept[lane] && !(|later);
      last_up[lane] = accept[lane] && dir[lane] && !(|(later & dir));
      last_down[lane] = accept[lane] && !dir[lane] && !(|(later & ~dir));
    end
  end

  // age order of the bins, for closing the oldest open one
  logic [NUM_BINS-1:0]  opened_before [NUM_BINS];
  logic [NUM_BINS-1:0]  oldest;

  for (genvar row = 0; row < NUM_BINS; row++) begin : g_order
    assign opened_before[row][row] = 1'b1;
    for (genvar column = row + 1; column < NUM_BINS; column++) begin : g_pair
      logic row_first;

      // mark the candidate bin as the youngest, since only open bins are compared
      always_ff @(posedge clk) begin
        if (free_first[column]) begin
          row_first <= 1'b1;
        end else if (free_first[row]) begin
          row_first <= 1'b0;
        end
      end

      assign opened_before[row][column] = row_first;
      assign opened_before[column][row] = !row_first;
    end
    assign oldest[row] = &opened_before[row];
  end

  // closes, applied after this cycle's adds
  logic [NUM_BINS-1:0]  expired;
  logic                 oldest_fire;
  logic [NUM_BINS-1:0]  early_close;
  logic [NUM_BINS-1:0]  full_now;
  logic [NUM_BINS-1:0]  close_now;
  logic [NUM_BINS-1:0]  opened;
  logic [NUM_BINS-1:0]  released;

  always_comb begin
    expired = bin_open & bin_expired;
    oldest_fire = all_open && need_any && !flush && !(|expired);
    early_close = bin_open & (expired | {NUM_BINS{flush}} | ({NUM_BINS{oldest_fire}} & oldest));
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      full_now[bin] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        full_now[bin] = full_now[bin] | (accept[lane] && fills[lane] && b2_match[lane][bin]);
      end
      released[bin] = release_valid && (release_bin == BIN_W'(bin));
    end
    close_now = early_close | full_now;
    opened = {NUM_BINS{open_fire}} & free_first;
  end

  // bin state
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_open <= '0;
      bin_closed <= '0;
      free_any <= 1'b1;
    end else begin
      bin_open <= (bin_open & ~close_now) | opened;
      bin_closed <= (bin_closed & ~released) | close_now;
      free_any <= release_valid || two_free || (free_any && !open_fire);
    end
  end

  // write the candidate bin's tag whenever a lane needs a bin, since tags of free bins are never compared
  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_tag
    logic tag_clock;

    hwp_clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (free_first[bin] && need_any),
      .scan_en  (scan_en),
      .force_on (rst),
      .gclk     (tag_clock)
    );

    logic [LINE_W-1:0]    tag;
    logic [GRANULE_W-1:0] first_granule;

    always_ff @(posedge tag_clock) begin
      tag <= new_line;
      first_granule <= new_granule;
    end

    assign bin_tag[bin] = tag;
    assign bin_first_granule[bin] = first_granule;
  end

  // keep the first port of each bin, written in the cycle after its open
  // The open registers carry the port, so the choice of port does not fan out
  // to every bin. A lane in B1 that matches the bin opened in the previous
  // cycle takes the port from the open register.
  logic [PORT_W-1:0]   open_port;
  logic [NUM_BINS-1:0] just_opened;

  always_ff @(posedge clk) begin
    if (need_any) begin
      open_port <= new_port;
    end
  end

  always_comb begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      just_opened[bin] = open_valid && open_bin == BIN_W'(bin);
    end
  end

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (just_opened[bin]) begin
        bin_port[bin] <= open_port;
      end
    end
  end

  // count age from the first hit and compare one cycle ahead
  // The limit is the timeout less one, registered, so that the compare takes
  // the present age and needs no increment. A new timeout applies one cycle
  // after the register write.
  logic [TIMEOUT_W-1:0] age_limit;
  logic [TIMEOUT_W-1:0] age_next [NUM_BINS];

  always_ff @(posedge clk) begin
    age_limit <= (bin_timeout == '0) ? '0 : bin_timeout - TIMEOUT_W'(1);
  end

  always_comb begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      age_next[bin] = bin_open[bin] ? bin_age[bin] + TIMEOUT_W'(1) : TIMEOUT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      bin_age[bin] <= age_next[bin];
      bin_expired[bin] <= bin_open[bin] ? bin_age[bin] >= age_limit : age_limit == '0;
    end
  end

  // take counters from the last lane added to each bin
  logic [NUM_BINS-1:0]  up_hit;
  logic [NUM_BINS-1:0]  down_hit;
  logic [NUM_BINS-1:0]  room_hit;
  logic [COUNT_W-1:0]   up_value [NUM_BINS];
  logic [COUNT_W-1:0]   down_value [NUM_BINS];
  logic [COUNT_W-1:0]   room_value [NUM_BINS];

  always_comb begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      up_hit[bin] = 1'b0;
      down_hit[bin] = 1'b0;
      room_hit[bin] = 1'b0;
      up_value[bin] = '0;
      down_value[bin] = '0;
      room_value[bin] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        up_hit[bin] = up_hit[bin] | (last_up[lane] && bin_select[lane][bin]);
        down_hit[bin] = down_hit[bin] | (last_down[lane] && bin_select[lane][bin]);
        room_hit[bin] = room_hit[bin] | (last[lane] && bin_select[lane][bin]);
        up_value[bin] = up_value[bin] | ({COUNT_W{last_up[lane] && bin_select[lane][bin]}} & count_after[lane]);
        down_value[bin] = down_value[bin] | ({COUNT_W{last_down[lane] && bin_select[lane][bin]}} & count_after[lane]);
        room_value[bin] = room_value[bin] | ({COUNT_W{last[lane] && bin_select[lane][bin]}} & room_after[lane]);
      end
    end
  end

  // clear the counters of a released bin
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (rst || released[bin]) begin
        bin_up[bin] <= '0;
        bin_down[bin] <= '0;
        bin_room[bin] <= FULL_ROOM;
      end else begin
        if (up_hit[bin]) begin
          bin_up[bin] <= up_value[bin];
        end
        if (down_hit[bin]) begin
          bin_down[bin] <= down_value[bin];
        end
        if (room_hit[bin]) begin
          bin_room[bin] <= room_value[bin];
        end
      end
    end
  end

  // compare the entries offered to B1 with the tags, B1 lines, each other and the line being opened
  // The line being opened is matched through the B2 lines, which are flops,
  // and the first needing lane is chosen after the compare.
  logic [NUM_BINS-1:0]  incoming_match [LANES];
  logic [LANES-1:0]     incoming_same [LANES];
  logic [LANES-1:0]     incoming_cross [LANES];
  logic [LANES-1:0]     incoming_held [LANES];
  logic [LANES-1:0]     incoming_new;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        incoming_match[lane][bin] = bin_open[bin] && (front_line[lane][bin/TAG_SPAN] == bin_tag[bin]);
      end
      for (int other = 0; other < LANES; other++) begin
        incoming_same[lane][other] = (other != lane) && (incoming_line[lane] == incoming_line[other]);
        incoming_cross[lane][other] = incoming_line[lane] == b1_line[other];
        incoming_held[lane][other] = incoming_line[lane] == b2_line[other];
      end
      incoming_new[lane] = |(incoming_held[lane] & first_need);
    end
  end

  // counters, direction and fit of B1 lanes as they would enter B2
  logic [LANES-1:0]     b1_matched;
  logic [LANES-1:0]     b1_dir;
  logic [LANES-1:0]     b1_joins;
  logic [LANES-1:0]     b1_closed;
  logic [COUNT_W-1:0]   b1_room [LANES];
  logic [COUNT_W-1:0]   b1_base [LANES];
  logic [COUNT_W-1:0]   b1_offset [LANES];
  logic [COUNT_W-1:0]   b1_slack [LANES];
  logic [LANES-1:0]     b1_fit;
  logic [LANES-1:0]     b1_fills;
  logic [PORT_W-1:0]    b1_first_port [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [COUNT_W-1:0] room;
      logic [COUNT_W-1:0] up;
      logic [COUNT_W-1:0] down;
      logic               first_granule;
      logic               join_dir;
      room = '0;
      up = '0;
      down = '0;
      first_granule = 1'b0;
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        room = room | ({COUNT_W{b1_match[lane][bin]}} & bin_room[bin]);
        up = up | ({COUNT_W{b1_match[lane][bin]}} & bin_up[bin]);
        down = down | ({COUNT_W{b1_match[lane][bin]}} & bin_down[bin]);
        first_granule = first_granule | (b1_match[lane][bin] && (b1_granule[lane] == bin_first_granule[bin]));
      end
      join_dir = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        join_dir = join_dir | (first_need[other] && (b1_granule[lane] == b2_granule[other]));
      end
      b1_matched[lane] = |b1_match[lane];
      b1_dir[lane] = b1_matched[lane] ? first_granule : join_dir;
      b1_joins[lane] = open_fire && (|(first_need & b1_cross[lane]));
      b1_closed[lane] = (|(b1_match[lane] & early_close)) || (|(b2_valid & fills & b1_cross[lane]));
      b1_room[lane] = b1_matched[lane] ? room : FULL_ROOM;
      b1_base[lane] = b1_dir[lane] ? up : down;
      b1_first_port[lane] = '0;
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        b1_first_port[lane] = b1_first_port[lane] | ({PORT_W{b1_match[lane][bin]}} & bin_port[bin]);
      end
      if (|(b1_match[lane] & just_opened)) begin
        b1_first_port[lane] = open_port;
      end
    end
  end

  // a moving group finds every B2 lane accepted
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0]   before_same;
      logic [LANES-1:0]   before_dir;
      logic [LANES-1:0]   cross_dir;
      logic [COUNT_W-1:0] taken;
      before_same = b1_valid & b1_same[lane] & lanes_below(lane);
      before_dir = b1_dir[lane] ? b1_dir : ~b1_dir;
      cross_dir = b1_dir[lane] ? dir : ~dir;
      taken = lane_count(b2_valid & b1_cross[lane]) + lane_count(before_same);
      b1_offset[lane] = b1_base[lane] + lane_count(b2_valid & b1_cross[lane] & cross_dir) + lane_count(before_same & before_dir);
      b1_slack[lane] = b1_room[lane] - taken;
      b1_fit[lane] = b1_room[lane] > taken;
      b1_fills[lane] = b1_room[lane] == taken + COUNT_W'(1);
    end
  end

  // B1 registers, loaded as a group when B2 takes the current one
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= '0;
    end else if (take) begin
      b1_valid <= incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take) begin
        b1_line[lane] <= incoming_line[lane];
        b1_granule[lane] <= incoming_granule[lane];
        b1_same[lane] <= incoming_same[lane];
        b1_cross[lane] <= incoming_cross[lane];
        b1_match[lane] <= (incoming_match[lane] & ~close_now) | ({NUM_BINS{open_fire && incoming_new[lane]}} & free_first);
      end else begin
        b1_match[lane] <= (b1_match[lane] & ~close_now) | ({NUM_BINS{b1_joins[lane]}} & free_first);
      end
    end
  end

  // update B2 lanes by this cycle's open and closes
  logic [LANES-1:0]     held_joins;
  logic [LANES-1:0]     held_closed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held_joins[lane] = open_fire && need[lane] && (|(first_need & b2_same[lane]));
      held_closed[lane] = (|(b2_match[lane] & early_close)) || (|(accept & fills & b2_same[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= '0;
    end else if (take) begin
      b2_valid <= b1_valid;
    end else begin
      b2_valid <= b2_valid & ~accept;
    end
  end

  // held lanes keep offset and slack, since accepted lanes ahead move from the rank into the counters
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take) begin
        b2_line[lane] <= b1_line[lane];
        b2_granule[lane] <= b1_granule[lane];
        b2_same[lane] <= b1_same[lane];
        b2_match[lane] <= (b1_match[lane] & ~close_now) | ({NUM_BINS{b1_joins[lane]}} & free_first);
        b2_matched[lane] <= (b1_matched[lane] && !b1_closed[lane]) || b1_joins[lane];
        b2_dir[lane] <= b1_dir[lane];
        b2_offset[lane] <= b1_offset[lane];
        b2_slack[lane] <= b1_slack[lane];
        b2_fit[lane] <= b1_fit[lane];
        b2_fills[lane] <= b1_fills[lane];
        b2_first_port[lane] <= b1_joins[lane] ? new_port : b1_first_port[lane];
      end else begin
        b2_match[lane] <= (b2_match[lane] & ~close_now) | ({NUM_BINS{held_joins[lane]}} & free_first);
        b2_matched[lane] <= (b2_matched[lane] && !held_closed[lane]) || held_joins[lane];
        b2_dir[lane] <= dir[lane];
        b2_offset[lane] <= offset[lane];
        b2_slack[lane] <= slack[lane];
        b2_fit[lane] <= b2_matched[lane] ? b2_fit[lane] : 1'b1;
        b2_fills[lane] <= b2_matched[lane] && b2_fills[lane];
        b2_first_port[lane] <= held_joins[lane] ? new_port : b2_first_port[lane];
      end
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= '0;
    end else begin
      add_valid <= accept;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic write_clock;

    hwp_clock_gate u_write_gate (
      .clk      (clk),
      .enable   (b2_valid[lane]),
      .scan_en  (scan_en),
      .force_on (rst),
      .gclk     (write_clock)
    );

    logic [BIN_W-1:0]     bin;
    logic [POS_W-1:0]     pos;
    logic [PORT_W-1:0]    port;
    logic [GRANULE_W-1:0] granule;
    logic [ATTR_W-1:0]    attr;

    always_ff @(posedge write_clock) begin
      bin <= bin_index(bin_select[lane]);
      pos <= position[lane];
      port <= write_port[lane];
      granule <= b2_granule[lane];
      attr <= add_attr_next[lane];
    end

    assign add_bin[lane*BIN_W +: BIN_W] = bin;
    assign add_pos[lane*POS_W +: POS_W] = pos;
    assign add_port[lane*PORT_W +: PORT_W] = port;
    assign add_granule[lane*GRANULE_W +: GRANULE_W] = granule;
    assign add_attr[lane*ATTR_W +: ATTR_W] = attr;
  end

  // open and close events
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      close_valid <= '0;
    end else begin
      open_valid <= open_fire;
      close_valid <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    if (need_any) begin
      open_bin <= bin_index(free_first);
      open_line <= new_line;
    end
  end

  // counters and first ports to the former
  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_count
    assign bin_up_count[bin*COUNT_W +: COUNT_W] = bin_up[bin];
    assign bin_down_count[bin*COUNT_W +: COUNT_W] = bin_down[bin];
    assign bin_first_port[bin*PORT_W +: PORT_W] = bin_port[bin];
  end

  assign idle = !(|front_valid) && !(|back_valid) && !(|b1_valid) && !(|b2_valid) && !(|bin_open) && !(|bin_closed);

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(opened));
      assert (!(|(opened & ~bin_free)));
      assert (!(release_valid && !bin_closed[release_bin]));
      assert (free_any == (|bin_free));
      assert (!open_fire || !port_busy[new_port]);
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        assert ((bin_up[bin] + bin_down[bin]) <= FULL_ROOM);
        assert (bin_room[bin] == FULL_ROOM - bin_up[bin] - bin_down[bin]);
        assert (!(bin_open[bin] && bin_closed[bin]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (b1_valid[lane]) begin
          assert ($onehot0(b1_match[lane]));
          for (int bin = 0; bin < NUM_BINS; bin++) begin
            assert (b1_match[lane][bin] == (bin_open[bin] && bin_tag[bin] == b1_line[lane]));
          end
        end
        if (b2_valid[lane]) begin
          assert (b2_matched[lane] == (|b2_match[lane]));
          for (int bin = 0; bin < NUM_BINS; bin++) begin
            assert (b2_match[lane][bin] == (bin_open[bin] && bin_tag[bin] == b2_line[lane]));
          end
          if (b2_matched[lane]) begin
            logic [BIN_W-1:0] bin;
            bin = bin_index(b2_match[lane]);
            assert (b2_dir[lane] == (b2_granule[lane] == bin_first_granule[bin]));
            assert (b2_slack[lane] == bin_room[bin] - lane_count(ahead[lane]));
            assert (b2_offset[lane] == (b2_dir[lane] ? bin_up[bin] : bin_down[bin]) + lane_count(ahead[lane] & (b2_dir[lane] ? dir : ~dir)));
            assert (b2_fit[lane] == (b2_slack[lane] != '0 && b2_slack[lane] <= FULL_ROOM));
            assert (b2_fills[lane] == (b2_slack[lane] == COUNT_W'(1)));
            assert (b2_first_port[lane] == (just_opened[bin] ? open_port : bin_port[bin]));
          end
        end
        if (accept[lane]) begin
          logic [BIN_W-1:0] bin;
          bin = bin_index(bin_select[lane]);
          assert (b2_matched[lane] ? bin_open[bin] : bin_free[bin]);
          assert (!b2_matched[lane] || write_port[lane] == (just_opened[bin] ? open_port : bin_port[bin]) + PORT_W'(position[lane]));
          assert (COUNT_W'(position[lane]) >= bin_up[bin]);
          assert (COUNT_W'(position[lane]) <= FULL_ROOM - COUNT_W'(1) - bin_down[bin]);
          for (int other = 0; other < lane; other++) begin
            if (accept[other] && bin_select[other] == bin_select[lane]) begin
              assert (position[other] != position[lane]);
            end
          end
        end
      end
    end
  end

endmodule
