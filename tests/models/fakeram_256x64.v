// ==========================================================================
// fakeram_256x64.v
// SRAM macro model, unknown read data after an idle cycle
// ==========================================================================

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  // An unknown address or write enable spoils the whole array, as in the kit
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{addr_in, we_in} === 1'bx) begin
        for (integer index = 0; index < 256; index = index + 1)
          memory[index] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else
      rd_out <= {64{1'bx}};
  end

endmodule
