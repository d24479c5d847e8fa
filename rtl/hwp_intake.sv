// Hit intake

module hwp_intake
  import hwp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic                 hit_valid,
  output logic                 hit_ready,
  input  logic [ATTR_W-1:0]    hit_attr,
  input  logic [TERMS_W-1:0]   hit_terms,

  output logic                 in_valid,
  output logic [ATTR_W-1:0]    in_attr,
  output logic [TERMS_W-1:0]   in_terms,

  input  logic                 addr_valid,
  input  logic [ATTR_W-1:0]    addr_attr,
  input  logic [LINE_W-1:0]    addr_line,
  input  logic [GRANULE_W-1:0] addr_granule,

  output logic                 head_valid,
  output logic [ATTR_W-1:0]    head_attr,
  output logic [LINE_W-1:0]    head_line,
  output logic [GRANULE_W-1:0] head_granule,
  input  logic                 head_pop,

  output logic                 idle
);

  // A hit spends one cycle in the input register, three in the address
  // stages and one at the FIFO head before the binner can pop it. To take a
  // hit every cycle the count of these five plus the hit being transferred
  // must stay under the depth, so the lane holds seven hits in all: the
  // head register and six body entries.
  localparam int IN_FLIGHT = 5;
  localparam int DEPTH = IN_FLIGHT + 2;
  localparam int BODY = DEPTH - 1;
  localparam int POINTER_W = $clog2(BODY);
  localparam int OCCUPANCY_W = $clog2(DEPTH + 2);
  localparam int ENTRY_W = ATTR_W + LINE_W + GRANULE_W;

  logic                 transfer;
  logic [OCCUPANCY_W-1:0]   occupancy;

  logic [ENTRY_W-1:0]   incoming;
  logic [ENTRY_W-1:0]   body_entry [BODY];
  logic [BODY-1:0]      body_clock;
  logic [BODY-1:0]      body_write;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [OCCUPANCY_W-1:0]   body_count;

  logic                 head_free;
  logic                 head_from_body;
  logic                 head_load;
  logic                 body_push;
  logic                 head_clock;
  logic [ENTRY_W-1:0]   head_entry;

  // input register
  assign transfer = hit_valid && hit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    in_attr  <= hit_attr;
    in_terms <= hit_terms;
  end

  // count every hit held by the lane
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + OCCUPANCY_W'(transfer) - OCCUPANCY_W'(head_pop);
    end
  end

  // promise room for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= enable && (occupancy + OCCUPANCY_W'(transfer) < OCCUPANCY_W'(DEPTH));
    end
  end

  // steer the address output to the head or the body
  assign incoming       = {addr_attr, addr_line, addr_granule};
  assign head_free      = !head_valid || head_pop;
  assign head_from_body = head_free && body_count != '0;
  assign head_load      = head_from_body || (head_free && addr_valid);
  assign body_push      = addr_valid && !(head_free && body_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      body_count    <= '0;
    end else begin
      if (body_push) begin
        write_pointer <= write_pointer == POINTER_W'(BODY - 1) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_body) begin
        read_pointer <= read_pointer == POINTER_W'(BODY - 1) ? '0 : read_pointer + 1'b1;
      end
      body_count <= body_count + OCCUPANCY_W'(body_push) - OCCUPANCY_W'(head_from_body);
    end
  end

  // write body entries behind their own clock gates
  for (genvar entry = 0; entry < BODY; entry++) begin : g_body
    assign body_write[entry] = body_push && write_pointer == POINTER_W'(entry);

    hwp_clock_gate u_gate (
      .clk      (clk),
      .enable   (body_write[entry]),
      .scan_en  (scan_en),
      .force_on (rst),
      .gclk     (body_clock[entry])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge body_clock[entry]) begin
      stored <= incoming;
    end

    assign body_entry[entry] = stored;
  end

  // load the head from the body first, so hits stay in order
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  hwp_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .force_on (rst),
    .gclk     (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_from_body ? body_entry[read_pointer] : incoming;
  end

  assign head_attr    = head_entry[ENTRY_W-1 -: ATTR_W];
  assign head_line    = head_entry[GRANULE_W +: LINE_W];
  assign head_granule = head_entry[GRANULE_W-1:0];

  assign idle = occupancy == '0;

  // assertions
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(body_push && body_count == OCCUPANCY_W'(BODY)));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
