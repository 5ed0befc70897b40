// ==========================================================================
// reissue_read_env.v
// Clock, reset and checks of the read-data flag proof
// ==========================================================================

module reissue_read_env (
  input clk,
  input reset,
  input checking,
  input flag_seen
);

  // One step a half cycle
  reg last_clk;

  always @($global_clock)
    last_clk <= clk;

  always @*
    assume (clk != last_clk);

  // Reset over the first two cycles, so every flop behind a gate takes it
  // at one edge at least, as the core reset does (Specification, Section 10.1)
  reg [2:0] steps = 3'd0;

  always @($global_clock)
    if (steps != 3'd7)
      steps <= steps + 3'd1;

  always @*
    if (steps < 3'd4)
      assume (reset);

  // The read state term of checking never changes its value
  always @*
    if (steps >= 3'd4)
      checking_is_flag: assert (checking == flag_seen);

  // Reads that reach the check
  reg       last_flag = 1'b0;
  reg [1:0] reads     = 2'd0;

  always @($global_clock) begin
    last_flag <= flag_seen;
    if (steps >= 3'd4 && flag_seen && !last_flag && reads != 2'd3)
      reads <= reads + 2'd1;
  end

  always @* begin
    first_read: cover (reads == 2'd1);
    second_read: cover (reads == 2'd2);
  end

endmodule
