// Register file macro model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] read_word;

  // write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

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
    read_word = memory[raddr_in];
    if (fault_addr >= 0 && int'(raddr_in) == fault_addr) begin
      read_word[fault_bit] = fault_value[0];
    end
  end

  // read before the same-edge write lands
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule
