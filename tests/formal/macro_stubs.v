// ==========================================================================
// macro_stubs.v
// SRAM macros cut to free read data for proofs
// ==========================================================================

// The read data may take any value in any cycle, which covers every content
// of the array and the unknown data of the kit's model.

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule

module fakeram7_256x32 (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule
