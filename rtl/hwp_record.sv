// Record buffer and L1 link

module hwp_record
  import hwp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   flush,

  input  logic                   open_valid,
  input  logic [BIN_W-1:0]       open_bin,
  input  logic [LINE_W-1:0]      open_line,
  input  logic                   release_valid,
  input  logic [BIN_W-1:0]       release_bin,
  output logic [NUM_BINS-1:0]    bin_line_valid,
  output logic [NUM_BINS-1:0]    bin_line_early,
  output logic [NUM_BINS*SLOT_W-1:0] bin_slot,
  output logic                   early_missed,
  output logic [BIN_W-1:0]       early_bin,

  input  logic                   line_rd_valid,
  input  logic [SLOT_W-1:0]      line_rd_slot,
  output logic [LINE_BITS-1:0]   line_rd_data,

  output logic                   l1_req_valid,
  input  logic                   l1_req_ready,
  output logic [ADDR_W-1:0]      l1_req_addr,
  input  logic                   l1_rsp_valid,
  output logic                   l1_rsp_ready,
  input  logic [L1_DATA_W-1:0]   l1_rsp_data,

  input  logic                   bist_en,
  input  logic                   bist_cmd_valid,
  input  logic                   bist_cmd_write,
  input  logic [BIST_ADDR_W-1:0] bist_cmd_addr,
  input  logic                   bist_cmd_data,
  output logic [3:0]             bist_fail,

  output logic                   idle
);

  localparam int GRANULES = 4;
  localparam int OFFSET_W = ADDR_W - LINE_W;

  // Every filling slot is held by at least one bin, so at most NUM_BINS
  // fills are queued or outstanding at a time.
  localparam int FILLS = NUM_BINS;
  localparam int FILL_W = $clog2(FILLS);

  // lookup, first stage
  logic                    lookup_valid;
  logic [BIN_W-1:0]        lookup_bin;
  logic [LINE_W-1:0]       lookup_line;
  logic [SLOTS-1:0]        lookup_match;
  logic                    lookup_same;
  logic                    lookup_flushed;
  logic [NUM_BINS-1:0]     lookup_select;
  logic [NUM_BINS-1:0]     open_select;
  logic                    lookup_clk;

  // lookup, second stage
  logic [SLOTS-1:0]        hit_match;
  logic [SLOT_W-1:0]       match_index;
  logic                    match_any;
  logic                    found;
  logic                    miss;
  logic [SLOTS-1:0]        take_slot;
  logic [SLOT_W-1:0]       hit_index;
  logic                    hit_resident;
  logic [SLOTS-1:0]        first_spare;
  logic [SLOT_W-1:0]       spare_index;
  logic                    spare_any;
  logic [SLOTS-1:0]        first_unused;
  logic [SLOT_W-1:0]       unused_index;
  logic                    unused_any;
  logic [SLOTS-1:0]        free_slot;
  logic [SLOT_W-1:0]       free_index;
  logic [SLOTS-1:0]        alloc_slot;
  logic [SLOT_W-1:0]       slot_index;
  logic [SLOTS-1:0]        last_alloc;
  logic [SLOTS-1:0]        last_slot;
  logic [SLOT_W-1:0]       last_index;

  // slots
  logic [SLOTS-1:0]        slot_match;
  logic [SLOTS-1:0]        slot_resident;
  logic [SLOTS-1:0]        slot_spare;
  logic [SLOTS-1:0]        slot_unused;
  logic [SLOTS-1:0]        slot_drop;
  logic [SLOTS-1:0]        slot_done;
  logic                    fill_marked;
  logic [SLOT_W-1:0]       marked_slot;
  logic [LINE_W-1:0]       slot_tag [SLOTS];

  // bins
  logic [NUM_BINS-1:0]     bin_active;
  logic [NUM_BINS-1:0]     line_valid_next;
  logic                    early_resident;
  logic [SLOT_W-1:0]       slot_map [NUM_BINS];
  logic                    release_pending;
  logic [SLOT_W-1:0]       release_slot;
  logic [SLOT_W-1:0]       read_slot;

  // fill queue
  logic [SLOT_W-1:0]       fill_queue [FILLS];
  logic [FILL_W:0]         write_pointer;
  logic [FILL_W:0]         request_pointer;
  logic [FILLS-1:0]        request_select;
  logic [FILLS-1:0]        request_select_next;
  logic [SLOT_W-1:0]       queue_next;
  logic                    request_empty;
  logic                    request_last;
  logic [SLOT_W-1:0]       slot_on_load;
  logic [SLOT_W-1:0]       slot_on_hold;
  logic [FILL_W:0]         receive_pointer;
  logic                    high_arrived;
  logic [FILL_W:0]         receive_done;
  logic                    request_pending;
  logic                    request_load;
  logic [SLOT_W-1:0]       request_slot;
  logic [LINE_W-1:0]       request_line;
  logic                    request_clk;

  // response buffer
  logic                    arrive;
  logic                    arrive_low;
  logic                    arrive_high;
  logic                    receive_beat;
  logic                    receive_beat_next;
  logic [SLOT_W-1:0]       receive_slot;
  logic                    low_valid;
  logic                    low_valid_next;
  logic [SLOT_W-1:0]       low_slot;
  logic [L1_DATA_W-1:0]    low_data;
  logic                    low_clk;
  logic                    high_valid;
  logic                    high_valid_next;
  logic [SLOT_W-1:0]       high_slot;
  logic [L1_DATA_W-1:0]    high_data;
  logic                    high_clk;
  logic                    write_low;
  logic                    write_high;
  logic                    low_room;
  logic                    high_room;
  logic                    ready_next;

  // macros
  logic [GRANULES-1:0]     macro_ce;
  logic [GRANULES-1:0]     macro_we;
  logic [SLOT_W-1:0]       macro_addr [GRANULES];
  logic [GRANULE_BITS-1:0] macro_wdata [GRANULES];
  logic                    bist_wr_en;
  logic [SLOT_W-1:0]       bist_wr_addr;
  logic [GRANULE_BITS-1:0] bist_wr_data;
  logic                    bist_rd_en;
  logic [SLOT_W-1:0]       bist_rd_addr;
  logic                    bist_ce;
  logic [SLOT_W-1:0]       bist_addr;

  // register the opened line and its tag matches
  hwp_clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (open_valid),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_bin <= open_bin;
    lookup_line <= open_line;
    lookup_match <= slot_match;
  end

  // An open in the same cycle as a flush is taken as the older event: its
  // lookup sees the slots before the flush and a slot it allocates starts
  // stale. The next open forwards from this one only if no flush came
  // between them.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_same <= 1'b0;
      lookup_flushed <= 1'b0;
    end else begin
      lookup_valid <= open_valid;
      lookup_same <= open_valid && lookup_valid && !lookup_flushed && open_line == lookup_line;
      lookup_flushed <= flush;
    end
  end

  // register the lookup bin one-hot, for the forward of its slot
  assign open_select = {NUM_BINS{open_valid}} & (NUM_BINS'(1) << open_bin);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_select <= '0;
    end else begin
      lookup_select <= open_select;
    end
  end

  // drop a slot taken over in the last cycle, forward one it gave out
  assign hit_match = lookup_match & ~last_alloc;

  // encode the match, at most one live slot holds a line
  for (genvar bit_index = 0; bit_index < SLOT_W; bit_index++) begin : g_match_index
    logic [SLOTS-1:0] select;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select
      assign select[slot] = ((slot >> bit_index) & 1) != 0;
    end

    assign match_index[bit_index] = |(hit_match & select);
  end

  assign match_any = |hit_match;

  assign found = lookup_same || match_any;
  assign miss = lookup_valid && !found;
  assign take_slot = !lookup_valid ? '0 : lookup_same ? last_slot : hit_match;
  assign hit_index = lookup_same ? last_index : match_index;
  assign hit_resident = |(take_slot & slot_resident);

  // pick a free slot, a cached line only when nothing else is free
  hwp_record_first #(
    .WIDTH   (SLOTS),
    .INDEX_W (SLOT_W)
  ) u_spare_pick (
    .request (slot_spare),
    .grant   (first_spare),
    .index   (spare_index),
    .any     (spare_any)
  );

  hwp_record_first #(
    .WIDTH   (SLOTS),
    .INDEX_W (SLOT_W)
  ) u_unused_pick (
    .request (slot_unused),
    .grant   (first_unused),
    .index   (unused_index),
    .any     (unused_any)
  );

  assign free_slot = spare_any ? first_spare : first_unused;
  assign free_index = spare_any ? spare_index : unused_index;
  assign alloc_slot = miss ? free_slot : '0;
  assign slot_index = found ? hit_index : free_index;

  always_ff @(posedge clk) begin
    last_alloc <= alloc_slot;
    last_slot <= take_slot | alloc_slot;
    last_index <= slot_index;
  end

  // The count of a released bin's slot drops one cycle after the release,
  // which keeps the map read out of the count update. The slot is free
  // again before the binner can reopen that bin.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= slot_map[release_bin];
  end

  // slot array
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_drop[slot] = release_pending && release_slot == SLOT_W'(slot);
    assign slot_done[slot] = write_high && high_slot == SLOT_W'(slot);

    hwp_record_slot u_slot (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .flush       (flush),
      .open_line   (open_line),
      .match       (slot_match[slot]),
      .alloc       (alloc_slot[slot]),
      .alloc_stale (lookup_flushed),
      .alloc_line  (lookup_line),
      .take        (take_slot[slot]),
      .drop        (slot_drop[slot]),
      .fill_done   (slot_done[slot]),
      .tag         (slot_tag[slot]),
      .resident    (slot_resident[slot]),
      .spare       (slot_spare[slot]),
      .unused      (slot_unused[slot])
    );
  end

  // map bins to slots
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      slot_map[lookup_bin] <= slot_index;
    end
  end

  // A fill marks the bins on its slot one cycle after the write, which keeps
  // the line read that can hold the write out of the 32 bin flags. A bin that
  // joins the slot in the write cycle is active by then and is marked too.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_marked <= 1'b0;
    end else begin
      fill_marked <= write_high;
    end
  end

  always_ff @(posedge clk) begin
    marked_slot <= high_slot;
  end

  // work out the next line flags
  always_comb begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (release_valid && release_bin == BIN_W'(bin)) begin
        line_valid_next[bin] = 1'b0;
      end else if (lookup_valid && lookup_bin == BIN_W'(bin)) begin
        line_valid_next[bin] = hit_resident;
      end else if (fill_marked && bin_active[bin] && slot_map[bin] == marked_slot) begin
        line_valid_next[bin] = 1'b1;
      end else begin
        line_valid_next[bin] = bin_line_valid[bin];
      end
    end
  end

  // The early flags also mark the bin in the second cycle of its lookup, so
  // that the former can take a bin that closed as it opened in the cycle its
  // close arrives. The former drops that pick when the lookup reports below
  // that the line was not resident before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_active <= '0;
      bin_line_valid <= '0;
      bin_line_early <= '0;
    end else begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        if (release_valid && release_bin == BIN_W'(bin)) begin
          bin_active[bin] <= 1'b0;
        end else if (lookup_valid && lookup_bin == BIN_W'(bin)) begin
          bin_active[bin] <= 1'b1;
        end
      end
      bin_line_valid <= line_valid_next;
      bin_line_early <= line_valid_next | open_select;
    end
  end

  // report a lookup whose line was not resident in the cycle before it
  // A line written in that cycle counts as missed too, since the flags of
  // older bins on its slot rise only in the next cycle.
  assign early_resident = hit_resident && !(fill_marked && marked_slot == hit_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      early_missed <= 1'b0;
    end else begin
      early_missed <= lookup_valid && !early_resident;
    end
  end

  always_ff @(posedge clk) begin
    early_bin <= lookup_bin;
  end

  // queue fills in request order
  always_ff @(posedge clk) begin
    if (miss) begin
      fill_queue[write_pointer[FILL_W-1:0]] <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (miss) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // request register, the line read from the slot tag
  // The slot of the next request is read from the queue a cycle ahead, with
  // a one-hot copy of the request pointer, so that only the tag read is left
  // in front of the request register.
  // A request is loaded only into an empty request register, so the ready
  // input reaches the valid flop alone. Requests leave at most every other
  // cycle then, which still matches the two response beats of a line.
  assign request_pending = request_pointer != write_pointer && !bist_en;
  assign request_load = !l1_req_valid && request_pending;
  assign request_select_next = {request_select[FILLS-2:0], request_select[FILLS-1]};
  assign request_empty = write_pointer == request_pointer;
  assign request_last = write_pointer == request_pointer + 1'b1;

  always_comb begin
    queue_next = '0;
    for (int entry = 0; entry < FILLS; entry++) begin
      queue_next |= request_select_next[entry] ? fill_queue[entry] : '0;
    end
  end

  // take a new fill straight into the request slot when it is next
  // Both outcomes are formed first and the load, which follows the request
  // ready input, only selects between them.
  assign slot_on_load = (miss && request_last) ? free_index : queue_next;
  assign slot_on_hold = (miss && request_empty) ? free_index : request_slot;

  always_ff @(posedge clk) begin
    request_slot <= request_load ? slot_on_load : slot_on_hold;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_req_valid <= 1'b0;
      request_pointer <= '0;
      request_select <= FILLS'(1);
    end else begin
      if (request_load) begin
        l1_req_valid <= 1'b1;
        request_pointer <= request_pointer + 1'b1;
        request_select <= request_select_next;
      end else if (l1_req_ready) begin
        l1_req_valid <= 1'b0;
      end
    end
  end

  hwp_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (request_load),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line <= slot_tag[request_slot];
  end

  assign l1_req_addr = {request_line, OFFSET_W'(0)};

  // receive beats, low half first
  assign arrive = l1_rsp_valid && l1_rsp_ready;
  assign arrive_low = arrive && !receive_beat;
  assign arrive_high = arrive && receive_beat;
  assign receive_beat_next = receive_beat ^ arrive;

  // The pointer counts a completed line one cycle after its high beat, which
  // keeps the response valid input out of the pointer. The slot of the next
  // beat adds that pending step back.
  assign receive_done = receive_pointer + (FILL_W + 1)'(high_arrived);
  assign receive_slot = fill_queue[receive_done[FILL_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_beat <= 1'b0;
      high_arrived <= 1'b0;
      receive_pointer <= '0;
    end else begin
      receive_beat <= receive_beat_next;
      high_arrived <= arrive_high;
      receive_pointer <= receive_done;
    end
  end

  // The low beat feeds macros 0 and 1 and the high beat macros 2 and 3, so
  // the two halves wait and drain independently. A line read takes all four
  // macros and holds both halves for that cycle.
  assign write_low = low_valid && !line_rd_valid;
  assign write_high = high_valid && !line_rd_valid;
  assign low_valid_next = (low_valid && !write_low) || arrive_low;
  assign high_valid_next = (high_valid && !write_high) || arrive_high;

  // take the next beat only when both halves are free
  // The half of the next beat depends on a beat arriving in this cycle, so
  // both halves are asked for, which keeps the response valid input out of
  // the ready flop.
  assign low_room = !(low_valid && !write_low);
  assign high_room = !(high_valid && !write_high);
  assign ready_next = low_room && high_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      l1_rsp_ready <= 1'b0;
    end else begin
      low_valid <= low_valid_next;
      high_valid <= high_valid_next;
      l1_rsp_ready <= !bist_en && ready_next;
    end
  end

  hwp_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (arrive_low),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (low_clk)
  );

  hwp_clock_gate u_high_gate (
    .clk      (clk),
    .enable   (arrive_high),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= l1_rsp_data;
    low_slot <= receive_slot;
  end

  always_ff @(posedge high_clk) begin
    high_data <= l1_rsp_data;
    high_slot <= receive_slot;
  end

  // line macros, granule g in macro g
  // The former looks up the slot of the bin it reads, from the map below.
  assign read_slot = line_rd_slot;

  // forward the slot that a hit of the lookup maps
  // The slot of a miss is not forwarded, which keeps the free-slot pick out of
  // the line read address. The former drops a pick of a bin whose lookup
  // missed.
  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_map
    assign bin_slot[SLOT_W*bin +: SLOT_W] = lookup_select[bin] ? hit_index : slot_map[bin];
  end

  for (genvar granule = 0; granule < GRANULES; granule++) begin : g_macro
    localparam bit HIGH = granule >= GRANULES / 2;
    localparam int HALF = granule % (GRANULES / 2);

    assign macro_ce[granule] = line_rd_valid || (HIGH ? high_valid : low_valid);
    assign macro_we[granule] = !line_rd_valid;
    assign macro_addr[granule] = line_rd_valid ? read_slot : HIGH ? high_slot : low_slot;
    assign macro_wdata[granule] = HIGH ? high_data[HALF*GRANULE_BITS +: GRANULE_BITS]
                                       : low_data[HALF*GRANULE_BITS +: GRANULE_BITS];

    hwp_sram_64x256 u_sram (
      .clk        (clk),
      .ce         (macro_ce[granule]),
      .we         (macro_we[granule]),
      .addr       (macro_addr[granule]),
      .wdata      (macro_wdata[granule]),
      .rdata      (line_rd_data[granule*GRANULE_BITS +: GRANULE_BITS]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_wr_en),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wr_data)
    );
  end

  // memory BIST
  hwp_bist_stage #(
    .MACROS (GRANULES),
    .DATA_W (GRANULE_BITS),
    .DEPTH  (SLOTS),
    .ADDR_W (SLOT_W)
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
    .mem_rd_data (line_rd_data),
    .fail        (bist_fail)
  );

  assign bist_ce = bist_wr_en || bist_rd_en;
  assign bist_addr = bist_wr_en ? bist_wr_addr : bist_rd_addr;

  // idle when no lookup, request or fill is left
  assign idle = !open_valid && !lookup_valid && !release_pending
              && write_pointer == receive_done && !low_valid && !high_valid;

  // assertions
  logic [FILL_W:0] fills_waiting;
  logic [FILL_W:0] fills_accepted;

  assign fills_waiting = write_pointer - receive_done;
  assign fills_accepted = request_pointer - receive_done - (FILL_W + 1)'(l1_req_valid);

  assert property (@(posedge clk) disable iff (rst) miss |-> spare_any || unused_any);
  assert property (@(posedge clk) disable iff (rst) miss |-> fills_waiting < (FILL_W + 1)'(FILLS));
  assert property (@(posedge clk) disable iff (rst) arrive |-> fills_accepted != '0);
  assert property (@(posedge clk) disable iff (rst) open_valid |-> !bin_active[open_bin]);
  assert property (@(posedge clk) disable iff (rst) release_valid |-> bin_active[release_bin]);
  assert property (@(posedge clk) disable iff (rst) $onehot0(take_slot | alloc_slot));

endmodule
