// Wave packer testbench

module hwp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hwp_pkg::*;
  import hwp_ref::hwp_ref_model;
  import hwp_ref::line_t;
  import hwp_ref::line_data_t;
  import hwp_ref::granule_t;

  // The lane count is the design's default unless a build sets HWP_LANES.
`ifdef HWP_LANES
  localparam int LANES = `HWP_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int BEATS = beats(LANES);
  localparam int BEAT_BITS = beat_width(LANES);
  localparam int PORT_TO_B2 = 8;
  localparam int CLOSE_TO_BEAT = 6;
  localparam int STREAM_HITS = 6;
  localparam real SUSTAINED_MIN = 0.75 * LANES;
  localparam real REG_PERIOD_NS = 5.0;

  localparam logic [15:0] REG_BASE_LO = 16'h0000;
  localparam logic [15:0] REG_BASE_HI = 16'h0004;
  localparam logic [15:0] REG_STRIDE = 16'h0008;
  localparam logic [15:0] REG_TIMEOUT = 16'h000C;
  localparam logic [15:0] REG_FLUSH = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0014;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0018;
  localparam logic [15:0] REG_BIST_MASK = 16'h001C;
  localparam logic [15:0] REG_CONTROL = 16'h0020;

  // ports of the design
  logic                        clk;
  logic                        rst_n;
  logic [LANES-1:0]            hit_valid;
  logic [LANES-1:0]            hit_ready;
  logic [LANES*ATTR_W-1:0]     hit_attr;
  logic [LANES*TERMS_W-1:0]    hit_terms;
  logic                        l1_req_valid;
  logic                        l1_req_ready;
  logic [ADDR_W-1:0]           l1_req_addr;
  logic                        l1_rsp_valid;
  logic                        l1_rsp_ready;
  logic [L1_DATA_W-1:0]        l1_rsp_data;
  logic                        wave_valid;
  logic                        wave_first;
  logic                        wave_last;
  logic [BEAT_BITS-1:0]        wave_beat;
  logic [LANES-1:0]            wave_lane_valid;
  logic [SHADER_ID_W-1:0]      wave_shader_id;
  logic [DWORDS-1:0]           wave_uniform;
  logic [LANES*ATTR_W-1:0]     wave_attr;
  logic [LANES*ARGS_W-1:0]     wave_args;
  logic                        wave_credit;
  logic                        reg_clk;
  logic                        reg_rst_n;
  logic                        reg_req;
  logic                        reg_write;
  logic [REG_ADDR_W-1:0]       reg_addr;
  logic [REG_DATA_W-1:0]       reg_wdata;
  logic                        reg_ack;
  logic [REG_DATA_W-1:0]       reg_rdata;
  logic                        scan_en;
  logic                        test_mode;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        bist_en;
  logic                        bist_done;
  logic                        bist_fail;

`ifdef HWP_LANES
  hwp #(.LANES(LANES)) dut (.*);
`else
  hwp dut (.*);
