// Memory BIST stage

module hwp_bist_stage #(
  parameter int MACROS = 3,
  parameter int DATA_W = 64,
  parameter int DEPTH = 128,
  parameter int ADDR_W = 7
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     cmd_valid,
  input  logic                     cmd_write,
  input  logic [6:0]               cmd_addr,
  input  logic                     cmd_data,

  output logic                     mem_wr_en,
  output logic [ADDR_W-1:0]        mem_wr_addr,
  output logic [DATA_W-1:0]        mem_wr_data,
  output logic                     mem_rd_en,
  output logic [ADDR_W-1:0]        mem_rd_addr,
  input  logic [MACROS*DATA_W-1:0] mem_rd_data,

  output logic [MACROS-1:0]        fail
);

  // A command seen in cycle C drives the macro pins in C+1, the read data
  // arrives in C+2, partial compares are registered in C+3 and fail shows
  // the result in C+4. The controller drains for longer than that.
  localparam int CHUNK = 16;
  localparam int CHUNKS = (DATA_W + CHUNK - 1) / CHUNK;

  logic                     in_range;
  logic [ADDR_W-1:0]        pin_addr;
  logic [CHUNKS-1:0]        pin_data;
  logic                     check_valid;
  logic [CHUNKS-1:0]        expected;
  logic                     compare_valid;
  logic [MACROS*CHUNKS-1:0] mismatch_next;
  logic [MACROS*CHUNKS-1:0] mismatch;

  assign in_range = int'(cmd_addr) < DEPTH;

  // register the command at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wr_en <= 1'b0;
      mem_rd_en <= 1'b0;
    end else begin
      mem_wr_en <= cmd_valid && cmd_write && in_range;
      mem_rd_en <= cmd_valid && !cmd_write && in_range;
    end
  end

  // The pattern bit is held once per chunk of 16 data bits, which keeps the
  // fan-out to the write data pins and compares of every macro low.
  always_ff @(posedge clk) begin
    pin_addr <= cmd_addr[ADDR_W-1:0];
    pin_data <= {CHUNKS{cmd_data}};
    expected <= pin_data;
  end

  assign mem_wr_addr = pin_addr;
  assign mem_rd_addr = pin_addr;

  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      mem_wr_data[bit_index] = pin_data[bit_index / CHUNK];
    end
  end

  // follow the expected value through the read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      check_valid   <= mem_rd_en;
      compare_valid <= check_valid;
    end
  end

  // compare the read data in chunks of 16 bits
  always_comb begin
    mismatch_next = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
        if (mem_rd_data[macro * DATA_W + bit_index] != expected[bit_index / CHUNK]) begin
          mismatch_next[macro * CHUNKS + bit_index / CHUNK] = check_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    mismatch <= mismatch_next;
  end

  // keep one sticky fail bit per macro
  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
    end else if (compare_valid) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (|mismatch[macro * CHUNKS +: CHUNKS]) begin
          fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
