// Record macro 2 claim

module macro_claim
  import hwp_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic                  bist_en,
  input logic                  l1_rsp_ready,
  input logic                  high_valid,
  input logic [SLOT_W-1:0]     high_slot,
  input logic [L1_DATA_W-1:0]  high_data,
  input logic                  write_high,
  input logic                  line_rd_valid,
  input logic [SLOT_W-1:0]     line_rd_slot,
  input logic [NUM_BINS-1:0]   bin_line_valid,
  input logic [SLOT_W-1:0]     slot_map [NUM_BINS],
  input logic [SLOTS-1:0]      slot_resident,
  input logic                  lookup_valid,
  input logic [SLOT_W-1:0]     hit_index,
  input logic                  early_resident
);

  logic                    settled;
  logic [SLOT_W-1:0]       probe_slot;
  logic [7:0]              probe_bit;
  logic                    macro_ce;
  logic                    macro_we;
  logic [SLOT_W-1:0]       macro_addr;
  logic [GRANULE_BITS-1:0] macro_wdata;
  logic                    bist_before;
  logic                    beat_written;
  logic                    slot_written;
  logic                    stored;
  logic [NUM_BINS-1:0]     keeps_bin;
  logic                    kept;

  formal_start u_start (
    .clk     (clk),
    .rst     (rst),
    .settled (settled)
  );

  logic [7:0] pick;

  formal_constant u_probe_slot (.value (pick));
  formal_constant u_probe_bit (.value (probe_bit));

  assign probe_slot = SLOT_W'(pick);

  // watch the pins of the macro itself
  assign macro_ce = hwp_record.g_macro[2].u_sram.macro_ce;
  assign macro_we = hwp_record.g_macro[2].u_sram.macro_we;
  assign macro_addr = hwp_record.g_macro[2].u_sram.macro_addr;
  assign macro_wdata = hwp_record.g_macro[2].u_sram.macro_wdata;

  // keep the probed bit and the high beats written since reset
  always_ff @(posedge clk) begin
    bist_before <= bist_en;
    if (macro_ce && macro_we && macro_addr == probe_slot) begin
      stored <= macro_wdata[probe_bit];
    end
    if (rst) begin
      beat_written <= 1'b0;
      slot_written <= 1'b0;
    end else if (write_high) begin
      beat_written <= 1'b1;
      if (high_slot == probe_slot) begin
        slot_written <= 1'b1;
      end
    end
  end

  // Environment

  // the test controller changes the BIST enable only in reset
`ifndef BIST_ANY_TIME
  formal_assume u_bist_steady (.holds (rst || bist_en == bist_before));
`endif

  // Invariants

  logic quiet;
  logic resident_written;
  logic idle_stored;
  logic read_written;

  assign quiet = !settled || rst || !bist_en || !(beat_written || high_valid || l1_rsp_ready);
  assign resident_written = !settled || !slot_resident[probe_slot] || slot_written;

  formal_invariant u_bist_quiet (.clk (clk), .holds (quiet), .checked (quiet));
  formal_invariant u_resident_written (.clk (clk), .holds (resident_written), .checked (resident_written));

  // Claims

  // An idle cycle finds the last high beat already stored at its slot.
  assign idle_stored = !settled || !(beat_written && !high_valid && high_slot == probe_slot && !bist_en)
                       || stored == high_data[probe_bit];

  // The former keeps the data of a line read of a bin whose line is valid,
  // and of the bin in its lookup when the lookup finds its line resident
  // from before it. It drops the read of a bin whose lookup missed.
  for (genvar bin = 0; bin < NUM_BINS; bin++) begin : g_bin
    assign keeps_bin[bin] = bin_line_valid[bin] && slot_map[bin] == line_rd_slot;
  end

  assign kept = keeps_bin != '0 || (lookup_valid && early_resident && hit_index == line_rd_slot);

  // A slot is read for data that is kept only after a high beat has been
  // written to it.
  assign read_written = !settled || !(line_rd_valid && kept && line_rd_slot == probe_slot) || slot_written;

  formal_invariant u_idle_stored (.clk (clk), .holds (idle_stored), .checked (idle_stored));
  formal_invariant u_read_written (.clk (clk), .holds (read_written), .checked (read_written));

endmodule

bind hwp_record macro_claim u_macro_claim (.*);
