// Record buffer environment and invariants

module record_invariants
  import hwp_pkg::*;
#(
  localparam int FILLS = NUM_BINS,
  localparam int FILL_W = $clog2(FILLS),
  localparam int NODES = 2 * SLOTS
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,

  input logic                 open_valid,
  input logic [BIN_W-1:0]     open_bin,
  input logic                 release_valid,
  input logic [BIN_W-1:0]     release_bin,
  input logic [NUM_BINS-1:0]  bin_line_valid,
  input logic                 l1_req_valid,
  input logic                 l1_rsp_valid,
  input logic                 l1_rsp_ready,

  input logic                 lookup_valid,
  input logic [BIN_W-1:0]     lookup_bin,
  input logic [LINE_W-1:0]    lookup_line,
  input logic [SLOTS-1:0]     lookup_match,
  input logic                 lookup_same,
  input logic [SLOTS-1:0]     last_alloc,
  input logic [SLOTS-1:0]     last_slot,
  input logic [SLOT_W-1:0]    last_index,
  input logic                 miss,
  input logic [SLOTS-1:0]     take_slot,
  input logic [SLOTS-1:0]     alloc_slot,
  input logic [SLOT_W-1:0]    slot_index,
  input logic                 spare_any,
  input logic                 unused_any,

  input logic [LINE_W-1:0]    slot_tag [SLOTS],
  input logic [SLOTS-1:0]     slot_resident,
  input logic [SLOTS-1:0]     slot_spare,
  input logic [SLOTS-1:0]     slot_unused,

  input logic [NUM_BINS-1:0]  bin_active,
  input logic [SLOT_W-1:0]    slot_map [NUM_BINS],
  input logic                 release_pending,
  input logic [SLOT_W-1:0]    release_slot,
  input logic                 fill_marked,
  input logic [SLOT_W-1:0]    marked_slot,

  input logic [SLOT_W-1:0]    fill_queue [FILLS],
  input logic [FILL_W:0]      write_pointer,
  input logic [FILL_W:0]      request_pointer,
  input logic [FILL_W:0]      receive_done,
  input logic                 receive_beat,
  input logic                 high_valid,
  input logic [SLOT_W-1:0]    high_slot,
  input logic                 write_high
);

  logic                settled;
  logic [SLOT_W-1:0]   slot;
  logic [SLOT_W-1:0]   other;
  logic [BIN_W-1:0]    bin;
  logic [FILL_W-1:0]   entry;
  logic [FILL_W-1:0]   next_entry;
  logic [SLOT_W-1:0]   node;

  logic [SLOTS-1:0]    filling;
  logic [SLOTS-1:0]    stale;
  logic [COUNT_W-1:0]  count [SLOTS];
  logic [SLOTS-1:0]    live;
  logic [SLOTS-1:0]    matchable;
  logic [SLOTS-1:0]    held;

  formal_start u_start (
    .clk     (clk),
    .rst     (rst),
    .settled (settled)
  );

  // pick the elements that each task checks
  logic [7:0] pick [6];

  for (genvar index = 0; index < 6; index++) begin : g_pick
    formal_constant u_pick (.value (pick[index]));
  end

  assign slot = SLOT_W'(pick[0]);
  assign other = SLOT_W'(pick[1]);
  assign bin = BIN_W'(pick[2]);
  assign entry = FILL_W'(pick[3]);
  assign next_entry = FILL_W'(pick[4]);
  assign node = SLOT_W'(pick[5]);

  // read the slot state through the instance path
  for (genvar index = 0; index < SLOTS; index++) begin : g_state
    assign filling[index] = hwp_record.g_slot[index].u_slot.filling;
    assign stale[index] = hwp_record.g_slot[index].u_slot.stale;
    assign count[index] = hwp_record.g_slot[index].u_slot.count;
    assign live[index] = filling[index] || slot_resident[index];
    assign matchable[index] = live[index] && !stale[index];
    assign held[index] = count[index] != '0;
  end

  // Environment

  // scan shift is off in the functional and BIST modes
  formal_assume u_no_shift (.holds (!scan_en));

  // the binner opens only a free bin, which stays taken until its release
  formal_assume u_open_free (
    .holds (!open_valid || (!bin_active[open_bin] && !(lookup_valid && lookup_bin == open_bin)))
  );

  // the former releases only a bin whose line it has read
  formal_assume u_release_read (.holds (!release_valid || bin_line_valid[release_bin]));

  // the L1 side sends no beat without an accepted request
  logic [FILL_W:0] accepted;

  assign accepted = request_pointer - receive_done - (FILL_W + 1)'(l1_req_valid);

  formal_assume u_beat_requested (.holds (!(l1_rsp_valid && l1_rsp_ready) || accepted != '0));

  // Fill queue and response buffer

  logic [FILL_W:0]  window;
  logic [FILL_W:0]  requested;
  logic [FILLS-1:0] waiting;
  logic [FILLS-1:0] queue_filling;
  logic [FILLS-1:0] queue_high;
  logic [FILLS-1:0] queue_single;

  assign window = write_pointer - receive_done;
  assign requested = request_pointer - receive_done;

  for (genvar index = 0; index < FILLS; index++) begin : g_entry
    logic [FILL_W-1:0] offset;
    logic [FILLS-1:0]  twin;

    assign offset = FILL_W'(index) - receive_done[FILL_W-1:0];
    assign waiting[index] = {1'b0, offset} < window;
    assign queue_filling[index] = !waiting[index] || filling[fill_queue[index]];
    assign queue_high[index] = !waiting[index] || !(high_valid && fill_queue[index] == high_slot);

    for (genvar later = 0; later < FILLS; later++) begin : g_later
      assign twin[later] = later > index && waiting[later] && fill_queue[later] == fill_queue[index];
    end

    assign queue_single[index] = !waiting[index] || twin == '0;
  end

  formal_invariant u_pointers (
    .clk     (clk),
    .holds   (!settled || (window <= (FILL_W + 1)'(FILLS) && requested <= window && (!l1_req_valid || requested != '0))),
    .checked (!settled || (window <= (FILL_W + 1)'(FILLS) && requested <= window && (!l1_req_valid || requested != '0)))
  );

  formal_invariant u_high_room (
    .clk     (clk),
    .holds   (!settled || !(l1_rsp_ready && high_valid && receive_beat)),
    .checked (!settled || !(l1_rsp_ready && high_valid && receive_beat))
  );

  formal_invariant u_queue_high (
    .clk     (clk),
    .holds   (!settled || &queue_high),
    .checked (!settled || queue_high[entry])
  );

  // The filling claim is split between the entry written in the cycle
  // before and the older entries, and the pointer step of an older entry is
  // a claim of its own. This keeps the pointer step and the slot choice in
  // separate tasks.
  logic              wrote;
  logic [FILL_W-1:0] wrote_entry;
  logic [FILLS-1:0]  waited;
  logic [FILLS-1:0]  fresh;

  always_ff @(posedge clk) begin
    wrote <= miss;
    wrote_entry <= write_pointer[FILL_W-1:0];
    waited <= waiting;
  end

  for (genvar index = 0; index < FILLS; index++) begin : g_fresh
    assign fresh[index] = wrote && wrote_entry == FILL_W'(index);
  end

  formal_invariant u_waiting_kept (
    .clk     (clk),
    .holds   (!settled || &(~waiting | fresh | waited)),
    .checked (!settled || !waiting[entry] || fresh[entry] || waited[entry])
  );

  formal_invariant u_queue_filling_new (
    .clk     (clk),
    .holds   (!settled || &(queue_filling | ~fresh)),
    .checked (!settled || queue_filling[entry] || !fresh[entry])
  );

  formal_invariant u_queue_filling_old (
    .clk     (clk),
    .holds   (!settled || &(queue_filling | fresh)),
    .checked (!settled || !waiting[entry] || fresh[entry] || fill_queue[entry] != slot || filling[slot])
  );

  formal_invariant u_queue_single (
    .clk     (clk),
    .holds   (!settled || &queue_single),
    .checked (!settled || !(entry != next_entry && waiting[entry] && waiting[next_entry]
                            && fill_queue[entry] == fill_queue[next_entry]))
  );

  formal_invariant u_high_filling (
    .clk     (clk),
    .holds   (!settled || !high_valid || filling[high_slot]),
    .checked (!settled || !high_valid || filling[high_slot])
  );

  // Slot state and counts

  logic [SLOTS-1:0] spare_right;
  logic [SLOTS-1:0] unused_right;
  logic [SLOTS-1:0] state_right;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    assign spare_right[index] = slot_spare[index]
                                == (!held[index] && !filling[index] && (!slot_resident[index] || stale[index]));
    assign unused_right[index] = slot_unused[index] == (!held[index] && slot_resident[index] && !stale[index]);
    assign state_right[index] = !(filling[index] && slot_resident[index]) && (live[index] || !held[index])
                                && (!filling[index] || held[index]);
  end

  formal_invariant u_spare_flag (
    .clk     (clk),
    .holds   (!settled || &spare_right),
    .checked (!settled || spare_right[slot])
  );

  formal_invariant u_unused_flag (
    .clk     (clk),
    .holds   (!settled || &unused_right),
    .checked (!settled || unused_right[slot])
  );

  formal_invariant u_slot_state (
    .clk     (clk),
    .holds   (!settled || &state_right),
    .checked (!settled || state_right[slot])
  );

  // Bins on the picked slot
  // A tree of registers over the bins follows the active bins on the picked
  // slot, node n over its children 2n and 2n + 1 and the bins at the leaves
  // from node NUM_BINS on. The count of the picked slot is the root plus a
  // release whose count step is pending. These claims hold for the picked
  // slot alone, so the claims that take them as given check that slot too.
  localparam int BIN_NODES = 2 * NUM_BINS;

  logic [7:0]           on_slot [BIN_NODES];
  logic [BIN_NODES-1:0] bin_node_right;
  logic [BIN_NODES-1:0] bin_node_fits;
  logic [BIN_W-1:0]     bin_level_fits;
  logic [BIN_W-1:0]     bin_level_checked;
  logic                 pending_on_slot;

  for (genvar index = 1; index < BIN_NODES; index++) begin : g_on_slot
    localparam int LEVEL = $clog2(index + 1) - 1;
    localparam int PLACE = index - (1 << LEVEL);

    logic enters;
    logic leaves;

    // step the node for a bin under it, found from the bin's top bits
    assign enters = lookup_valid && slot_index == slot && (int'(lookup_bin) >> (BIN_W - LEVEL)) == PLACE;
    assign leaves = release_valid && slot_map[release_bin] == slot && (int'(release_bin) >> (BIN_W - LEVEL)) == PLACE;

    always_ff @(posedge clk) begin
      if (rst) begin
        on_slot[index] <= '0;
      end else begin
        on_slot[index] <= on_slot[index] + 8'(enters) - 8'(leaves);
      end
    end

    if (index < NUM_BINS) begin : g_inner
      assign bin_node_right[index] = on_slot[index] == on_slot[2 * index] + on_slot[2 * index + 1];
    end else begin : g_leaf
      assign bin_node_right[index] = on_slot[index]
                                     == 8'(bin_active[index - NUM_BINS] && slot_map[index - NUM_BINS] == slot);
    end

    assign bin_node_fits[index] = on_slot[index] <= 8'(NUM_BINS >> LEVEL);
  end

  assign bin_node_right[0] = 1'b1;
  assign bin_node_fits[0] = 1'b1;

  // No node holds more than the bins under it, so that no sum of the tree
  // wraps. Each level is proved from the level below it in its own cycle.
  for (genvar level = 0; level < BIN_W; level++) begin : g_bin_level
    assign bin_level_fits[level] = &bin_node_fits[(2 << level) - 1 : 1 << level];
    assign bin_level_checked[level] = bin_node_fits[(1 << level) + int'(bin) % (1 << level)];
  end
  assign pending_on_slot = release_pending && release_slot == slot;

  formal_invariant u_slot_bin_leaf (
    .clk     (clk),
    .holds   (!settled || &bin_node_right[BIN_NODES-1:NUM_BINS]),
    .checked (!settled || bin_node_right[NUM_BINS + int'(bin)])
  );

  formal_invariant u_slot_bin_node (
    .clk     (clk),
    .holds   (!settled || &bin_node_right[NUM_BINS-1:0]),
    .checked (!settled || bin_node_right[int'(bin) % NUM_BINS])
  );

  formal_invariant u_slot_bin_level4 (
    .clk     (clk),
    .holds   (!settled || bin_level_fits[4]),
    .checked (!settled || bin_level_checked[4])
  );

  formal_invariant u_slot_bin_level3 (
    .clk     (clk),
    .holds   (!settled || bin_level_fits[3]),
    .checked (!settled || bin_level_checked[3])
  );

  formal_invariant u_slot_bin_level2 (
    .clk     (clk),
    .holds   (!settled || bin_level_fits[2]),
    .checked (!settled || bin_level_checked[2])
  );

  formal_invariant u_slot_bin_level1 (
    .clk     (clk),
    .holds   (!settled || bin_level_fits[1]),
    .checked (!settled || bin_level_checked[1])
  );

  formal_invariant u_slot_bin_level0 (
    .clk     (clk),
    .holds   (!settled || bin_level_fits[0]),
    .checked (!settled || bin_level_checked[0])
  );

  formal_invariant u_slot_count (
    .clk     (clk),
    .holds   (!settled || 8'(count[slot]) == on_slot[1] + 8'(pending_on_slot)),
    .checked (!settled || 8'(count[slot]) == on_slot[1] + 8'(pending_on_slot))
  );

  // Count totals
  // A tree of registers follows the sum of the slot counts, node n over its
  // children 2n and 2n + 1 and the slots at the leaves from node SLOTS on.
  // Each node moves by the count steps under it, which keeps every step of
  // the proof local to one node.
  logic [11:0]      total [NODES];
  logic [NODES-1:0] node_right;
  logic [7:0]       busy;

  for (genvar index = 1; index < NODES; index++) begin : g_total
    localparam int LEVEL = $clog2(index + 1) - 1;
    localparam int PLACE = index - (1 << LEVEL);

    logic up;
    logic down;

    // step the node for a slot under it, found from the slot's top bits
    assign up = lookup_valid && (int'(slot_index) >> (SLOT_W - LEVEL)) == PLACE;
    assign down = release_pending && (int'(release_slot) >> (SLOT_W - LEVEL)) == PLACE;

    always_ff @(posedge clk) begin
      if (rst) begin
        total[index] <= '0;
      end else begin
        total[index] <= total[index] + 12'(up) - 12'(down);
      end
    end
  end

  for (genvar index = 1; index < NODES; index++) begin : g_node
    if (index < SLOTS) begin : g_inner
      assign node_right[index] = total[index] == total[2 * index] + total[2 * index + 1];
    end else begin : g_leaf
      assign node_right[index] = total[index] == 12'(count[index - SLOTS]);
    end
  end

  assign node_right[0] = 1'b1;

  always_comb begin
    busy = '0;
    for (int bin_index = 0; bin_index < NUM_BINS; bin_index++) begin
      busy += 8'(bin_active[bin_index]);
    end
  end

  formal_invariant u_bins_taken (
    .clk     (clk),
    .holds   (!settled || busy + 8'(release_pending) + 8'(lookup_valid) <= 8'(NUM_BINS)),
    .checked (!settled || busy + 8'(release_pending) + 8'(lookup_valid) <= 8'(NUM_BINS))
  );

  formal_invariant u_count_leaf (
    .clk     (clk),
    .holds   (!settled || &node_right[NODES-1:SLOTS]),
    .checked (!settled || node_right[SLOTS + int'(slot)])
  );

  formal_invariant u_count_node (
    .clk     (clk),
    .holds   (!settled || &node_right[SLOTS-1:0]),
    .checked (!settled || node_right[node])
  );

  formal_invariant u_count_root (
    .clk     (clk),
    .holds   (!settled || total[1] == 12'(busy) + 12'(release_pending)),
    .checked (!settled || total[1] == 12'(busy) + 12'(release_pending))
  );

  // Held slots
  // Node n counts the held slots under it in the same tree. No node holds
  // more held slots than its total, and no total passes 63 for each slot
  // under it, so that the sums of the totals never wrap. Each level is proved
  // from the level below it in its own cycle.
  logic [7:0]       held_sum [NODES];
  logic [NODES-1:0] node_fits;
  logic [6:0]       level_fits;
  logic [6:0]       level_checked;

  for (genvar index = 1; index < NODES; index++) begin : g_held
    localparam int LEVEL = $clog2(index + 1) - 1;

    if (index < SLOTS) begin : g_inner
      assign held_sum[index] = held_sum[2 * index] + held_sum[2 * index + 1];
    end else begin : g_leaf
      assign held_sum[index] = 8'(held[index - SLOTS]);
    end

    assign node_fits[index] = total[index] <= 12'(63 * (SLOTS >> LEVEL)) && 12'(held_sum[index]) <= total[index];
  end

  assign node_fits[0] = 1'b1;

  for (genvar level = 0; level < 7; level++) begin : g_level
    assign level_fits[level] = &node_fits[(2 << level) - 1 : 1 << level];
    assign level_checked[level] = node_fits[(1 << level) + int'(node) % (1 << level)];
  end

  formal_invariant u_held_level6 (.clk (clk), .holds (!settled || level_fits[6]), .checked (!settled || level_checked[6]));
  formal_invariant u_held_level5 (.clk (clk), .holds (!settled || level_fits[5]), .checked (!settled || level_checked[5]));
  formal_invariant u_held_level4 (.clk (clk), .holds (!settled || level_fits[4]), .checked (!settled || level_checked[4]));
  formal_invariant u_held_level3 (.clk (clk), .holds (!settled || level_fits[3]), .checked (!settled || level_checked[3]));
  formal_invariant u_held_level2 (.clk (clk), .holds (!settled || level_fits[2]), .checked (!settled || level_checked[2]));
  formal_invariant u_held_level1 (.clk (clk), .holds (!settled || level_fits[1]), .checked (!settled || level_checked[1]));
  formal_invariant u_held_level0 (.clk (clk), .holds (!settled || level_fits[0]), .checked (!settled || level_checked[0]));

  // Bins and marks

  logic [NUM_BINS-1:0] line_right;

  for (genvar index = 0; index < NUM_BINS; index++) begin : g_bin
    assign line_right[index] = !bin_line_valid[index] || (bin_active[index] && slot_resident[slot_map[index]]);
  end

  formal_invariant u_lookup_free (
    .clk     (clk),
    .holds   (!settled || !lookup_valid || !bin_active[lookup_bin]),
    .checked (!settled || !lookup_valid || !bin_active[lookup_bin])
  );

  formal_invariant u_line_resident (
    .clk     (clk),
    .holds   (!settled || &line_right),
    .checked (!settled || slot_map[bin] != slot || line_right[bin])
  );

  formal_invariant u_release_resident (
    .clk     (clk),
    .holds   (!settled || !release_pending || slot_resident[release_slot]),
    .checked (!settled || !pending_on_slot || slot_resident[release_slot])
  );

  formal_invariant u_marked_resident (
    .clk     (clk),
    .holds   (!settled || !fill_marked || slot_resident[marked_slot]),
    .checked (!settled || !fill_marked || slot_resident[marked_slot])
  );

  // Lookup

  logic [SLOTS-1:0] match_kept;
  logic [SLOTS-1:0] same_kept;
  logic [SLOTS-1:0] match_live;
  logic [SLOTS-1:0] match_single;
  logic             last_right;
  logic             take_single;

  for (genvar index = 0; index < SLOTS; index++) begin : g_tag
    logic on_line;

    assign on_line = lookup_valid && matchable[index] && slot_tag[index] == lookup_line;
    assign match_kept[index] = !(on_line && !last_alloc[index]) || lookup_match[index];
    assign same_kept[index] = !(on_line && last_alloc[index]) || lookup_same;
    assign match_live[index] = !(lookup_valid && lookup_match[index] && !last_alloc[index]) || live[index];
    assign match_single[index] = !(lookup_valid && lookup_match[index]) || (lookup_match & ~(SLOTS'(1) << index)) == '0;
  end

  assign last_right = !lookup_same || (lookup_valid && last_slot == (SLOTS'(1) << last_index) && live[last_index]);
  assign take_single = !lookup_valid || (take_slot | alloc_slot) == (SLOTS'(1) << slot_index);

  // The tag claim holds for the picked pair of slots alone, which keeps the
  // compares of every other pair out of the solver.
  formal_invariant u_tag_single (
    .clk     (clk),
    .holds   (!settled || !(slot != other && matchable[slot] && matchable[other] && slot_tag[slot] == slot_tag[other])),
    .checked (!settled || !(slot != other && matchable[slot] && matchable[other] && slot_tag[slot] == slot_tag[other]))
  );

  formal_invariant u_match_kept (
    .clk     (clk),
    .holds   (!settled || &match_kept),
    .checked (!settled || match_kept[slot])
  );

  formal_invariant u_same_kept (
    .clk     (clk),
    .holds   (!settled || &same_kept),
    .checked (!settled || same_kept[slot])
  );

  formal_invariant u_match_live (
    .clk     (clk),
    .holds   (!settled || &match_live),
    .checked (!settled || match_live[slot])
  );

  formal_invariant u_match_single (
    .clk     (clk),
    .holds   (!settled || &match_single),
    .checked (!settled || !(slot != other && lookup_valid && lookup_match[slot] && lookup_match[other]))
  );
  formal_invariant u_last_slot (.clk (clk), .holds (!settled || last_right), .checked (!settled || last_right));

  // Filling slots
  // A tree of registers over the slots follows the filling slots in the
  // shape of the tree of totals. Its root is the number of fills queued or
  // waiting to be written. No node counts more filling slots than held slots
  // under it, proved level by level from the leaves up.
  logic [7:0]       fill_total [NODES];
  logic [NODES-1:0] fill_node_right;
  logic [NODES-1:0] fill_node_fits;
  logic [6:0]       fill_level_fits;
  logic [6:0]       fill_level_checked;

  for (genvar index = 1; index < NODES; index++) begin : g_fill
    localparam int LEVEL = $clog2(index + 1) - 1;
    localparam int PLACE = index - (1 << LEVEL);

    logic starts;
    logic ends;

    // step the node for a fill that starts or ends under it
    assign starts = miss && (int'(slot_index) >> (SLOT_W - LEVEL)) == PLACE;
    assign ends = write_high && (int'(high_slot) >> (SLOT_W - LEVEL)) == PLACE;

    always_ff @(posedge clk) begin
      if (rst) begin
        fill_total[index] <= '0;
      end else begin
        fill_total[index] <= fill_total[index] + 8'(starts) - 8'(ends);
      end
    end

    if (index < SLOTS) begin : g_inner
      assign fill_node_right[index] = fill_total[index] == fill_total[2 * index] + fill_total[2 * index + 1];
    end else begin : g_leaf
      assign fill_node_right[index] = fill_total[index] == 8'(filling[index - SLOTS]);
    end

    assign fill_node_fits[index] = fill_total[index] <= held_sum[index];
  end

  assign fill_node_right[0] = 1'b1;
  assign fill_node_fits[0] = 1'b1;

  for (genvar level = 0; level < 7; level++) begin : g_fill_level
    assign fill_level_fits[level] = &fill_node_fits[(2 << level) - 1 : 1 << level];
    assign fill_level_checked[level] = fill_node_fits[(1 << level) + int'(node) % (1 << level)];
  end

  formal_invariant u_fill_leaf (
    .clk     (clk),
    .holds   (!settled || &fill_node_right[NODES-1:SLOTS]),
    .checked (!settled || fill_node_right[SLOTS + int'(slot)])
  );

  formal_invariant u_fill_node (
    .clk     (clk),
    .holds   (!settled || &fill_node_right[SLOTS-1:0]),
    .checked (!settled || fill_node_right[node])
  );

  formal_invariant u_filling_count (
    .clk     (clk),
    .holds   (!settled || fill_total[1] == 8'(window) + 8'(high_valid)),
    .checked (!settled || fill_total[1] == 8'(window) + 8'(high_valid))
  );

  formal_invariant u_fill_level6 (.clk (clk), .holds (!settled || fill_level_fits[6]), .checked (!settled || fill_level_checked[6]));
  formal_invariant u_fill_level5 (.clk (clk), .holds (!settled || fill_level_fits[5]), .checked (!settled || fill_level_checked[5]));
  formal_invariant u_fill_level4 (.clk (clk), .holds (!settled || fill_level_fits[4]), .checked (!settled || fill_level_checked[4]));
  formal_invariant u_fill_level3 (.clk (clk), .holds (!settled || fill_level_fits[3]), .checked (!settled || fill_level_checked[3]));
  formal_invariant u_fill_level2 (.clk (clk), .holds (!settled || fill_level_fits[2]), .checked (!settled || fill_level_checked[2]));
  formal_invariant u_fill_level1 (.clk (clk), .holds (!settled || fill_level_fits[1]), .checked (!settled || fill_level_checked[1]));
  formal_invariant u_fill_level0 (.clk (clk), .holds (!settled || fill_level_fits[0]), .checked (!settled || fill_level_checked[0]));

  // Allocation

  formal_invariant u_miss_free (
    .clk     (clk),
    .holds   (!settled || !miss || spare_any || unused_any),
    .checked (!settled || !miss || spare_any || unused_any)
  );

  formal_invariant u_take_single (.clk (clk), .holds (!settled || take_single), .checked (!settled || take_single));

endmodule

bind hwp_record record_invariants u_invariants (.*);
