// Wave packer constants

package hwp_pkg;

  // bins and positions
  localparam int NUM_BINS = 32;
  localparam int BIN_W = 5;
  localparam int WAVE_LANES = 32;
  localparam int POS_W = 5;
  localparam int COUNT_W = 6;

  // hits and records
  localparam int ATTR_W = 192;
  localparam int TERMS_W = 32;
  localparam int ADDR_W = 48;
  localparam int LINE_W = 41;
  localparam int GRANULE_W = 2;
  localparam int GRANULE_BITS = 256;
  localparam int LINE_BITS = 1024;
  localparam int ARGS_W = 256;
  localparam int SHADER_ID_W = 256;
  localparam int DWORDS = 8;

  // record buffer and L1 link
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int L1_DATA_W = 512;

  // staging buffer
  localparam int STAGE_PORTS = 8;
  localparam int PORT_W = 3;
  localparam int STAGE_SLICES = 3;
  localparam int SLICE_W = 64;
  localparam int ROW_W = 7;

  // registers
  localparam int REG_ADDR_W = 16;
  localparam int REG_DATA_W = 32;
  localparam int TIMEOUT_W = 16;
  localparam int STRIDE_W = 13;

  // memory BIST
  localparam int BIST_MACROS = 28;
  localparam int BIST_ADDR_W = 7;

  // test ports
  localparam int SCAN_CHAINS = 17;

  // beats in a wave of the given lane count
  function automatic int beats(input int lanes);
    return (WAVE_LANES + lanes - 1) / lanes;
  endfunction

  // width of the beat number
  function automatic int beat_width(input int lanes);
    return $clog2(beats(lanes));
  endfunction

endpackage