`endif

  // run state
  string   test_name;
  int      seed;
  real     period_ns;
  longint  cycle;
  int      errors;
  longint  watchdog_cycles;

  // clocks
  initial begin
    realtime high;
    realtime low;
    clk = 1'b0;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  realtime clk_rise;

  always @(posedge clk)
    clk_rise = $realtime;

  // failures and watchdog
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    errors++;
    if (errors >= 12) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // L1 model state
  typedef struct {
    line_t  line;
    int     version;
    longint due;
  } l1_entry_t;

  l1_entry_t l1_queue[$];
  int        l1_version[line_t];
  bit        power_lines;
  int        l1_floor[line_t];
  int        l1_line_delay[line_t];
  int        l1_ready_pct;
  int        l1_rsp_pct;
  int        l1_delay_min;
  int        l1_delay_max;
  int        l1_beat;
  bit        l1_waiting;
  bit        l1_taken;
  logic [ADDR_W-1:0] l1_waiting_addr;

  // launcher and wave monitor state
  typedef struct {
    int                serial;
    int                position;
    logic [ATTR_W-1:0] attr;
    logic [ARGS_W-1:0] args;
  } lane_out_t;

  int        launcher_slots;
  int        credit_delay_min;
  int        credit_delay_max;
  bit        credit_hold;
  bit        credit_in_reset;
  int        credits_held;
  longint    credit_due[$];
  int        since_reset;

  bit        in_wave;
  int        last_beat;
  longint    wave_start;
  logic [SHADER_ID_W-1:0] wave_id_first;
  logic [DWORDS-1:0]      wave_uniform_first;
  lane_out_t wave_lanes[$];
  line_t     last_wave_line;
  int        last_wave_granule;
  bit        record_first_beat;
  longint    first_beat[int];
  longint    sent_cycle[int];
  longint    wave_lane_total[$];

  // register host state
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    int          ticket;
  } reg_request_t;

  int           host_slow;
  bit           host_busy;
  bit           host_abort;
  reg_request_t reg_requests[$];
  logic [31:0]  reg_results[int];
  int           reg_issued;
  int           reg_completed;

  // hits

  typedef struct {
    logic [ATTR_W-1:0]  attr;
    logic [TERMS_W-1:0] terms;
    int                 serial;
  } hit_t;

  typedef struct {
    logic [ATTR_W-1:0] attr;
    line_t             line;
    int                granule;
    int                version_low;
    longint            sent;
    int                position;
  } sent_t;

  hit_t   lane_queue[LANES][$];
  sent_t  outstanding[int];
  bit     known_line[line_t];
  int     next_serial;
  bit     present_new;
  int     valid_pct;
  bit     expect_ready_low;

  // generator state
  int     gen_mode;
  int     gen_lines;
  int     gen_records;
  int     gen_line_base;
  int     gen_next_line;
  int     gen_hits_min;
  int     gen_hits_max;
  int     gen_active[64];
  int     gen_left[64];
  int     lane_count[LANES];
  int     step_group[LANES];
  longint lane_start[LANES];

  // counters, cleared by clear_counters
  longint accepted;
  longint accepted_at_mark;
  longint waves_seen;
  longint beats_seen;
  longint lanes_seen;
  longint bins_seen;
  longint l1_requests;
  longint l1_beats;
  longint straddles_sent;
  longint last_transfer;
  int     predicted_waves;

  // shadow of the table registers
  logic [25:0]       staged_base_lo;
  logic [ADDR_W-1:0] table_base;
  logic [12:0]       table_stride;
  logic [15:0]       table_timeout;
  bit                written_lo;
  bit                written_hi;
  bit                written_stride;
  bit                status_straddle;
  bit                status_overlap;
  bit                status_refused;
  bit                control_enable;

  // encode the serial number in the primitive index, complemented on odd virus hits
  function automatic logic [31:0] encode_serial(input int serial, input bit complement);
    logic [30:0] value;
    value = 31'(serial);
    if (complement)
      return {1'b1, ~value};
    return {1'b0, value};
  endfunction

  function automatic int decode_serial(input logic [ATTR_W-1:0] attr);
    logic [30:0] value;
    value = attr[94:64];
    if (attr[95])
      value = ~value;
    return int'(value);
  endfunction

  // make a hit whose record index is index
  function automatic hit_t make_hit(input int unsigned index, input int style, input bit complement);
    hit_t hit;
    int unsigned ray;
    int unsigned multiplier;
    int unsigned geometry;
    int unsigned instance_term;
    int unsigned rest;
    int unsigned low;
    int unsigned high;
    hit.serial = next_serial;
    next_serial++;
    hit.attr = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (style == 1) begin
      // complementary patterns for the power workload
      hit.attr = complement ? ~{6{32'h5a5a_a5a5}} : {6{32'h5a5a_a5a5}};
      ray = complement ? 5 : 10;
      multiplier = complement ? 15 : 0;
      geometry = complement ? 32'haaaa : 32'h5555;
      rest = index - ray;
      instance_term = rest - multiplier * geometry;
    end else begin
      ray = $urandom_range(15);
      if (ray > index)
        ray = index;
      rest = index - ray;
      multiplier = $urandom_range(15);
      if (rest > 24'hffffff && multiplier * 16'hffff < rest - 24'hffffff)
        multiplier = 15;
      if (multiplier == 0) begin
        geometry = $urandom_range(16'hffff);
      end else begin
        high = rest / multiplier;
        if (high > 16'hffff)
          high = 16'hffff;
        low = 0;
        if (rest > 24'hffffff)
          low = (rest - 24'hffffff + multiplier - 1) / multiplier;
        geometry = (low >= high) ? high : low + ($urandom % (high - low + 1));
      end
      instance_term = rest - multiplier * geometry;
    end
    hit.attr[39:24] = geometry[15:0];
    hit.attr[95:64] = encode_serial(hit.serial, complement);
    hit.terms = {instance_term[23:0], multiplier[3:0], ray[3:0]};
    if (hwp_ref_model::record_index(hit.attr, hit.terms) != 25'(index))
      fail($sformatf("bench made index %0d instead of %0d", hwp_ref_model::record_index(hit.attr, hit.terms), index));
    return hit;
  endfunction

  // queue one hit on a lane
  task automatic send(input int lane, input int unsigned index);
    lane_queue[lane].push_back(make_hit(index, 0, 0));
  endtask

  // queue a hit whose attribute bits outside the index and serial fields are all value
  task automatic send_filled(input int lane, input int unsigned index, input bit value);
    hit_t hit;
    hit = make_hit(index, 0, 0);
    hit.attr[23:0] = {24{value}};
    hit.attr[63:40] = {24{value}};
    hit.attr[191:96] = {96{value}};
    lane_queue[lane].push_back(hit);
  endtask

  // position predictor for directed tests, one open bin per line
  typedef struct {
    bit   open;
    int   first_granule;
    int   up;
    int   down;
    logic [3:0] records;
  } pbin_t;

  pbin_t  pbins[line_t];
  bit     predict_on;

  // lanes of the bin being sent, for the position check
  typedef struct {
    int    serial;
    int    position;
    line_t line;
    int    granule;
  } bin_lane_t;

  bin_lane_t bin_lanes[$];
  bit        bin_started;
  longint    bins_checked;

  function automatic int line_version(input line_t line);
    if (l1_version.exists(line))
      return l1_version[line];
    return 0;
  endfunction

  // L1 content: the model's lines, or for the power workload lines whose two
  // records share a shader identifier, so that a bin leaves as one wave. The
  // argument halves of a response beat flip every beat and the identifier
  // halves every line.
  function automatic line_data_t memory_line(input line_t line, input int version);
    granule_t shader;
    granule_t args;
    if (!power_lines)
      return hwp_ref_model::line_content(line, version);
    shader = {8{32'h3c3c_c3c3}};
    args = {8{32'h9696_6969}};
    if (line[0])
      shader = ~shader;
    return {~args, shader, args, shader};
  endfunction

  function automatic void predict_close(input line_t line);
    if (pbins.exists(line) && pbins[line].open) begin
      predicted_waves += hwp_ref_model::group_count(hwp_ref_model::group_records(memory_line(line, line_version(line)),
                                                   pbins[line].records));
      pbins[line].open = 0;
    end
  endfunction

  function automatic void predict_close_all();
    foreach (pbins[line])
      predict_close(line);
  endfunction

  function automatic int predict_position(input line_t line, input int granule);
    int position;
    if (!pbins.exists(line) || !pbins[line].open) begin
      pbins[line].open = 1;
      pbins[line].first_granule = granule;
      pbins[line].up = 0;
      pbins[line].down = 0;
      pbins[line].records = '0;
    end
    if (granule == pbins[line].first_granule) begin
      position = pbins[line].up;
      pbins[line].up++;
    end else begin
      position = 31 - pbins[line].down;
      pbins[line].down++;
    end
    pbins[line].records[granule] = 1'b1;
    if (pbins[line].up + pbins[line].down == 32)
      predict_close(line);
    return position;
  endfunction

  // record an accepted hit
  function automatic void accept_hit(input hit_t hit);
    sent_t entry;
    logic [ADDR_W-1:0] address;
    address = hwp_ref_model::record_address(hit.attr, hit.terms, table_base, table_stride);
    entry.attr = hit.attr;
    entry.line = hwp_ref_model::line_of(address);
    entry.granule = hwp_ref_model::granule_of(address);
    entry.version_low = l1_floor.exists(entry.line) ? l1_floor[entry.line] : 0;
    entry.sent = cycle;
    entry.position = predict_on ? predict_position(entry.line, entry.granule) : -1;
    if (outstanding.exists(hit.serial))
      fail($sformatf("bench sent serial %0d twice", hit.serial));
    outstanding[hit.serial] = entry;
    if (record_first_beat)
      sent_cycle[hit.serial] = cycle;
    known_line[entry.line] = 1'b1;
    if (entry.granule == 3) begin
      straddles_sent++;
      status_straddle = 1'b1;
    end
    accepted++;
    last_transfer = cycle;
  endfunction

  // generate hits for a lane
  function automatic void generate_hit(input int lane);
    int k;
    int line;
    int record;
    int unsigned index;
    case (gen_mode)
      1: begin
        k = $urandom_range(gen_lines - 1);
        if (gen_left[k] <= 0) begin
          gen_active[k] = gen_next_line;
          gen_next_line++;
          gen_left[k] = $urandom_range(gen_hits_max, gen_hits_min);
        end
        gen_left[k]--;
        record = $urandom_range(gen_records - 1);
        index = (gen_line_base + gen_active[k]) * gen_records + record;
        lane_queue[lane].push_back(make_hit(index, 0, 0));
      end
      2: begin
        // bins filling in step: each lane owns a line and all advance together
        line = gen_line_base + LANES * step_group[lane] + lane;
        index = line * gen_records;
        lane_queue[lane].push_back(make_hit(index, 0, 0));
        lane_count[lane]++;
        if (lane_count[lane] % 32 == 0)
          step_group[lane]++;
      end
      3: begin
        // power workload: a new line every other cycle, complementary data hit to hit
        k = lane_count[lane];
        line = gen_line_base + k / 2;
        record = (lane + k) % 2;
        index = line * 2 + record;
        lane_queue[lane].push_back(make_hit(index, 1, k % 2));
        lane_count[lane]++;
      end
      4: begin
        // each lane on a line of its own, alternating between the line's records
        line = gen_line_base + lane;
        index = line * 2 + lane_count[lane] % gen_records;
        lane_queue[lane].push_back(make_hit(index, 0, 0));
        lane_count[lane]++;
      end
      default: ;
    endcase
  endfunction

  // hit driver
  always @(posedge clk) begin
    bit taken;
    hit_t hit;
    for (int lane = 0; lane < LANES; lane++) begin
      taken = 0;
      if (hit_valid[lane] && hit_ready[lane] && lane_queue[lane].size() > 0) begin
        if (!rst_n && !test_mode)
          fail($sformatf("hit taken on lane %0d at a clk edge while rst_n is low", lane));
        hit = lane_queue[lane].pop_front();
        accept_hit(hit);
        taken = 1;
      end
      if (gen_mode != 0 && present_new && cycle >= lane_start[lane])
        while (lane_queue[lane].size() < 2)
          generate_hit(lane);
      if (!hit_valid[lane] || taken) begin
        if (present_new && lane_queue[lane].size() > 0 &&
            (valid_pct >= 100 || $urandom_range(99) < valid_pct)) begin
          hit_valid[lane] <= 1'b1;
          hit_attr[lane*ATTR_W +: ATTR_W] <= lane_queue[lane][0].attr;
          hit_terms[lane*TERMS_W +: TERMS_W] <= lane_queue[lane][0].terms;
        end else begin
          hit_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // L1 model


  // rewrite a line in memory
  function automatic void l1_rewrite(input line_t line);
    l1_version[line] = line_version(line) + 1;
  endfunction

  // versions seen from now on must be at least the current ones
  function automatic void l1_flush_floor();
    foreach (l1_version[line])
      l1_floor[line] = l1_version[line];
  endfunction

  always @(posedge clk) begin
    l1_entry_t entry;
    line_data_t data;
    if (!rst_n) begin
      l1_queue.delete();
      l1_beat = 0;
      l1_waiting = 0;
      l1_taken = 0;
      l1_req_ready <= 1'b0;
      l1_rsp_valid <= 1'b0;
    end else begin
      // requests
      if (l1_waiting && !(l1_req_valid && l1_req_addr == l1_waiting_addr))
        fail($sformatf("L1 request %h withdrawn before it was taken", l1_waiting_addr));
      l1_waiting = 0;
      if (l1_taken && l1_req_valid)
        fail("l1_req_valid high in the cycle after a transfer");
      l1_taken = l1_req_valid && l1_req_ready;
      if (l1_req_valid && l1_req_ready) begin
        entry.line = l1_req_addr[47:7];
        if (l1_req_addr[6:0] != 7'd0)
          fail($sformatf("L1 request address %h is not 128-byte aligned", l1_req_addr));
        if (!known_line.exists(entry.line))
          fail($sformatf("L1 request for line %h that no hit uses", entry.line));
        entry.version = line_version(entry.line);
        entry.due = cycle + $urandom_range(l1_delay_max, l1_delay_min);
        if (l1_line_delay.exists(entry.line))
          entry.due = cycle + l1_line_delay[entry.line];
        l1_queue.push_back(entry);
        l1_requests++;
      end else if (l1_req_valid) begin
        l1_waiting = 1;
        l1_waiting_addr = l1_req_addr;
      end
      l1_req_ready <= (l1_ready_pct >= 100 || $urandom_range(99) < l1_ready_pct);

      // responses, two beats a line, low half first
      if (l1_rsp_valid && l1_rsp_ready) begin
        l1_beats++;
        if (l1_beat == 1)
          void'(l1_queue.pop_front());
        l1_beat = 1 - l1_beat;
      end
      if (l1_rsp_valid && !l1_rsp_ready) begin
        l1_rsp_valid <= 1'b1;
      end else if (l1_queue.size() > 0 && l1_queue[0].due <= cycle &&
                   (l1_rsp_pct >= 100 || $urandom_range(99) < l1_rsp_pct)) begin
        data = memory_line(l1_queue[0].line, l1_queue[0].version);
        l1_rsp_valid <= 1'b1;
        l1_rsp_data <= l1_beat == 0 ? data[511:0] : data[1023:512];
      end else begin
        l1_rsp_valid <= 1'b0;
      end
    end
  end

  // launcher model and wave monitor

  // The first record of a bin fills positions upward from 0 and the other
  // records fill them downward from 31, so each set is one contiguous run.
  function automatic void check_bin_positions();
    int first_granule;
    int up;
    int down;
    line_t line;
    bit taken[32];
    foreach (taken[p])
      taken[p] = 1'b0;
    if (bin_lanes.size() == 0)
      return;
    first_granule = -1;
    foreach (bin_lanes[i])
      if (bin_lanes[i].position == 0) begin
        first_granule = bin_lanes[i].granule;
        line = bin_lanes[i].line;
      end
    if (first_granule < 0) begin
      bin_lanes.delete();
      return;
    end
    up = 0;
    down = 0;
    foreach (bin_lanes[i])
      if (bin_lanes[i].granule == first_granule)
        up++;
      else
        down++;
    foreach (bin_lanes[i]) begin
      if (bin_lanes[i].line != line)
        fail($sformatf("bin of line %h also holds serial %0d of line %h",
                       line, bin_lanes[i].serial, bin_lanes[i].line));
      if (taken[bin_lanes[i].position])
        fail($sformatf("bin of line %h has position %0d twice", line, bin_lanes[i].position));
      taken[bin_lanes[i].position] = 1'b1;
      if (bin_lanes[i].granule == first_granule && bin_lanes[i].position >= up)
        fail($sformatf("serial %0d of the first record (granule %0d) at position %0d, bin has %0d up and %0d down",
                       bin_lanes[i].serial, first_granule, bin_lanes[i].position, up, down));
      if (bin_lanes[i].granule != first_granule && bin_lanes[i].position < 32 - down)
        fail($sformatf("serial %0d of granule %0d at position %0d, first granule %0d, bin has %0d up and %0d down",
                       bin_lanes[i].serial, bin_lanes[i].granule, bin_lanes[i].position,
                       first_granule, up, down));
    end
    bins_checked++;
    bin_lanes.delete();
  endfunction

  // check one finished wave against the model
  task automatic check_wave();
    line_t line;
    int granule;
    int low_version;
    int high_version;
    int version;
    bit found;
    bit match;
    line_data_t data;
    logic [3:0] records;
    int lowest;
    sent_t entry;
    logic [DWORDS-1:0] flags;
    low_version = 0;
    records = '0;
    lowest = 4;
    foreach (wave_lanes[i]) begin
      if (!outstanding.exists(wave_lanes[i].serial)) begin
        fail($sformatf("wave lane at position %0d carries serial %0d, never sent or already out",
                       wave_lanes[i].position, wave_lanes[i].serial));
        return;
      end
      entry = outstanding[wave_lanes[i].serial];
      if (i == 0)
        line = entry.line;
      if (entry.line != line)
        fail($sformatf("wave mixes lines %h and %h", line, entry.line));
      if (entry.attr != wave_lanes[i].attr)
        fail($sformatf("attributes of serial %0d changed", wave_lanes[i].serial));
      if (entry.position >= 0 && entry.position != wave_lanes[i].position)
        fail($sformatf("serial %0d (line %h granule %0d) at position %0d, expected %0d",
                       wave_lanes[i].serial, entry.line, entry.granule,
                       wave_lanes[i].position, entry.position));
      if (entry.version_low > low_version)
        low_version = entry.version_low;
      records[entry.granule] = 1'b1;
      if (entry.granule < lowest)
        lowest = entry.granule;
    end
    if (wave_lanes.size() == 0)
      return;

    // find the line version the wave was built from
    high_version = line_version(line);
    found = 0;
    for (version = high_version; version >= low_version && !found; version--) begin
      data = memory_line(line, version);
      match = 1;
      foreach (wave_lanes[i])
        if (hwp_ref_model::shader_id(data, outstanding[wave_lanes[i].serial].granule) != wave_shader_id)
          match = 0;
      if (match)
        found = 1;
    end
    if (!found) begin
      data = memory_line(line, high_version);
      fail($sformatf("wave shader id %h does not match line %h records %b (expected %h for granule %0d)",
                     wave_shader_id[63:0], line, records, hwp_ref_model::shader_id(data, lowest), lowest));
    end else begin
      foreach (wave_lanes[i]) begin
        granule = outstanding[wave_lanes[i].serial].granule;
        if (wave_lanes[i].args != hwp_ref_model::record_args(data, granule))
          fail($sformatf("serial %0d at position %0d: arguments %h, expected %h (granule %0d)",
                         wave_lanes[i].serial, wave_lanes[i].position, wave_lanes[i].args[63:0],
                         hwp_ref_model::record_args(data, granule), granule));
      end
      flags = hwp_ref_model::uniform_flags(data, records);
      if (flags != wave_uniform)
        fail($sformatf("wave uniform %b, expected %b (line %h records %b)",
                       wave_uniform, flags, line, records));
    end

    // collect the lanes of the bin; the wave holding position 0 starts a bin
    foreach (wave_lanes[i])
      if (wave_lanes[i].position == 0) begin
        check_bin_positions();
        bin_started = 1;
      end
    if (!bin_started)
      fail("wave sent before the first wave of its bin");
    foreach (wave_lanes[i]) begin
      bin_lane_t bin_lane;
      bin_lane.serial = wave_lanes[i].serial;
      bin_lane.position = wave_lanes[i].position;
      bin_lane.line = outstanding[wave_lanes[i].serial].line;
      bin_lane.granule = outstanding[wave_lanes[i].serial].granule;
      bin_lanes.push_back(bin_lane);
    end

    // retire the hits
    foreach (wave_lanes[i]) begin
      if (record_first_beat)
        first_beat[wave_lanes[i].serial] = wave_start;
      outstanding.delete(wave_lanes[i].serial);
    end
    if (line != last_wave_line || lowest <= last_wave_granule)
      bins_seen++;
    last_wave_line = line;
    last_wave_granule = lowest;
    waves_seen++;
    lanes_seen += wave_lanes.size();
    wave_lane_total.push_back(wave_lanes.size());
  endtask

  always @(posedge clk) begin
    lane_out_t lane_out;
    bit any_lane;
    if (!rst_n) begin
      wave_credit <= credit_in_reset;
      credits_held = 0;
      credit_due.delete();
      since_reset = 0;
      in_wave = 0;
      wave_lanes.delete();
      bin_lanes.delete();
      bin_started = 0;
    end else begin
      if (since_reset < 1000)
        since_reset++;
      if (bist_en && wave_valid)
        fail("wave_valid during BIST");

      // wave beats
      if (wave_valid) begin
        if (wave_first) begin
          if (in_wave)
            fail("wave_first inside a wave");
          if (credits_held == 0)
            fail("wave started without a credit (launcher overrun)");
          else
            credits_held--;
          in_wave = 1;
          wave_start = cycle;
          wave_id_first = wave_shader_id;
          wave_uniform_first = wave_uniform;
          wave_lanes.delete();
        end else begin
          if (!in_wave)
            fail("wave beat without wave_first");
          if (32'(wave_beat) <= last_beat)
            fail($sformatf("wave_beat %0d after %0d", wave_beat, last_beat));
          if (wave_shader_id != wave_id_first)
            fail("wave_shader_id changed within a wave");
          if (wave_uniform != wave_uniform_first)
            fail("wave_uniform changed within a wave");
        end
        last_beat = 32'(wave_beat);
        beats_seen++;
        any_lane = 0;
        for (int j = 0; j < LANES; j++) begin
          if (wave_lane_valid[j]) begin
            any_lane = 1;
            lane_out.position = LANES * int'(wave_beat) + j;
            lane_out.attr = wave_attr[j*ATTR_W +: ATTR_W];
            lane_out.args = wave_args[j*ARGS_W +: ARGS_W];
            lane_out.serial = decode_serial(lane_out.attr);
            wave_lanes.push_back(lane_out);
          end
        end
        if (!any_lane)
          fail($sformatf("wave beat %0d with no valid lane", wave_beat));
        if (wave_last) begin
          if (in_wave) begin
            check_wave();
            credit_due.push_back(cycle + $urandom_range(credit_delay_max, credit_delay_min));
          end
          in_wave = 0;
        end
      end else if (in_wave) begin
        fail("gap between beats of a wave");
        in_wave = 0;
      end

      // credits: the one sampled at this edge counts for later waves, but
      // not a pulse that the launcher drove in reset
      if (wave_credit && since_reset > 1)
        credits_held++;
      if (since_reset == 7)
        for (int i = 0; i < launcher_slots; i++)
          credit_due.push_back(cycle);
      if (since_reset >= 7 && !credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        wave_credit <= 1'b1;
      end else begin
        wave_credit <= 1'b0;
      end
    end
  end

  // ports quiet in reset and while required
  bit rst_seen;

  // In test mode the outputs follow the reset from the first edge after the
  // fall, and in normal operation from the fall itself.
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && !test_mode && {hit_ready, l1_req_valid, l1_rsp_ready, wave_valid} !== '0)
      fail($sformatf("hit_ready %b, l1_req_valid %b, l1_rsp_ready %b, wave_valid %b just after rst_n fell",
                     hit_ready, l1_req_valid, l1_rsp_ready, wave_valid));
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (rst_seen || !test_mode) begin
        if (hit_ready != '0)
          fail("hit_ready high in reset");
        if (l1_rsp_ready)
          fail("l1_rsp_ready high in reset");
        if (l1_req_valid)
          fail("l1_req_valid high in reset");
        if (wave_valid)
          fail("wave_valid high in reset");
      end
      rst_seen = 1;
    end else begin
      rst_seen = 0;
      if ($isunknown({hit_ready, l1_req_valid, l1_rsp_ready, wave_valid, bist_done}))
        fail("unknown value on a control output");
      if (expect_ready_low && hit_ready != '0)
        fail($sformatf("hit_ready %b while it must stay low", hit_ready));
      if (bist_en && (l1_req_valid || l1_rsp_ready || hit_ready != '0))
        fail("functional port active during BIST");
    end
  end

  // register host

  always @(posedge reg_clk) begin
    if (reg_rst_n && !host_busy) begin
      reg_addr <= 16'($urandom);
      reg_wdata <= $urandom;
      reg_write <= 1'($urandom);
    end
  end

  task automatic host_pause();
    if (host_slow > 0)
      repeat ($urandom_range(host_slow)) @(posedge reg_clk);
  endtask

  // access server
  // One process performs every access, so the handshake exists once in the
  // compiled bench however many sequences ask for an access.
  bit          host_request;
  bit          host_done;
  bit          host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;

  initial begin
    int waited;
    host_request = 0;
    host_done = 0;
    forever begin
      wait (host_request);
      host_busy = 1;
      host_abort = 0;
      @(posedge reg_clk);
      reg_req <= 1'b1;
      reg_write <= host_write;
      reg_addr <= host_addr;
      reg_wdata <= host_wdata;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!reg_ack && waited < 400 && !host_abort);
      if (host_abort) begin
        reg_req <= 1'b0;
        host_busy = 0;
        host_rdata = 'x;
      end else begin
        if (!reg_ack)
          fail($sformatf("no reg_ack for %s of %h", host_write ? "write" : "read", host_addr));
        host_rdata = reg_rdata;
        host_pause();
        if (reg_ack && reg_rdata != host_rdata && !host_write)
          fail("reg_rdata changed while reg_ack was high");
        reg_req <= 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack && waited < 400);
        if (reg_ack)
          fail($sformatf("reg_ack stuck high after access of %h", host_addr));
        host_pause();
        host_busy = 0;
        if (host_write)
          shadow_write(host_addr, host_wdata);
      end
      host_done = 1;
      wait (!host_request);
      host_done = 0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_request = 1;
    wait (host_done);
    rdata = host_rdata;
    host_request = 0;
    wait (!host_done);
  endtask

  // follow the register file
  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
    case (addr)
      REG_BASE_LO: begin
        staged_base_lo = data[31:6];
        written_lo = 1;
      end
      REG_BASE_HI: begin
        table_base = {data[15:0], staged_base_lo, 6'd0};
        written_hi = 1;
      end
      REG_STRIDE: begin
        table_stride = {data[12:5], 5'd0};
        written_stride = 1;
        if (table_stride < 64)
          status_overlap = 1;
      end
      REG_TIMEOUT: table_timeout = data[15:0];
      REG_FLUSH: begin
        if (data[0]) begin
          l1_flush_floor();
          predict_close_all();
        end
      end
      REG_STATUS: begin
        if (data[1])
          status_straddle = 0;
        if (data[2])
          status_overlap = 0;
        if (data[3])
          status_refused = 0;
      end
      REG_CONTROL: begin
        if (data[0] && !(written_lo && written_hi && written_stride))
          status_refused = 1;
        else
          control_enable = data[0];
      end
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    staged_base_lo = '0;
    table_base = '0;
    table_stride = '0;
    table_timeout = 16'h0100;
    written_lo = 0;
    written_hi = 0;
    written_stride = 0;
    status_overlap = 0;
    status_straddle = 0;
    status_refused = 0;
    control_enable = 0;
  endfunction

  // one process performs every access, so the handshake is built once
  initial begin
    reg_request_t request;
    logic [31:0] data;
    forever begin
      while (reg_requests.size() == 0)
        @(posedge reg_clk);
      request = reg_requests.pop_front();
      reg_access(request.write, request.addr, request.data, data);
      reg_results[request.ticket] = data;
      reg_completed = request.ticket;
    end
  end

  task automatic reg_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    reg_request_t request;
    reg_issued++;
    request.write = write;
    request.addr = addr;
    request.data = wdata;
    request.ticket = reg_issued;
    reg_requests.push_back(request);
    while (reg_completed < request.ticket)
      @(posedge reg_clk);
    rdata = reg_results[request.ticket];
    reg_results.delete(request.ticket);
  endtask

  task automatic reg_write_value(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1, addr, data, unused);
  endtask

  task automatic reg_read_value(input logic [15:0] addr, output logic [31:0] data);
    reg_transfer(0, addr, 32'h0, data);
  endtask

  // expected read value of a register, IDLE bit given by the caller
  function automatic logic [31:0] expected_read(input logic [15:0] addr, input bit idle);
    case (addr)
      REG_BASE_LO: return {staged_base_lo, 6'd0};
      REG_BASE_HI: return {16'd0, table_base[47:32]};
      REG_STRIDE: return {19'd0, table_stride};
      REG_TIMEOUT: return {16'd0, table_timeout};
      REG_STATUS: return {27'd0, written_lo && written_hi && written_stride, status_refused,
                          status_overlap, status_straddle, idle};
      REG_CONTROL: return {31'd0, control_enable};
      default: return 32'd0;
    endcase
  endfunction

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read_value(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic reg_check(input logic [15:0] addr, input bit idle = 1);
    reg_expect(addr, expected_read(addr, idle));
  endtask

  // protocol of the register port
  logic reg_req_seen;
  logic reg_ack_seen;
  int   reg_reset_edges;
  int   core_reset_edges;

  // An access performed just before a core reset may still raise reg_ack
  // through the synchronizers, so a rise counts only after four edges.
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_edges > 0 && reg_ack !== 1'b0)
        fail("reg_ack high while the register port is in reset");
      reg_reset_edges++;
    end else begin
      reg_reset_edges = 0;
    end
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 4 && reg_ack && !reg_ack_seen)
      fail("reg_ack rose while the core was in reset");
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n && !host_abort) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && reg_ack_seen && reg_req_seen)
        fail("reg_ack fell while reg_req was high");
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
    end
    reg_req_seen <= reg_req;
    reg_ack_seen <= reg_ack;
  end

  // sequences

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clear_counters();
    accepted = 0;
    waves_seen = 0;
    beats_seen = 0;
    lanes_seen = 0;
    bins_seen = 0;
    l1_requests = 0;
    l1_beats = 0;
    straddles_sent = 0;
    predicted_waves = 0;
    wave_lane_total.delete();
  endtask

  function automatic void drop_bench_state();
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    outstanding.delete();
    pbins.delete();
    l1_floor.delete();
    l1_line_delay.delete();
  endfunction

  // drive the reset pins between clock edges, as an asynchronous source would
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    outstanding.delete();
    pbins.delete();
    known_line.delete();
    shadow_reset();
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
  endtask

  task automatic release_reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // take back every hit not yet accepted
  task automatic withdraw_hits();
    present_new = 0;
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    @(posedge clk);
    hit_valid <= '0;
    @(posedge clk);
    present_new = 1;
  endtask

  // core reset alone; the L1 model and launcher follow it
  task automatic core_reset(input int length = 12);
    assert_core_reset();
    cycles(length);
    release_core_reset();
  endtask

  task automatic full_reset();
    gen_mode = 0;
    present_new = 1;
    drop_bench_state();
    assert_core_reset();
    assert_reg_reset();
    repeat (3) @(posedge reg_clk);
    shadow_reset();
    release_core_reset();
    release_reg_reset();
    repeat (2) @(posedge reg_clk);
    cycles(10);
  endtask

  task automatic program_table(input logic [47:0] base, input int stride, input int timeout);
    reg_write_value(REG_BASE_LO, base[31:0]);
    reg_write_value(REG_BASE_HI, {16'd0, base[47:32]});
    reg_write_value(REG_STRIDE, stride);
    reg_write_value(REG_TIMEOUT, timeout);
    reg_write_value(REG_CONTROL, 1);
    if (!control_enable)
      fail("ENABLE refused after the table was written");
  endtask

  task automatic configure_l1(input int ready_pct, input int rsp_pct, input int delay_min,
                              input int delay_max);
    l1_ready_pct = ready_pct;
    l1_rsp_pct = rsp_pct;
    l1_delay_min = delay_min;
    l1_delay_max = delay_max;
  endtask

  task automatic configure_launcher(input int slots, input int delay_min, input int delay_max);
    launcher_slots = slots;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
  endtask

  // start generated traffic
  task automatic start_traffic(input int mode, input int lines, input int records,
                               input int line_base, input int hits_min, input int hits_max);
    gen_lines = lines;
    gen_records = records;
    gen_line_base = line_base;
    gen_next_line = 0;
    gen_hits_min = hits_min;
    gen_hits_max = hits_max;
    for (int k = 0; k < 64; k++)
      gen_left[k] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      step_group[lane] = 0;
    end
    gen_mode = mode;
  endtask

  function automatic int queued_hits();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += lane_queue[lane].size();
    return count;
  endfunction

  // stop generating; hits already presented and directed hits still go in
  task automatic stop_traffic();
    int waited;
    if (gen_mode != 0)
      for (int lane = 0; lane < LANES; lane++)
        while (lane_queue[lane].size() > 1)
          void'(lane_queue[lane].pop_back());
    gen_mode = 0;
    waited = 0;
    while (waited < 4000 && (hit_valid != '0 || queued_hits() > 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      fail("hits presented were never taken");
  endtask

  // wait for every queued hit to be taken
  task automatic wait_sent(input int limit = 4000);
    int waited;
    waited = 0;
    while (waited < limit && (hit_valid != '0 || queued_hits() > 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("queued hits not taken after %0d cycles", limit));
  endtask

  // wait until every accepted hit has come out
  task automatic wait_out(input int limit);
    int waited;
    waited = 0;
    while (outstanding.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // flush and wait until everything sent has come out and the packer is idle
  task automatic drain(input int limit = 6000);
    logic [31:0] status;
    int tries;
    stop_traffic();
    cycles(40);
    tries = 0;
    while (outstanding.size() > 0 && tries < 4) begin
      reg_write_value(REG_FLUSH, 1);
      wait_out(limit);
      tries++;
    end
    if (outstanding.size() > 0) begin
      foreach (outstanding[serial]) begin
        fail($sformatf("serial %0d (line %h granule %0d, sent at cycle %0d) never came out",
                       serial, outstanding[serial].line, outstanding[serial].granule,
                       outstanding[serial].sent));
        break;
      end
      fail($sformatf("%0d accepted hits never came out", outstanding.size()));
    end
    cycles(40);
    tries = 0;
    do begin
      reg_read_value(REG_STATUS, status);
      tries++;
    end while (!status[0] && tries < 5);
    if (!status[0])
      fail("STATUS.IDLE low after drain");
    check_bin_positions();
    if (l1_queue.size() > 0)
      fail("L1 responses left over after drain");
    if (in_wave)
      fail("wave still open after drain");
  endtask

  // check the predicted number of waves after a drain
  task automatic check_predicted_waves(input string where);
    predict_close_all();
    if (waves_seen != predicted_waves)
      fail($sformatf("%s: %0d waves, expected %0d", where, waves_seen, predicted_waves));
  endtask

  function automatic longint outstanding_sent(input int serial);
    if (outstanding.exists(serial))
      return outstanding[serial].sent;
    return sent_cycle.exists(serial) ? sent_cycle[serial] : 0;
  endfunction

  function automatic line_t line_at(input int unsigned index);
    hit_t probe;
    probe.attr = '0;
    probe.terms = {index[23:0], 8'd0};
    return hwp_ref_model::line_of(hwp_ref_model::record_address(probe.attr, probe.terms, table_base, table_stride));
  endfunction

  // runs

  // a few hits on a few lines, closed by the default-sized timeout, then by a flush
  task automatic run_smoke();
    int line;
    watchdog_cycles = cycle + 20000;
    configure_launcher(4, 1, 4);
    full_reset();
    configure_l1(100, 100, 8, 16);
    reg_check(REG_TIMEOUT);
    reg_check(REG_CONTROL);
    program_table(48'h0012_3456_7880, 64, 256);
    predict_on = 1;

    // send hits; each line keeps to one lane so its order is known
    $display("hwp_tb: smoke hits on six lines");
    for (int i = 0; i < 60; i++) begin
      line = $urandom_range(5);
      send(line % LANES, (1000 + line) * 2 + $urandom_range(1));
    end
    for (int i = 0; i < 40; i++)
      send(1, 1006 * 2);
    wait_sent();
    cycles(20);
    reg_check(REG_STATUS, 0);

    // let the timeout close the bins
    wait_out(600);
    if (outstanding.size() > 0)
      fail($sformatf("%0d hits not out after the timeout", outstanding.size()));
    check_predicted_waves("smoke timeout");

    // second burst, closed by a flush
    for (int i = 0; i < 30; i++) begin
      line = $urandom_range(3);
      send(line, (1100 + line) * 2 + $urandom_range(1));
    end
    wait_sent();
    cycles(40);
    drain();
    check_predicted_waves("smoke flush");
    $display("hwp_tb: smoke %0d hits in %0d waves", accepted, waves_seen);
  endtask

  // all lanes valid every cycle on a realistic spread of lines
  task automatic run_sustained();
    longint start_cycle;
    longint start_accepted;
    real rate;
    watchdog_cycles = cycle + 40000;
    configure_launcher(4, 1, 3);
    full_reset();
    configure_l1(100, 100, 20, 40);
    program_table(48'h0000_4000_0000, 64, 512);

    $display("hwp_tb: sustained warm-up");
    start_traffic(1, 16, 2, 0, 48, 96);
    cycles(500);
    start_cycle = cycle;
    start_accepted = accepted;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(1800);

    // bins filling in step
    $display("hwp_tb: sustained in-step section");
    start_traffic(2, 0, 2, 100000, 0, 0);
    cycles(500);
    rate = real'(accepted - start_accepted) / real'(cycle - start_cycle);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("hwp_tb: %0d hits in %0d cycles", accepted - start_accepted, cycle - start_cycle);
    $display("FIGURE sustained_hits_per_cycle %0.3f", rate);
    $display("FIGURE hit_lanes %0d", LANES);
    if (rate < SUSTAINED_MIN)
      fail($sformatf("sustained rate %0.3f hits a cycle is below %0.2f", rate, SUSTAINED_MIN));
    drain();
  endtask

  // lanes on lines of their own, each starting a fixed number of cycles after
  // the lane below, with one and with two records a line
  task automatic run_staggered();
    localparam int SPACING_MAX = 17;
    localparam int WARM_UP = 200;
    localparam int WINDOW = 1000;
    longint start_cycle;
    longint start_accepted;
    real rate;
    real worst;
    int below;
    watchdog_cycles = cycle + 150000;
    worst = real'(LANES);
    below = 0;
    for (int records = 1; records <= 2; records++) begin
      for (int spacing = 0; spacing <= SPACING_MAX; spacing++) begin
        configure_launcher(64, 1, 4);
        full_reset();
        configure_l1(100, 100, 3, 30);
        program_table(48'h0000_5000_0000, 64, 16'hffff);
        predict_on = 1;
        clear_counters();

        // start lane i at spacing x i cycles
        for (int lane = 0; lane < LANES; lane++)
          lane_start[lane] = cycle + 2 + lane * spacing;
        start_traffic(4, 0, records, 3000 + 8 * spacing, 0, 0);
        cycles(2 + (LANES - 1) * spacing + WARM_UP);

        // measure with every lane offering
        start_cycle = cycle;
        start_accepted = accepted;
        cycles(WINDOW);
        rate = real'(accepted - start_accepted) / real'((cycle - start_cycle) * LANES);
        $display("hwp_tb: %0d lanes, %0d record(s) a line, %2d cycles apart: %0.3f hits a cycle a lane",
                 LANES, records, spacing, rate);
        if (rate < worst)
          worst = rate;
        if (rate < 0.75)
          below++;

        // every accepted hit comes out at its predicted position
        drain();
        check_predicted_waves($sformatf("%0d records, spacing %0d", records, spacing));
        predict_on = 0;
      end
    end
    foreach (lane_start[lane])
      lane_start[lane] = 0;
    $display("FIGURE staggered_worst_hits_per_cycle_per_lane %0.3f", worst);
    if (below > 0)
      fail($sformatf("%0d of %0d spacings below 0.75 hits a cycle a lane, worst %0.3f",
                     below, 2 * (SPACING_MAX + 1), worst));
  endtask

  // close a resident bin by its 32nd hit and time its first beat
  task automatic close_resident(input int unsigned index, input int lane, input int preload,
                                output int latency);
    int serial;
    longint close_cycle;
    int waited;
    for (int i = 0; i < preload; i++)
      send(lane, index);
    wait_sent();
    cycles(30);
    serial = next_serial;
    send(lane, index);
    wait_sent();
    close_cycle = outstanding[serial].sent + PORT_TO_B2;
    waited = 0;
    while (!first_beat.exists(serial) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    latency = first_beat.exists(serial) ? int'(first_beat[serial] - close_cycle) : 9999;
    $display("hwp_tb: bin of index %0d closed at cycle %0d, first beat after %0d cycles",
             index, close_cycle, latency);
    check_latency($sformatf("full bin of index %0d", index), latency);
  endtask

  // hold a close-to-beat time of a resident bin to the limit
  function automatic void check_latency(input string what, input int latency);
    if (latency < 0)
      fail($sformatf("%s: first beat before the bin could have closed", what));
    if (latency > CLOSE_TO_BEAT)
      fail($sformatf("%s: first beat %0d cycles after the close, limit %0d", what, latency, CLOSE_TO_BEAT));
  endfunction

  // wait for the first beat of a hit's wave
  task automatic wait_first_beat(input int serial, input int limit);
    int waited;
    waited = 0;
    while (!first_beat.exists(serial) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!first_beat.exists(serial))
      fail($sformatf("no wave with serial %0d after %0d cycles", serial, limit));
  endtask

  // close a bin of one hit on a resident line by its timeout and time its first beat
  task automatic close_timeout(input int unsigned index, input int lane, input int timeout,
                               output int latency);
    int serial;
    longint close_cycle;

    // the first bin fetches the line and closes by the same timeout
    send(lane, index);
    wait_sent();
    wait_out(300);
    cycles(30);

    serial = next_serial;
    send(lane, index);
    wait_sent();
    close_cycle = outstanding_sent(serial) + PORT_TO_B2 + (timeout > 0 ? timeout : 1);
    wait_first_beat(serial, 300);
    latency = first_beat.exists(serial) ? int'(first_beat[serial] - close_cycle) : 9999;
    $display("hwp_tb: BIN_TIMEOUT %0d on lane %0d, closed at cycle %0d, first beat after %0d cycles",
             timeout, lane, close_cycle, latency);
    check_latency($sformatf("BIN_TIMEOUT %0d", timeout), latency);
  endtask

  // Bins 1 to 8 wait open on resident lines while a stream of hits on a
  // resident line opens bin 0 and a flush closes all nine. The hits that the
  // flush leaves in bin 0 give the flush cycle, since every hit reaches B2
  // PORT_TO_B2 cycles after its transfer. Bin 0 must leave first.
  task automatic flush_trial(input int offset, output int after_open, output int latency);
    int unsigned base;
    int serial;
    int others[$];
    int in_bin;
    longint open_cycle;
    longint flush_cycle;

    // fill and send bin 0, with bins 1 to 8 opened behind it
    base = 300;
    for (int i = 0; i < 31; i++)
      send(i % LANES, base);
    wait_sent();
    for (int k = 1; k <= 8; k++) begin
      others.push_back(next_serial);
      send(k % LANES, base + k);
    end
    wait_sent();
    send(0, base);
    wait_sent();
    wait_out(100);
    cycles(60);

    // start the stream a set number of cycles into the flush write
    serial = next_serial;
    @(negedge reg_clk);
    fork
      reg_write_value(REG_FLUSH, 1);
      begin
        cycles(offset);
        for (int i = 0; i < STREAM_HITS; i++)
          send(0, base);
      end
    join
    wait_sent();
    foreach (others[k])
      wait_first_beat(others[k], 400);

    // a bin 0 that the flush left open closes at the next one
    drain();

    // Hits that share the first beat of the first one were in its bin. A
    // stream that is whole in one bin closed at the flush if that bin left
    // ahead of the others, and at the drain if not.
    in_bin = 1;
    while (in_bin < STREAM_HITS && first_beat.exists(serial + in_bin)
           && first_beat[serial + in_bin] == first_beat[serial])
      in_bin++;
    open_cycle = outstanding_sent(serial) + PORT_TO_B2;
    flush_cycle = outstanding_sent(serial + in_bin - 1) + PORT_TO_B2;
    latency = int'(first_beat[serial] - flush_cycle);
    if (in_bin < STREAM_HITS)
      after_open = int'(flush_cycle - open_cycle);
    else
      after_open = first_beat[serial] < first_beat[others[0]] ? STREAM_HITS : -1;
    if (after_open < 0)
      $display("hwp_tb: flush at offset %0d came before bin 0 was open", offset);
    if (after_open == STREAM_HITS)
      $display("hwp_tb: flush at offset %0d came after the stream", offset);
    if (after_open >= 0 && after_open < STREAM_HITS) begin
      $display("hwp_tb: flush at offset %0d in cycle %0d after the open of bin 0, first beat after %0d cycles",
               offset, after_open, latency);
      foreach (others[k])
        if (first_beat[others[k]] < first_beat[serial])
          fail($sformatf("bin of serial %0d sent before bin 0, which closed in the same cycle", others[k]));
    end
  endtask

  // A bin waits for its line while a second bin of the same line opens
  // around the time the fill lands, and both close by the timeout. The
  // older bin must leave first.
  task automatic fill_order(input int unsigned index, input int delay);
    int older;
    int younger;
    l1_line_delay[line_at(index)] = 20;
    older = next_serial;
    send(0, index);
    wait_sent();
    while (cycle < outstanding_sent(older) + delay)
      @(posedge clk);
    younger = next_serial;
    send(0, index);
    wait_sent();
    wait_first_beat(older, 400);
    wait_first_beat(younger, 400);
    if (first_beat.exists(older) && first_beat.exists(younger) && first_beat[younger] < first_beat[older])
      fail($sformatf("bin of serial %0d (transferred at %0d) sent at %0d, ahead of the older bin of its line at %0d",
                     younger, outstanding_sent(younger), first_beat[younger], first_beat[older]));
    cycles(20);
  endtask

  task automatic run_latency();
    int latency;
    int worst;
    int serial;
    int after_open;
    int flushed[3];
    int offset;
    int wanted;
    watchdog_cycles = cycle + 40000;
    configure_launcher(4, 1, 2);
    full_reset();
    configure_l1(100, 100, 10, 10);
    program_table(48'h0000_0800_0000, 128, 16'hffff);
    predict_on = 1;
    record_first_beat = 1;
    worst = 0;

    // resident line, last hit on lane 0 and on lane 2
    send(0, 10);
    wait_sent();
    cycles(60);
    close_resident(10, 0, 30, latency);
    worst = latency > worst ? latency : worst;
    send(LANES - 1, 11);
    wait_sent();
    cycles(60);
    close_resident(11, LANES - 1, 30, latency);
    worst = latency > worst ? latency : worst;

    // a bin whose line is still filling closes two cycles ahead of a resident one
    $display("hwp_tb: latency behind a filling bin");
    send(1, 20);
    wait_sent();
    cycles(60);
    l1_line_delay[line_at(30)] = 600;
    for (int i = 0; i < 31; i++)
      send(LANES - 1, 30);
    for (int i = 0; i < 30; i++)
      send(1, 20);
    wait_sent();
    cycles(30);
    send(LANES - 1, 30);
    cycles(2);
    serial = next_serial;
    send(1, 20);
    wait_sent();
    while (!first_beat.exists(serial) && cycle < watchdog_cycles - 100)
      @(posedge clk);
    latency = int'(first_beat[serial] - outstanding_sent(serial) - PORT_TO_B2);
    $display("hwp_tb: resident bin behind a filling one, first beat after %0d cycles", latency);
    check_latency("resident bin behind a filling one", latency);
    worst = latency > worst ? latency : worst;

    // the filling bin follows once its line arrives
    wait_out(1500);
    drain();
    check_predicted_waves("latency");
    predict_on = 0;

    // bins of one hit on a resident line, closed by the shortest timeouts
    $display("hwp_tb: latency of timeout closes");
    for (int timeout = 0; timeout <= 2; timeout++) begin
      reg_write_value(REG_TIMEOUT, timeout);
      for (int lane = 0; lane < LANES; lane++) begin
        close_timeout(400 + 2 * timeout + lane, lane, timeout, latency);
        worst = latency > worst ? latency : worst;
      end
    end

    // Flushes one and two cycles after the open of bin 0. The flush lands
    // within a cycle or two of a set time after the write starts, so each
    // trial moves the stream toward the flush cycle still missing.
    $display("hwp_tb: latency and order of flush closes");
    reg_write_value(REG_TIMEOUT, 16'hffff);
    flushed = '{default: 0};
    offset = 6;
    for (int trial = 0; trial < 40 && (flushed[1] == 0 || flushed[2] == 0); trial++) begin
      flush_trial(offset, after_open, latency);
      wanted = flushed[1] == 0 ? 1 : 2;
      if (after_open >= 0 && after_open < STREAM_HITS) begin
        worst = latency > worst ? latency : worst;
        check_latency($sformatf("flush in cycle %0d after the open", after_open), latency);
        if (after_open < 3)
          flushed[after_open]++;
        offset += after_open - wanted;
      end else if (after_open < 0) begin
        offset--;
      end else begin
        offset += 3;
      end
      offset = offset < 0 ? 0 : offset;
    end
    for (int after = 1; after < 3; after++)
      if (flushed[after] == 0)
        fail($sformatf("no trial closed bin 0 by a flush in cycle %0d after its open", after));

    // a younger bin of a line never leaves ahead of an older one
    $display("hwp_tb: order of two bins of one line around its fill");
    for (int timeout = 1; timeout <= 3; timeout += 2) begin
      reg_write_value(REG_TIMEOUT, timeout);
      for (int delay = 10; delay < 40; delay++)
        fill_order(500 + 40 * timeout + delay, delay);
    end
    $display("FIGURE resident_wave_latency_cycles %0d", worst);
    drain();
  endtask

  // the power workload
  task automatic run_virus();
    longint start_cycle;
    longint window;
    longint hits;
    watchdog_cycles = cycle + 30000;
    configure_launcher(16, 0, 1);
    full_reset();
    configure_l1(100, 100, 6, 6);
    program_table(48'h0000_1000_0000, 64, 2);
    power_lines = 1;

    $display("hwp_tb: virus, a new line every other cycle");
    start_traffic(3, 0, 2, 1 << 21, 0, 0);
    cycles(200);
    clear_counters();
    start_cycle = cycle;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(2500);
    window = cycle - start_cycle;
    hits = accepted;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("hwp_tb: virus %0d hits, %0d beats, %0d waves, %0d L1 beats in %0d cycles",
             hits, beats_seen, waves_seen, l1_beats, window);
    $display("hwp_tb: staging writes per port per cycle %0.3f", real'(hits) / 8.0 / real'(window));
    $display("hwp_tb: staging row reads per cycle %0.3f", real'(beats_seen) / real'(window));
    $display("hwp_tb: record fills per cycle %0.3f", real'(l1_beats) / real'(window));
    $display("hwp_tb: record line reads per cycle %0.3f", real'(bins_seen) / real'(window));
    drain();
    power_lines = 0;
    $display("FIGURE cycles %0d", cycle);
  endtask

  // drive one register access by hand, for accesses timed against a reset
  task automatic raw_request(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    host_busy = 1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
  endtask

  task automatic raw_complete(output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!reg_ack && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!reg_ack)
      fail($sformatf("no reg_ack for %s of %h", host_write ? "write" : "read", host_addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    if (reg_ack)
      fail($sformatf("reg_ack stuck high after access of %h", host_addr));
    host_busy = 0;
    if (host_write)
      shadow_write(host_addr, host_wdata);
  endtask

  // Raise an access during a core reset and release the reset so that the
  // register file performs it in its first cycle out of reset, or in its
  // second. The register file leaves reset one clk edge after the rest of the
  // core, and the bridge passes a request on two reg_clk edges after the host
  // raises it. For the second cycle, that edge is placed between the second
  // and third clk edges after rst_n rises, at least a fifth of a period from
  // either.
  task automatic access_across_core_reset(input bit write, input logic [15:0] addr,
                                          input logic [31:0] wdata, input bit second_cycle,
                                          output logic [31:0] rdata);
    realtime pass_on;
    realtime phase;
    assert_core_reset();
    @(posedge clk);
    expect_ready_low = 1;
    cycles(4);
    do begin
      @(posedge reg_clk);
      pass_on = $realtime + 2.0 * REG_PERIOD_NS;
      phase = pass_on - clk_rise;
      phase = phase - period_ns * $floor(phase / period_ns);
    end while (phase < 0.2 * period_ns || phase > 0.8 * period_ns);
    raw_request(write, addr, wdata);
    if (second_cycle) begin
      #(pass_on - phase - 1.25 * period_ns - $realtime);
    end else begin
      #(pass_on - $realtime);
      cycles(4);
      @(negedge clk);
    end
    rst_n = 1'b1;
    raw_complete(rdata);
  endtask

  // Drop rst_n at six phases between two clk edges while every lane offers a
  // hit, and hold it 2 to 6 cycles. The hits taken before the fall go with the
  // reset, so the scoreboard forgets them at the fall. Any hit taken after it
  // stays outstanding and must come out once, and the lane offers every hit
  // not taken again after the reset.
  task automatic resets_at_phases();
    int hold;
    int ready_high;
    int others_high;
    realtime fall;
    ready_high = 0;
    others_high = 0;
    for (int k = 1; k <= 6; k++) begin
      hold = k % 5 + 2;
      wait_ready_offered();
      fall = clk_rise + period_ns * k / 7.0;
      #(fall - $realtime);
      if ((hit_ready & hit_valid) != '0)
        ready_high++;
      if (l1_req_valid || l1_rsp_ready || wave_valid)
        others_high++;
      $display("hwp_tb: rst_n falls %0.2f of a period after a clk edge, held %0d cycles, hit_ready %b",
               k / 7.0, hold, hit_ready);
      rst_n = 1'b0;
      outstanding.delete();
      pbins.delete();
      known_line.delete();
      shadow_reset();
      cycles(hold);
      release_core_reset();
      cycles(10);
      program_table(48'h0000_0600_0000, 64, 64);
    end
    if (ready_high < 4 || others_high < 4)
      fail($sformatf("hit_ready and a hit offered before %0d of 6 falls, another output high before %0d",
                     ready_high, others_high));
  endtask

  // wait for a cycle in which a lane offers a hit with hit_ready high
  task automatic wait_ready_offered();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #0.001;
      waited++;
    end while ((hit_ready & hit_valid) == '0 && waited < 400);
  endtask

  // core reset and register reset, each alone in mid-traffic, and an access at
  // every port in the first cycle after each
  task automatic run_resets();
    logic [31:0] data;
    longint mark;
    watchdog_cycles = cycle + 30000;
    configure_launcher(1, 12, 24);
    full_reset();
    configure_l1(100, 100, 8, 24);
    program_table(48'h0000_0100_0000, 64, 64);
    start_traffic(1, 12, 2, 0, 30, 60);
    cycles(400);

    // The launcher has one slot and pulses wave_credit in every cycle of the
    // reset, up to the release, so a credit counted from those pulses would
    // let a second wave start before the first one's credit. The reset lasts
    // several reg_clk cycles, so that an acknowledge in reset would show.
    $display("hwp_tb: core reset in mid-traffic, ENABLE pending and credits pulsed across it");
    fork
      reg_write_value(REG_CONTROL, 1);
      begin
        assert_core_reset();
        credit_in_reset = 1;
        @(posedge clk);
        expect_ready_low = 1;
        cycles(80);
        release_core_reset();
        credit_in_reset = 0;
      end
    join
    if (control_enable || !status_refused)
      fail("bench expected the pending ENABLE to be refused");
    reg_check(REG_STATUS, 1);
    reg_check(REG_CONTROL);
    cycles(50);

    // the table registers first, then ENABLE
    reg_write_value(REG_BASE_LO, 32'h0200_0000);
    reg_write_value(REG_BASE_HI, 32'h0);
    reg_write_value(REG_STRIDE, 64);
    reg_check(REG_CONTROL);
    reg_write_value(REG_STATUS, 32'h8);
    expect_ready_low = 0;
    reg_write_value(REG_CONTROL, 1);
    cycles(400);
    if (accepted == 0)
      fail("no hit taken after ENABLE");
    configure_launcher(1, 1, 4);

    // Hits stay offered, the L1 side holds its request ready and the
    // launcher sends its credit on the earliest edge that it may.
    $display("hwp_tb: core reset in mid-traffic, a write performed in the first cycle after it");
    access_across_core_reset(1, REG_TIMEOUT, 40, 0, data);
    reg_check(REG_TIMEOUT);
    reg_check(REG_STATUS, 1);
    cycles(20);

    $display("hwp_tb: core reset, STATUS read in the first cycle after it");
    access_across_core_reset(0, REG_STATUS, 0, 0, data);
    if (data !== expected_read(REG_STATUS, 1))
      fail($sformatf("STATUS read in the first cycle after a core reset gives %h, expected %h",
                     data, expected_read(REG_STATUS, 1)));

    $display("hwp_tb: core reset, STATUS read in the second cycle after it");
    access_across_core_reset(0, REG_STATUS, 0, 1, data);
    if (data !== expected_read(REG_STATUS, 1))
      fail($sformatf("STATUS read in the second cycle after a core reset gives %h, expected %h",
                     data, expected_read(REG_STATUS, 1)));

    reg_write_value(REG_BASE_LO, 32'h0300_0000);
    reg_write_value(REG_BASE_HI, 32'h0);
    reg_write_value(REG_STRIDE, 64);
    expect_ready_low = 0;
    reg_write_value(REG_CONTROL, 1);
    cycles(300);
    resets_at_phases();

    // register reset alone, host idle, then a read raised as it ends
    $display("hwp_tb: register reset in mid-traffic, a read in the first cycle after it");
    mark = accepted;
    assert_reg_reset();
    repeat (6) @(posedge reg_clk);
    if (accepted == mark)
      fail("no hit taken during a register reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    raw_request(0, REG_TIMEOUT, 0);
    raw_complete(data);
    if (data !== expected_read(REG_TIMEOUT, 1))
      fail($sformatf("TIMEOUT read in the first cycle after a register reset gives %h", data));
    reg_check(REG_BASE_LO);
    cycles(100);

    // register reset in the middle of a read; the next read must be clean
    $display("hwp_tb: register reset while a read waits for its acknowledge");
    fork
      reg_read_value(REG_STATUS, data);
      begin
        repeat (2) @(posedge reg_clk);
        host_abort = 1;
        assert_reg_reset();
        repeat (4) @(posedge reg_clk);
        release_reg_reset();
      end
    join
    host_abort = 0;
    reg_check(REG_TIMEOUT);
    reg_check(REG_STRIDE);

    // a write cut by the reset is performed once or not at all
    $display("hwp_tb: register reset while a write waits for its acknowledge");
    @(posedge reg_clk);
    raw_request(1, REG_TIMEOUT, 48);
    repeat (2) @(posedge reg_clk);
    host_abort = 1;
    assert_reg_reset();
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    release_reg_reset();
    host_abort = 0;
    host_busy = 0;
    reg_read_value(REG_TIMEOUT, data);
    if (data == 32'd48)
      table_timeout = 16'd48;
    else if (data !== expected_read(REG_TIMEOUT, 1))
      fail($sformatf("TIMEOUT %h after a write cut by a register reset", data));
    cycles(100);

    // Reset with reg_ack high, then a read raised as the reset ends. The
    // core still holds its acknowledge and the read data of the write, which
    // is the old TIMEOUT, so the read must wait for the acknowledge to fall.
    $display("hwp_tb: register reset with reg_ack high, a read in the first cycle after it");
    @(posedge reg_clk);
    raw_request(1, REG_TIMEOUT, 56);
    while (!reg_ack)
      @(posedge reg_clk);
    table_timeout = 16'd56;
    host_abort = 1;
    assert_reg_reset();
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    host_abort = 0;
    raw_request(0, REG_TIMEOUT, 0);
    raw_complete(data);
    if (data !== 32'd56)
      fail($sformatf("TIMEOUT read after a register reset with reg_ack high gives %h, expected 56", data));
    cycles(200);
    drain();
    test_mode_resets();
  endtask

  // In test mode each reset pin acts on its domain directly, so the ports go
  // quiet while the pin is low and work again from the edge after it rises.
  task automatic test_mode_resets();
    int waited;
    $display("hwp_tb: resets in test mode");
    full_reset();
    assert_core_reset();
    assert_reg_reset();
    test_mode = 1'b1;
    repeat (3) @(posedge reg_clk);
    release_core_reset();
    release_reg_reset();
    @(posedge reg_clk);
    program_table(48'h0000_0400_0000, 64, 16);

    // register reset with reg_ack high
    host_busy = 1;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= REG_TIMEOUT;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack)
      fail("no reg_ack in test mode");
    host_abort = 1;
    assert_reg_reset();
    reg_req = 1'b0;
    for (int i = 0; i < 3; i++) begin
      @(posedge reg_clk);
      #0.1;
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b in test mode %0d reg_clk edges into a register reset", reg_ack, i + 1));
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    host_abort = 0;
    host_busy = 0;
    reg_check(REG_TIMEOUT);
    reg_check(REG_CONTROL);

    // core reset: hit_ready low at the first edge, registers back to reset values
    start_traffic(1, 8, 2, 30000, 4, 20);
    cycles(100);
    gen_mode = 0;
    withdraw_hits();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.01;
    if (hit_ready !== '0 || l1_req_valid !== 1'b0 || wave_valid !== 1'b0)
      fail("functional port active at the first edge of a core reset in test mode");
    drop_bench_state();
    shadow_reset();
    cycles(3);
    release_core_reset();
    reg_check(REG_STATUS);
    reg_check(REG_TIMEOUT);
    program_table(48'h0000_0480_0000, 64, 16);
    for (int i = 0; i < 24; i++)
      send(i % LANES, 2000 + i);
    drain();

    // back to functional mode under reset
    assert_core_reset();
    assert_reg_reset();
    repeat (2) @(posedge reg_clk);
    test_mode = 1'b0;
    repeat (2) @(posedge reg_clk);
    release_core_reset();
    release_reg_reset();
    repeat (2) @(posedge reg_clk);
    program_table(48'h0000_0500_0000, 64, 16);
    for (int i = 0; i < 24; i++)
      send(i % LANES, 2100 + i);
    drain();
  endtask

  // shortest timeout, flushes in flight, and a rewritten record
  task automatic run_flush_timeout();
    int unsigned index;
    line_t record_line;
    watchdog_cycles = cycle + 30000;
    configure_launcher(4, 1, 6);
    full_reset();
    configure_l1(80, 80, 5, 30);
    program_table(48'h0000_0600_0000, 64, 1);
    valid_pct = 70;
    start_traffic(1, 6, 2, 0, 8, 40);

    $display("hwp_tb: flushes in flight, timeout 1 and 0");
    for (int i = 0; i < 6; i++) begin
      cycles($urandom_range(150, 30));
      reg_write_value(REG_FLUSH, 1);
    end
    reg_write_value(REG_TIMEOUT, 0);
    for (int i = 0; i < 3; i++) begin
      cycles($urandom_range(150, 30));
      reg_write_value(REG_FLUSH, 1);
    end
    drain();

    // Bins of one to four hits on many lines close by timeout or flush while
    // their last hits are still on the way to the staging ports.
    $display("hwp_tb: short bins on many lines");
    configure_l1(100, 100, 2, 12);
    valid_pct = 100;
    for (int round = 0; round < 6; round++) begin
      reg_write_value(REG_TIMEOUT, $urandom_range(12, 1));
      start_traffic(1, 40, 4, 40000 + 2000 * round, 1, 4);
      for (int i = 0; i < 4; i++) begin
        cycles($urandom_range(120, 20));
        reg_write_value(REG_FLUSH, 1);
      end
      drain();
    end

    // A bin filled by position 1 while lane 0 opens the next bin. The new
    // bin takes a first port clear of position 1's, so position 1 is written
    // at once, ahead of the first row read; the next block makes it wait.
    $display("hwp_tb: last write of a full bin as the next bin opens");
    reg_write_value(REG_TIMEOUT, 16'hffff);
    configure_l1(100, 100, 2, 8);
    for (int round = 0; round < 16; round++) begin
      int bin;
      int unsigned line_base;
      bin = (round + 7) % 8;
      line_base = 50000 + 100 * round;
      for (int k = 0; k < bin; k++) begin
        send(0, 2 * (line_base + 40 + k));
        wait_sent();
        cycles(2);
      end
      send_filled(0, 2 * line_base, round[3]);
      wait_sent();
      cycles(4);
      for (int i = 0; i < 30; i++)
        send_filled(i % LANES, 2 * line_base + 1, round[3]);
      wait_sent();
      cycles(30);
      send_filled(0, 2 * (line_base + 1), round[3]);
      send_filled(1, 2 * line_base, round[3]);
      wait_sent();
      cycles(30);
      drain();
    end

    // Bin B opens on lane 1 behind zero to three hits of lane 1 on bin A,
    // while lane 0 adds to A, so B's first port moves with A's. A then takes
    // zero to seven more hits before its next hit and the hit that fills B
    // are binned together. When A's next position shares the port of B's
    // position 1, B's write waits behind A's for a cycle and is still the
    // port's head when the first beat of B is read.
    $display("hwp_tb: last write of a full bin behind a write of another bin on its port");
    for (int delay = 0; delay < 4; delay++) begin
      for (int shift = 0; shift < 8; shift++) begin
        int unsigned line_base;
        bit value;
        line_base = 52000 + 20 * (8 * delay + shift);
        value = delay[1] ^ shift[0];
        send(0, 2 * line_base);
        wait_sent();
        for (int i = 0; i < delay; i++)
          send(1, 2 * line_base);
        for (int i = 0; i < 3; i++)
          send(0, 2 * line_base);
        send_filled(1, 2 * (line_base + 1), value);
        wait_sent();
        for (int i = 0; i < 30; i++)
          send_filled(1, 2 * (line_base + 1) + 1, value);
        for (int i = 0; i < shift; i++)
          send(0, 2 * line_base);
        wait_sent();
        cycles(12);
        send(0, 2 * line_base);
        send_filled(1, 2 * (line_base + 1), value);
        wait_sent();
        cycles(20);
        reg_write_value(REG_FLUSH, 1);
        wait_out(300);
      end
    end
    configure_l1(80, 80, 5, 30);

    // rewrite a record while its closed bin waits for a credit, then flush
    $display("hwp_tb: record rewritten and flushed with a closed bin pending");
    valid_pct = 100;
    reg_write_value(REG_TIMEOUT, 16'hffff);
    credit_hold = 1;
    index = 5000;
    while (credits_held > 0 && index < 5010) begin
      send(0, index * 2);
      wait_sent();
      cycles(20);
      reg_write_value(REG_FLUSH, 1);
      wait_out(300);
      index++;
    end
    if (credits_held != 0)
      fail("bench could not use up the credits");
    for (int i = 0; i < 5; i++)
      send(0, 6000 * 2 + i % 2);
    wait_sent();
    cycles(30);
    record_line = line_at(6000 * 2);
    l1_rewrite(record_line);
    reg_write_value(REG_FLUSH, 1);
    for (int i = 0; i < 5; i++)
      send(1, 6000 * 2 + i % 2);
    wait_sent();
    cycles(30);
    reg_write_value(REG_FLUSH, 1);
    cycles(50);
    credit_hold = 0;
    drain();
  endtask

  // bins whose next positions all land on one staging port
  task automatic same_port_pattern(input int line_base);
    int target[8];
    target = '{8, 15, 22, 21, 12, 19, 26, 25};
    for (int n = 0; n < 8; n++) begin
      send(n % LANES, (line_base + n) * 2);
      wait_sent();
      cycles(2);
    end
    for (int n = 0; n < 8; n++)
      for (int i = 1; i < target[n]; i++)
        send(n % LANES, (line_base + n) * 2);
    wait_sent();
    cycles(30);
    for (int round = 0; round < 3; round++)
      for (int n = 0; n < 8; n++)
        send(n % LANES, (line_base + n) * 2);
    wait_sent();
    cycles(40);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = cycle + 40000;
    configure_launcher(1, 0, 6);
    full_reset();
    configure_l1(50, 50, 5, 60);
    program_table(48'h0000_0a00_0000, 64, 24);

    $display("hwp_tb: throttled L1, one-slot launcher, split bins");
    valid_pct = 80;
    start_traffic(1, 8, 2, 0, 10, 50);
    cycles(1500);
    drain();

    $display("hwp_tb: eight bins on one staging port");
    valid_pct = 100;
    reg_write_value(REG_TIMEOUT, 16'hffff);
    predict_on = 1;
    clear_counters();
    same_port_pattern(60000);
    drain();
    check_predicted_waves("same-port pattern");

    $display("hwp_tb: bins filling in step");
    clear_counters();
    start_traffic(2, 0, 2, 70000, 0, 0);
    cycles(400);
    drain();
    check_predicted_waves("in step");
    predict_on = 0;
  endtask

  // register map, access rules and staged base
  task automatic run_registers();
    logic [15:0] unmapped[10];
    logic [15:0] mapped[9];
    logic [31:0] value;
    int edges;
    watchdog_cycles = cycle + 40000;
    configure_launcher(4, 1, 4);
    full_reset();
    unmapped = '{16'h0024, 16'h0001, 16'h0016, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'h8004,
                 16'hfffc, 16'h0023};
    mapped = '{REG_BASE_LO, REG_BASE_HI, REG_STRIDE, REG_TIMEOUT, REG_FLUSH, REG_STATUS,
               REG_BIST_RESULT, REG_BIST_MASK, REG_CONTROL};

    $display("hwp_tb: reset values");
    foreach (mapped[i])
      reg_check(mapped[i]);

    $display("hwp_tb: read and write");
    reg_write_value(REG_BASE_LO, 32'hffff_ffff);
    reg_write_value(REG_BASE_HI, 32'hffff_ffff);
    reg_write_value(REG_STRIDE, 32'hffff_ffff);
    reg_write_value(REG_TIMEOUT, 32'hffff_ffff);
    reg_write_value(REG_FLUSH, 32'hffff_ffff);
    reg_write_value(REG_BIST_RESULT, 32'hffff_ffff);
    reg_write_value(REG_BIST_MASK, 32'hffff_ffff);
    reg_write_value(REG_STATUS, 32'hffff_fff0);
    foreach (mapped[i])
      reg_check(mapped[i]);
    reg_write_value(REG_CONTROL, 32'hffff_ffff);
    reg_check(REG_CONTROL);
    reg_write_value(REG_CONTROL, 0);
    reg_check(REG_CONTROL);
    host_slow = 3;
    for (int i = 0; i < 4; i++) begin
      reg_write_value(REG_BASE_LO, $urandom);
      reg_write_value(REG_BASE_HI, $urandom);
      reg_write_value(REG_STRIDE, $urandom_range(255, 2) << 5);
      reg_write_value(REG_TIMEOUT, $urandom);
      for (int k = 0; k < 4; k++)
        reg_check(mapped[k]);
    end

    $display("hwp_tb: unmapped addresses");
    foreach (unmapped[i]) begin
      reg_write_value(unmapped[i], $urandom);
      reg_expect(unmapped[i], 0);
    end
    foreach (mapped[i])
      reg_check(mapped[i]);

    $display("hwp_tb: back-to-back accesses");
    host_slow = 0;
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      reg_write_value(REG_TIMEOUT, value);
      reg_check(REG_TIMEOUT);
      reg_write_value(REG_BASE_HI, ~value);
      reg_check(REG_BASE_HI);
    end

    // The bridge raises its request a reg_clk edge after it loads the held
    // words, so reg_ack rises on the fifth edge after the request.
    $display("hwp_tb: acknowledge latency");
    @(posedge reg_clk);
    raw_request(0, REG_TIMEOUT, 0);
    edges = 0;
    do begin
      @(posedge reg_clk);
      #0.001;
      edges++;
    end while (!reg_ack && edges < 20);
    raw_complete(value);
    if (edges != 5)
      fail($sformatf("reg_ack rose on reg_clk edge %0d after reg_req, expected 5", edges));
    if (value !== expected_read(REG_TIMEOUT, 1))
      fail($sformatf("TIMEOUT reads %h, expected %h", value, expected_read(REG_TIMEOUT, 1)));

    $display("hwp_tb: sticky bits");
    reg_write_value(REG_STRIDE, 32);
    reg_check(REG_STATUS);
    reg_write_value(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    reg_write_value(REG_STATUS, 32'h4);
    reg_check(REG_STATUS);
    reg_write_value(REG_STRIDE, 64);
    reg_check(REG_STATUS);

    // ENABLE refused until all three table registers are written after a core reset
    core_reset();
    cycles(10);
    foreach (mapped[i])
      reg_check(mapped[i]);
    reg_write_value(REG_BASE_LO, 32'h0000_1000);
    reg_write_value(REG_STRIDE, 64);
    reg_check(REG_STATUS);
    reg_write_value(REG_CONTROL, 1);
    reg_check(REG_STATUS);
    reg_check(REG_CONTROL);
    reg_write_value(REG_STATUS, 32'h8);
    reg_check(REG_STATUS);
    reg_write_value(REG_BASE_HI, 0);
    reg_check(REG_STATUS);
    reg_write_value(REG_CONTROL, 1);
    reg_check(REG_CONTROL);
    reg_check(REG_STATUS);

    // straddling records set STATUS.STRADDLE
    $display("hwp_tb: straddle flag");
    program_table(48'h0000_0000_0040, 96, 16);
    for (int i = 0; i < 8; i++)
      send(i % LANES, 3000 + i);
    drain();
    reg_check(REG_STATUS);
    reg_write_value(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);

    // IDLE low while hits are in the packer
    start_traffic(1, 8, 2, 4000, 20, 40);
    cycles(100);
    reg_expect(REG_STATUS, 0, 32'h1);
    drain();

    // a new base takes effect only with its high half
    $display("hwp_tb: staged table base");
    program_table(48'h0000_2222_2200, 64, 32);
    for (int i = 0; i < 16; i++)
      send(i % LANES, 8000 + i);
    drain();
    reg_write_value(REG_BASE_LO, 32'h3333_3300);
    for (int i = 0; i < 16; i++)
      send(i % LANES, 8100 + i);
    drain();
    reg_check(REG_BASE_LO);
    reg_write_value(REG_BASE_HI, 32'h0000_0001);
    reg_check(REG_BASE_LO);
    reg_check(REG_BASE_HI);
    for (int i = 0; i < 16; i++)
      send(i % LANES, 8200 + i);
    drain();
  endtask

  // memory BIST out of reset; +fault_macro gives the macro models a stuck bit
  task automatic run_bist();
    int waited;
    string fault_macro;
    bit faulted;
    logic [31:0] mask;
    longint released;
    watchdog_cycles = cycle + 20000;
    faulted = $value$plusargs("fault_macro=%s", fault_macro);
    drop_bench_state();
    assert_core_reset();
    assert_reg_reset();
    bist_en = 1'b1;
    repeat (3) @(posedge reg_clk);
    release_core_reset();
    // rst_n rose at this falling edge; the next rising edge is the first after it
    released = cycle;
    release_reg_reset();
    send(0, 77);

    $display("hwp_tb: BIST running");
    reg_expect(REG_BIST_RESULT, 0);
    // sampled between edges, so the count names the rising edge that set bist_done
    while (!bist_done && cycle - released < 8000)
      @(negedge clk);
    if (!bist_done)
      fail("bist_done never rose");
    waited = int'(cycle - released);
    $display("hwp_tb: bist_done rose at rising clk edge %0d after rst_n rose", waited);
    // the edge that the specification gives (Memory BIST): 1,280 commands and the drain
    if (waited != 1290)
      fail($sformatf("bist_done rose at rising clk edge %0d after rst_n rose, expected 1290", waited));
    if (bist_fail !== faulted)
      fail($sformatf("bist_fail %b with faults %s", bist_fail, faulted ? fault_macro : "none"));
    reg_expect(REG_BIST_RESULT, {30'd0, faulted, 1'b1});
    if (!faulted) begin
      reg_expect(REG_BIST_MASK, 0);
    end else if (fault_macro == "all") begin
      reg_expect(REG_BIST_MASK, 32'h0fff_ffff);
    end else begin
      reg_read_value(REG_BIST_MASK, mask);
      $display("hwp_tb: BIST_FAIL_MASK %h", mask);
      if (mask[27:0] == '0 || mask[31:28] != '0)
        fail($sformatf("BIST_FAIL_MASK %h with a fault in %s", mask, fault_macro));
    end
    cycles(50);
    if (!bist_done)
      fail("bist_done fell before reset");
    if (bist_fail !== faulted)
      fail("bist_fail changed after bist_done");
    if (accepted != 0)
      fail("hit taken during BIST");

    // faulty macros end the run here
    if (faulted) begin
      withdraw_hits();
      drop_bench_state();
      assert_core_reset();
      cycles(4);
      bist_en = 1'b0;
      cycles(4);
      release_core_reset();
      cycles(4);
      if (bist_done || bist_fail)
        fail("bist_done or bist_fail still high after reset");
      return;
    end

    // leave BIST under reset, then a short functional check
    withdraw_hits();
    drop_bench_state();
    assert_core_reset();
    cycles(4);
    bist_en = 1'b0;
    cycles(4);
    release_core_reset();
    cycles(4);
    if (bist_done)
      fail("bist_done still high after reset");
    program_table(48'h0000_0500_0000, 64, 32);
    for (int i = 0; i < 40; i++)
      send(i % LANES, 9000 + i);
    drain();
  endtask

  // all bins open and partly filled, then new lines
  task automatic run_eviction();
    watchdog_cycles = cycle + 20000;
    configure_launcher(4, 1, 3);
    full_reset();
    configure_l1(100, 100, 8, 16);
    program_table(48'h0000_0700_0000, 128, 16'hffff);
    predict_on = 1;

    $display("hwp_tb: 32 bins open with 10 hits each");
    for (int h = 0; h < 10; h++)
      for (int n = 0; n < 32; n++)
        send(n % LANES, 100 + n);
    wait_sent();
    cycles(100);
    if (waves_seen != 0)
      fail($sformatf("%0d waves before any bin had to close", waves_seen));

    $display("hwp_tb: lines 33 to 36");
    for (int m = 0; m < 4; m++) begin
      predict_close(line_at(100 + m));
      send(m % LANES, 132 + m);
      wait_sent();
      cycles(80);
      if (waves_seen != m + 1 || lanes_seen != 10 * (m + 1))
        fail($sformatf("after line %0d: %0d waves and %0d lanes, expected %0d and %0d",
                       33 + m, waves_seen, lanes_seen, m + 1, 10 * (m + 1)));
    end

    $display("hwp_tb: full bin with more hits waiting");
    predict_close(line_at(104));
    for (int i = 0; i < 40; i++)
      send(0, 140);
    wait_sent();
    cycles(100);
    if (waves_seen != 6 || lanes_seen != 82)
      fail($sformatf("after the full bin: %0d waves and %0d lanes, expected 6 and 82",
                     waves_seen, lanes_seen));
    drain();
    check_predicted_waves("eviction");
    $display("hwp_tb: eviction %0d waves, %0d lanes", waves_seen, lanes_seen);
    predict_on = 0;
    line_slots();
    slot_order();
  endtask

  // Fill all 64 line slots without a flush, then open many short bins on
  // each resident line, twice in a row on the same line and round the slots.
  task automatic line_slots();
    $display("hwp_tb: every line slot reopened without a flush");
    watchdog_cycles = cycle + 20000;
    full_reset();
    program_table(48'h0000_0d00_0000, 128, 4);
    for (int k = 0; k < 64; k++) begin
      send(k % LANES, 200 + k);
      wait_sent();
      cycles(2);
    end
    wait_out(2000);
    for (int k = 0; k < 64; k++) begin
      send(k % LANES, 200 + k);
      wait_sent();
      cycles(8);
      send((k + 1) % LANES, 200 + k);
      wait_sent();
      cycles(8);
    end
    for (int round = 0; round < 34; round++)
      for (int k = 0; k < 64; k++)
        send(k % LANES, 200 + k);
    wait_sent(20000);
    drain();
    slot_release();
  endtask

  // Release one slot while its neighbours hold open bins, then fetch two new
  // lines. A release that frees the wrong slot shows as a line overwritten
  // under an open bin. The slots are assumed to fill lowest first, which
  // only aims the test; the checks do not depend on it.
  task automatic slot_release();
    int unsigned slot_index[64];
    int unsigned next_index;
    $display("hwp_tb: slot released under open bins on its neighbours");
    watchdog_cycles = cycle + 40000;
    full_reset();
    configure_l1(100, 100, 4, 8);
    program_table(48'h0000_0e00_0000, 128, 16'hffff);
    next_index = 300;
    for (int slot = 0; slot < 64; slot++) begin
      slot_index[slot] = next_index;
      send(slot % LANES, next_index);
      next_index++;
    end
    wait_sent();
    cycles(40);
    reg_write_value(REG_TIMEOUT, 1);
    wait_out(2000);
    reg_write_value(REG_TIMEOUT, 16'hffff);

    for (int released = 0; released < 30; released++) begin
      for (int slot = 0; slot < 30; slot++) begin
        send(slot % LANES, slot_index[slot]);
        wait_sent();
      end
      cycles(20);
      for (int i = 0; i < 31; i++)
        send(0, slot_index[released]);
      wait_sent();
      cycles(60);
      slot_index[released] = next_index;
      slot_index[30] = next_index + 1;
      for (int i = 0; i < 2; i++) begin
        send(0, next_index);
        next_index++;
        wait_sent();
        cycles(4);
      end
      cycles(40);
      reg_write_value(REG_TIMEOUT, 1);
      wait_out(2000);
      reg_write_value(REG_TIMEOUT, 16'hffff);
    end
    drain();
    configure_l1(100, 100, 8, 16);
  endtask

  // wait until the L1 has taken a number of requests, or the limit
  task automatic wait_requests(input longint count, input int limit);
    int waited;
    waited = 0;
    while (l1_requests < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Fill all 64 slots with resident lines, then open 31 bins on new lines.
  // With no free slot left, each miss must take the lowest resident slot
  // with no bin, so the line in slot 31 must still hit. One lane carries
  // every hit, so bins open, and slots fill, in the order sent.
  task automatic slot_order();
    longint requests;
    $display("hwp_tb: misses take the lowest resident slot without a bin");
    watchdog_cycles = cycle + 20000;
    full_reset();
    configure_l1(100, 100, 4, 8);
    program_table(48'h0000_0f00_0000, 128, 1);

    // fill every slot, one short bin per line
    requests = l1_requests;
    for (int slot = 0; slot < 64; slot++) begin
      send(0, 400 + slot);
      wait_sent();
    end
    wait_out(4000);
    if (outstanding.size() > 0)
      fail($sformatf("%0d hits of the fill never came out", outstanding.size()));
    cycles(20);
    if (l1_requests - requests != 64)
      fail($sformatf("64 new lines made %0d L1 requests", l1_requests - requests));

    // overwrite slots 0 to 30 under open bins
    reg_write_value(REG_TIMEOUT, 16'hffff);
    requests = l1_requests;
    for (int line = 0; line < 31; line++) begin
      send(0, 500 + line);
      wait_sent();
    end
    wait_requests(requests + 31, 400);
    if (l1_requests - requests != 31)
      fail($sformatf("31 new lines over resident slots made %0d L1 requests", l1_requests - requests));

    // reopen the line of slot 31
    requests = l1_requests;
    send(0, 400 + 31);
    wait_sent();
    wait_requests(requests + 1, 200);
    if (l1_requests != requests)
      fail("line of slot 31 fetched again after 31 misses over slots 0 to 30");
    drain();
    configure_l1(100, 100, 8, 16);
  endtask

  // hits on a range of record indices, each line on one lane
  task automatic stride_hits(input int unsigned first, input int span, input int count);
    int unsigned index;
    line_t line;
    for (int i = 0; i < count; i++) begin
      index = first + $urandom_range(span - 1);
      line = line_at(index);
      send(int'(line % LANES), index);
    end
    wait_sent();
    cycles(40);
    drain();
  endtask

  task automatic run_strides();
    watchdog_cycles = cycle + 30000;
    configure_launcher(4, 1, 3);
    full_reset();
    predict_on = 1;

    $display("hwp_tb: stride 32, overlapping records");
    program_table(48'h0000_0900_0000, 32, 16'hffff);
    reg_check(REG_STATUS);
    stride_hits(4000, 24, 48);
    reg_check(REG_STATUS);
    reg_write_value(REG_STATUS, 32'h6);
    reg_check(REG_STATUS);

    $display("hwp_tb: stride 64, records at granules 2 and 0");
    program_table(48'h0000_0900_0040, 64, 16'hffff);
    stride_hits(5000, 16, 40);
    reg_check(REG_STATUS);

    $display("hwp_tb: stride 96, records at every granule");
    program_table(48'h0000_0900_0000, 96, 16'hffff);
    stride_hits(5100, 16, 40);
    reg_check(REG_STATUS);
    reg_write_value(REG_STATUS, 32'h2);

    $display("hwp_tb: stride 128 at granule 3");
    program_table(48'h0000_0900_0060, 128, 16'hffff);
    stride_hits(6000, 6, 30);
    reg_check(REG_STATUS);
    reg_write_value(REG_STATUS, 32'h2);

    $display("hwp_tb: stride 4096 across the top of the address space");
    program_table(48'hffff_fff0_0000, 4096, 16'hffff);
    stride_hits(250, 12, 40);

    $display("hwp_tb: stride 8160 with large indices");
    program_table(48'h0000_0000_0000, 8160, 16'hffff);
    stride_hits(17000000, 8, 30);
    reg_check(REG_STATUS);
    check_predicted_waves("strides");

    predict_on = 0;
    uniform_lines();
    both_directions();
  endtask

  // Pick stride-32 lines whose groups differ in every dword, led by every
  // record, and send each line's records with a different one first.
  task automatic uniform_lines();
    bit covered[4][DWORDS];
    int chosen;
    int left;
    int order[4];
    logic [3:0] records;
    logic [15:0] groups;
    logic [3:0] group;
    logic [DWORDS-1:0] flags;
    line_data_t data;
    bit useful;
    int unsigned first_index;
    line_t line;
    $display("hwp_tb: stride 32, groups with differing arguments");
    program_table(48'h0000_0b00_0000, 32, 16'hffff);
    foreach (covered[h, d])
      covered[h][d] = 1'b0;
    left = 4 * DWORDS;
    chosen = 0;
    for (int k = 0; k < 600 && (left > 0 || chosen < 24); k++) begin
      first_index = 4 * (7000 + k);
      line = line_at(first_index);
      records = (k % 3 == 0) ? 4'hf : 4'($urandom_range(15));
      if ($countones(records) < 2)
        records = 4'hf;
      data = memory_line(line, line_version(line));
      groups = hwp_ref_model::group_records(data, records);
      useful = 0;
      for (int n = 0; n < 4; n++) begin
        group = groups[4*n +: 4];
        if ($countones(group) < 2)
          continue;
        flags = hwp_ref_model::uniform_flags(data, group);
        for (int h = 0; h < 4; h++)
          for (int d = 0; d < DWORDS; d++)
            if (group[h] && !flags[d] && !covered[h][d]) begin
              covered[h][d] = 1'b1;
              left--;
              useful = 1;
            end
      end
      if (!useful && left > 0)
        continue;

      // rotate the record that opens the bin
      chosen++;
      for (int n = 0; n < 4; n++)
        order[n] = (n + chosen) % 4;
      for (int n = 0; n < 4; n++)
        if (records[order[n]])
          for (int i = 0; i < 1 + n % 2; i++)
            send(int'(line % LANES), first_index + order[n]);
    end
    wait_sent();
    cycles(40);
    drain();
    $display("hwp_tb: %0d lines sent, %0d record and dword pairs never differ", chosen, left);
  endtask

  // Open all 32 bins with one record and add the other record's hits on
  // both lanes, so every bin sees hits in both directions from both lanes.
  task automatic both_directions();
    int unsigned index;
    for (int phase = 0; phase < 4; phase++) begin
      $display("hwp_tb: stride 64, all bins in both directions, phase %0d", phase);
      program_table(48'h0000_0c00_0000 + 48'(phase % 2) * 48'h20, 64, 16'hffff);
      for (int n = 0; n < 32; n++) begin
        index = 2 * (8000 + 40 * phase + n) + phase / 2;
        send(n % LANES, index);
        wait_sent();
        cycles(1);
      end
      cycles(20);
      for (int n = 0; n < 32; n++) begin
        index = 2 * (8000 + 40 * phase + n) + 1 - phase / 2;
        for (int lane = 0; lane < LANES; lane++)
          send(lane, index);
        send((n + 1) % LANES, index - 1 + 2 * (phase / 2));
        wait_sent();
        cycles(1);
      end
      cycles(20);
      drain();
    end
  endtask

  // random mix with a fixed seed
  task automatic run_random();
    int strides[6];
    int stride;
    watchdog_cycles = cycle + 60000;
    strides = '{32, 64, 32, 128, 32, 64};
    configure_launcher(3, 0, 8);
    full_reset();
    for (int phase = 0; phase < 6; phase++) begin
      stride = strides[phase];
      configure_l1($urandom_range(100, 40), $urandom_range(100, 40), 2, $urandom_range(80, 4));
      program_table({16'h0000, 9'($urandom), 23'd0}, stride, $urandom_range(100, 1));
      valid_pct = $urandom_range(100, 50);
      $display("hwp_tb: random phase %0d, stride %0d", phase, stride);
      start_traffic(1, $urandom_range(20, 2), 128 / stride, 20000 * phase, 4, 60);
      for (int i = 0; i < 3; i++) begin
        cycles($urandom_range(250, 50));
        if ($urandom_range(1))
          reg_write_value(REG_FLUSH, 1);
      end
      drain();
    end
  endtask

  // main

  // settings that a run may change, restored before the next run of a list
  task automatic run_defaults();
    valid_pct = 100;
    foreach (lane_start[lane])
      lane_start[lane] = 0;
    expect_ready_low = 0;
    gen_mode = 0;
    predict_on = 0;
    record_first_beat = 0;
    host_slow = 0;
    credit_hold = 0;
    configure_l1(100, 100, 8, 24);
    configure_launcher(4, 1, 4);
    clear_counters();
  endtask

  initial begin
    string run_list;
    string runs[$];
    int start;
    errors = 0;
    seed = 1;
    watchdog_cycles = 60000;
    test_name = "smoke";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // give both resets a falling edge before the first clock edge, so the
    // synchronizers clear at once rather than at the first clock
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.01;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hit_valid = '0;
    hit_attr = '0;
    hit_terms = '0;
    l1_req_ready = 1'b0;
    l1_rsp_valid = 1'b0;
    l1_rsp_data = '0;
    wave_credit = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    next_serial = 1;
    present_new = 1;
    valid_pct = 100;
    expect_ready_low = 0;
    gen_mode = 0;
    predict_on = 0;
    record_first_beat = 0;
    host_slow = 0;
    host_busy = 0;
    host_abort = 0;
    reg_issued = 0;
    reg_completed = 0;
    credit_hold = 0;
    credit_in_reset = 0;
    credits_held = 0;
    since_reset = 0;
    in_wave = 0;
    last_beat = 0;
    last_wave_line = '0;
    last_wave_granule = 0;
    rst_seen = 0;
    bin_started = 0;
    bins_checked = 0;
    reg_req_seen = 0;
    reg_ack_seen = 0;
    reg_reset_edges = 0;
    core_reset_edges = 0;
    l1_beat = 0;
    l1_waiting = 0;
    l1_taken = 0;
    last_transfer = 0;
    accepted_at_mark = 0;
    configure_l1(100, 100, 8, 24);
    configure_launcher(4, 1, 4);
    clear_counters();
    shadow_reset();

    // split a comma-separated list of runs
    run_list = test_name;
    start = 0;
    for (int i = 0; i <= run_list.len(); i++) begin
      if (i == run_list.len() || run_list[i] == ",") begin
        runs.push_back(run_list.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (runs[k]) begin
      test_name = runs[k];
      if (k > 0)
        run_defaults();
      $display("hwp_tb: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      case (test_name)
        "smoke": run_smoke();
        "sustained": run_sustained();
        "latency": run_latency();
        "virus": run_virus();
        "resets": run_resets();
        "flush_timeout": run_flush_timeout();
        "backpressure": run_backpressure();
        "registers": run_registers();
        "bist": run_bist();
        "eviction": run_eviction();
        "strides": run_strides();
        "random": run_random();
        "staggered": run_staggered();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
    end
    test_name = run_list;

    check_bin_positions();
    $display("hwp_tb: %0d bins checked for positions", bins_checked);
    if (outstanding.size() > 0)
      fail($sformatf("%0d hits still outstanding at the end", outstanding.size()));
    if (errors == 0) begin
      $display("hwp_tb: %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
