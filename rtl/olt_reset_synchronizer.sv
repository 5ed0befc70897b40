// ==========================================================================
// olt_reset_synchronizer.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ==========================================================================

module olt_reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first;

  // The only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      reset <= 1'b1;
    end else begin
      first <= 1'b0;
      reset <= first;
    end
  end

endmodule
