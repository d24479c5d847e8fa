// Wave former record grouping

module hwp_former_group
  import hwp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [4*WAVE_LANES-1:0]          record_positions,
  input  logic [5:0]                       id_equal,
  input  logic [6*DWORDS-1:0]              dword_equal,

  output logic [3:0]                       record_present,
  output logic [15:0]                      member,
  output logic [4*beats(LANES)-1:0]        group_beats,
  output logic [4*DWORDS-1:0]              uniform
);

  localparam int BEATS = beats(LANES);

  logic [BEATS-1:0]      record_beats [4];
  logic [3:0]            same [4];

  // index of the compare between line granules a and b
  function automatic int pair(input int a, input int b);
    int low;
    int high;
    low = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (low == 0) begin
      return high - 1;
    end
    if (low == 1) begin
      return high + 1;
    end
    return 5;
  endfunction

  // beats and presence of each record
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < BEATS; k++) begin
        record_beats[g][k] = 1'b0;
        for (int j = 0; j < LANES; j++) begin
          if (LANES * k + j < WAVE_LANES) begin
            record_beats[g][k] = record_beats[g][k] | record_positions[WAVE_LANES*g+LANES*k+j];
          end
        end
      end
      record_present[g] = |record_positions[WAVE_LANES*g +: WAVE_LANES];
    end
  end

  // equal shader identifiers
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int h = 0; h < 4; h++) begin
        same[g][h] = (g == h) ? 1'b1 : id_equal[pair(g, h)];
      end
    end
  end

  // members, beats and uniform dwords of the group of each record
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int b = 0; b < 4; b++) begin
        member[4*h+b] = (b == h) || (record_present[b] && same[h][b]);
      end
      // An absent record has no beats, so the beats need no presence term.
      group_beats[BEATS*h +: BEATS] = '0;
      for (int b = 0; b < 4; b++) begin
        if (same[h][b]) begin
          group_beats[BEATS*h +: BEATS] = group_beats[BEATS*h +: BEATS] | record_beats[b];
        end
      end
      for (int d = 0; d < DWORDS; d++) begin
        uniform[DWORDS*h+d] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (b != h && member[4*h+b] && !dword_equal[DWORDS*pair((h+1)%4, (b+1)%4)+d]) begin
            uniform[DWORDS*h+d] = 1'b0;
          end
        end
      end
    end
  end

endmodule
