// Cell and macro shells

// clock gate, turned into load enables before the proof
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

// record macro, removed before the proof so that its read data is free
(* blackbox *)
module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
endmodule
