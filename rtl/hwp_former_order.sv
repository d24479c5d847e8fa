// Wave former close order

module hwp_former_order
  import hwp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [NUM_BINS-1:0]  close_valid,
  input  logic [NUM_BINS-1:0]  line_valid,
  input  logic [NUM_BINS-1:0]  line_early,
  input  logic [NUM_BINS*SLOT_W-1:0] bin_slot,
  input  logic [NUM_BINS-1:0]  restore,
  input  logic                 take,
  output logic                 pick_valid,
  output logic [BIN_W-1:0]     pick_bin,
  output logic [NUM_BINS-1:0]  pick_select,
  output logic [SLOT_W-1:0]    pick_slot,
  output logic                 empty
);

  // Closed bins waiting for the former, and their order. The flag of pair i < j
  // is 1 when bin i closed before bin j. Bins that close together are ordered
  // by index.
  localparam int PAIRS = NUM_BINS * (NUM_BINS - 1) / 2;

  logic [NUM_BINS-1:0]          pending;
  logic [PAIRS-1:0]             older;

  // Oldest eligible pending bin, chosen one cycle ahead so that the line read
  // address comes from flops when a bin has been waiting. The choice may name
  // the bin picked in the same cycle, because no pick can follow in the next
  // cycle, which chooses again.
  logic                         ahead_valid;
  logic [NUM_BINS-1:0]          ahead;

  // A resident bin that closed last cycle and was not picked is not yet in the
  // choice, and neither is a waiting bin whose line has just become valid.
  // Fresh closes wait for the choice then, so that they never pass either.
  logic                         recent;
  logic                         eligible;

  logic [PAIRS-1:0]             older_next;
  logic [NUM_BINS-1:0]          fresh;
  logic [NUM_BINS-1:0]          fresh_first;
  logic [NUM_BINS-1:0]          candidates;
  logic [NUM_BINS-1:0]          oldest;
  logic                         take_ahead;
  logic                         take_fresh;
  logic [NUM_BINS-1:0]          taken;
  logic [NUM_BINS-1:0]          choice;
  logic                         fresh_more;
  logic [BIN_W-1:0]             ahead_bin;
  logic [BIN_W-1:0]             fresh_bin;
  logic [SLOT_W-1:0]            ahead_slot;
  logic [SLOT_W-1:0]            fresh_slot;

  // position of the pair i < j in the order flags
  function automatic int pair(input int i, input int j);
    return i * NUM_BINS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // lowest set bit as one-hot
  function automatic logic [NUM_BINS-1:0] lowest(input logic [NUM_BINS-1:0] bits);
    logic [NUM_BINS-1:0] seen;
    seen = bits << 1;
    for (int shift = 1; shift < NUM_BINS; shift = shift * 2) begin
      seen = seen | (seen << shift);
    end
    return bits & ~seen;
  endfunction

  // one-hot to index
  function automatic logic [BIN_W-1:0] encode(input logic [NUM_BINS-1:0] onehot);
    logic [BIN_W-1:0] index;
    index = '0;
    for (int i = 0; i < NUM_BINS; i++) begin
      if (onehot[i]) begin
        index = index | BIN_W'(i);
      end
    end
    return index;
  endfunction

  // bins that close with their line resident, or with their lookup under way
  assign fresh = close_valid & line_early;
  assign fresh_first = lowest(fresh);

  // pick the bin chosen ahead, else the lowest fresh close
  assign take_ahead = take & ahead_valid;
  assign take_fresh = take & !ahead_valid & !recent & !eligible & (|fresh);
  assign pick_valid = take_ahead | take_fresh;
  assign ahead_bin = encode(ahead);
  assign fresh_bin = encode(fresh_first);
  assign pick_bin = ahead_valid ? ahead_bin : fresh_bin;
  assign choice = ahead_valid ? ahead : ((recent | eligible) ? '0 : fresh_first);
  assign taken = take ? choice : '0;
  assign fresh_more = |(fresh & ~fresh_first);
  assign pick_select = choice;

  // slot of the pick for the line read
  // The slot of the lowest fresh close comes from a priority tree over the
  // bin slots, which keeps the prefix, the encoder and a decoder out of the
  // macro address.
  always_comb begin
    ahead_slot = '0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      ahead_slot = ahead_slot | ({SLOT_W{ahead[bin]}} & bin_slot[SLOT_W*bin +: SLOT_W]);
    end
  end

  always_comb begin
    logic [NUM_BINS-1:0] found;
    logic [SLOT_W-1:0]   slot [NUM_BINS];
    found = fresh;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      slot[bin] = bin_slot[SLOT_W*bin +: SLOT_W];
    end
    for (int width = NUM_BINS / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        slot[node] = found[2*node] ? slot[2*node] : slot[2*node+1];
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    fresh_slot = slot[0];
  end

  assign pick_slot = ahead_valid ? ahead_slot : fresh_slot;

  // order after this cycle's closes, which are younger than every pending
  // bin and ordered by index among themselves
  always_comb begin
    for (int i = 0; i < NUM_BINS; i++) begin
      for (int j = i + 1; j < NUM_BINS; j++) begin
        older_next[pair(i, j)] = close_valid[j] | (!close_valid[i] & older[pair(i, j)]);
      end
    end
  end

  // oldest eligible pending bin
  assign candidates = pending & line_valid;
  assign eligible = |candidates;

  always_comb begin
    for (int i = 0; i < NUM_BINS; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < NUM_BINS; j++) begin
        if (j < i) begin
          blocked = blocked | (candidates[j] & older[pair(j, i)]);
        end
        if (j > i) begin
          blocked = blocked | (candidates[j] & !older[pair(i, j)]);
        end
      end
      oldest[i] = candidates[i] & !blocked;
    end
  end

  // update the close list
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      ahead_valid <= 1'b0;
      ahead <= '0;
      recent <= 1'b0;
    end else begin
      pending <= (pending | close_valid | restore) & ~taken;
      ahead_valid <= |candidates;
      ahead <= oldest;
      recent <= take_fresh ? fresh_more : (|fresh);
    end
  end

  // record the order of new closes
  always_ff @(posedge clk) begin
    older <= older_next;
  end

  assign empty = !(|pending);

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((close_valid & pending) == '0);
      assert (((close_valid | pending) & restore) == '0);
      assert (!take_ahead || ((ahead & ~pending) == '0));
      assert (!pick_valid || line_early[pick_bin]);
      assert (!pick_valid || pick_slot == bin_slot[SLOT_W*pick_bin +: SLOT_W]);
      assert (!pick_valid || pick_select == (NUM_BINS'(1) << pick_bin));
    end
  end

endmodule
