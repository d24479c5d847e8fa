// Wave packer reference model

package hwp_ref;

  localparam int ATTR_W = 192;
  localparam int TERMS_W = 32;
  localparam int ADDR_W = 48;
  localparam int LINE_W = 41;
  localparam int GRANULES = 4;
  localparam int GRANULE_BITS = 256;
  localparam int LINE_BITS = 1024;
  localparam int DWORDS = 8;

  typedef logic [LINE_W-1:0] line_t;
  typedef logic [GRANULE_BITS-1:0] granule_t;
  typedef logic [LINE_BITS-1:0] line_data_t;

  // model functions, kept out of line in every simulator
  class hwp_ref_model;

    // record index of a hit
    static function automatic logic [24:0] record_index(input logic [ATTR_W-1:0] attr,
                                                        input logic [TERMS_W-1:0] terms);
      logic [24:0] ray;
      logic [24:0] multiplier;
      logic [24:0] geometry;
      logic [24:0] instance_term;
      ray = 25'(terms[3:0]);
      multiplier = 25'(terms[7:4]);
      geometry = 25'(attr[39:24]);
      instance_term = 25'(terms[31:8]);
      return ray + multiplier * geometry + instance_term;
    endfunction

    // record byte address, modulo 2^48
    static function automatic logic [ADDR_W-1:0] record_address(input logic [ATTR_W-1:0] attr,
                                                                input logic [TERMS_W-1:0] terms,
                                                                input logic [ADDR_W-1:0] base,
                                                                input logic [12:0] stride);
      logic [ADDR_W-1:0] index;
      index = ADDR_W'(record_index(attr, terms));
      return index * ADDR_W'(stride) + base;
    endfunction

    static function automatic line_t line_of(input logic [ADDR_W-1:0] address);
      return address[47:7];
    endfunction

    static function automatic int granule_of(input logic [ADDR_W-1:0] address);
      return int'(address[6:5]);
    endfunction

    // mix 64 bits
    static function automatic logic [63:0] mix(input logic [63:0] value);
      logic [63:0] x;
      x = value;
      x = x ^ (x >> 33);
      x = x * 64'hff51afd7ed558ccd;
      x = x ^ (x >> 33);
      x = x * 64'hc4ceb9fe1a85ec53;
      x = x ^ (x >> 33);
      return x;
    endfunction

    // Pick one of three shader classes for granule g. Records of one group
    // then often take their arguments from granules of different classes.
    static function automatic int granule_class(input line_t line, input int version, input int g);
      logic [63:0] h;
      logic [1:0] pick;
      h = mix({23'd0, line} ^ (64'(version) << 48) ^ 64'h5bd1e995);
      pick = h[2*g +: 2];
      if (pick == 2'd3)
        return 0;
      return int'(pick);
    endfunction

    // L1 memory content of a line at a version
    static function automatic line_data_t line_content(input line_t line, input int version);
      line_data_t data;
      logic [63:0] seed;
      logic [63:0] common_mask;
      logic [63:0] word;
      int c;
      seed = {23'd0, line} ^ (64'(version) << 44);
      // share about a quarter of the dwords between classes
      common_mask = mix(seed ^ 64'h1234_5678_9abc_def1) & mix(seed ^ 64'h2468_ace0_1357_9bdf);
      for (int g = 0; g < GRANULES; g++) begin
        c = granule_class(line, version, g);
        for (int d = 0; d < DWORDS; d++) begin
          if (common_mask[d])
            word = mix(seed ^ (64'(d) << 56) ^ 64'h0f0f_0000_0000_0001);
          else
            word = mix(seed ^ (64'(d) << 56) ^ (64'(c) << 52) ^ 64'h00f0_0000_0000_0002);
          data[g*GRANULE_BITS + d*32 +: 32] = word[31:0];
        end
      end
      return data;
    endfunction

    static function automatic granule_t granule(input line_data_t data, input int g);
      return data[(g % GRANULES)*GRANULE_BITS +: GRANULE_BITS];
    endfunction

    // shader identifier and local arguments of the record at granule g
    static function automatic granule_t shader_id(input line_data_t data, input int g);
      return granule(data, g);
    endfunction

    static function automatic granule_t record_args(input line_data_t data, input int g);
      return granule(data, (g + 1) % GRANULES);
    endfunction

    // uniform dwords over the records in a granule mask
    static function automatic logic [DWORDS-1:0] uniform_flags(input line_data_t data,
                                                               input logic [GRANULES-1:0] records);
      logic [DWORDS-1:0] flags;
      granule_t first;
      granule_t args;
      bit have_first;
      flags = '1;
      have_first = 0;
      for (int g = 0; g < GRANULES; g++) begin
        if (records[g]) begin
          args = record_args(data, g);
          if (!have_first) begin
            first = args;
            have_first = 1;
          end else begin
            for (int d = 0; d < DWORDS; d++)
              if (args[d*32 +: 32] != first[d*32 +: 32])
                flags[d] = 1'b0;
          end
        end
      end
      return flags;
    endfunction

    // group records by shader identifier, in order of each group's lowest granule;
    // group k's granule mask is at bits [4k+3:4k], unused groups are zero
    static function automatic logic [15:0] group_records(input line_data_t data,
                                                         input logic [GRANULES-1:0] records);
      logic [15:0] groups;
      logic [GRANULES-1:0] left;
      logic [GRANULES-1:0] mask;
      int count;
      groups = '0;
      left = records;
      count = 0;
      for (int g = 0; g < GRANULES; g++) begin
        if (left[g]) begin
          mask = '0;
          for (int h = g; h < GRANULES; h++)
            if (left[h] && shader_id(data, h) == shader_id(data, g))
              mask[h] = 1'b1;
          left = left & ~mask;
          groups[4*count +: 4] = mask;
          count++;
        end
      end
      return groups;
    endfunction

    static function automatic int group_count(input logic [15:0] groups);
      int count;
      count = 0;
      for (int k = 0; k < GRANULES; k++)
        if (groups[4*k +: 4] != 4'd0)
          count++;
      return count;
    endfunction

    // bin positions of a record-ordered add: up from 0 for the first granule, down from 31 otherwise
    static function automatic int bin_position(input bit first_granule, input int up, input int down);
      if (first_granule)
        return up;
      return 31 - down;
    endfunction

  endclass

endpackage
