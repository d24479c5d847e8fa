// Single-port SRAM macro model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] read_word;

  // take a stuck bit from the command line when it names this instance or all
  // (+fault_macro=<path>|all +fault_addr=<word> +fault_bit=<bit> +fault_value=<0|1>)
  string fault_macro;
  int    fault_addr = -1;
  int    fault_bit = 0;
  int    fault_value = 0;

  initial begin
    if ($value$plusargs("fault_macro=%s", fault_macro) &&
        (fault_macro == "all" || fault_macro == $sformatf("%m"))) begin
      fault_addr = 0;
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_addr, fault_value);
    end
  end

  // apply the stuck bit on the read path
  always_comb begin
    read_word = memory[addr_in];
    if (fault_addr >= 0 && int'(addr_in) == fault_addr) begin
      read_word[fault_bit] = fault_value[0];
    end
  end

  // write or read one word, output holds across writes
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= read_word;
      end
    end
  end

endmodule
