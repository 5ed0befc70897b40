// ==========================================================================
// olt_issue_queue.sv
// Issue queue, credit counter and issue link
// ==========================================================================

module olt_issue_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         wake,
  input  logic         credit_enable,
  input  logic         alloc_write,
  input  logic [179:0] alloc_data,
  input  logic         reissue_write,
  input  logic [179:0] reissue_data,
  output logic         space,
  output logic         iss_valid,
  output logic [179:0] iss_data,
  input  logic         iss_credit
);

  logic valid_register;

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS  = 5;

  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT   = COUNT_BITS'(DEPTH);

  logic [179:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   used;
  logic [COUNT_BITS-1:0]   used_next;
  logic                    write;
  logic [179:0]            write_data;

  logic                    credit_counting;
  logic                    credit_pulse;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_ready;
  logic                    send;

  // Credit port register
  // Credits count from the cycle after credit_enable rises, the same cycle
  // in which the receive units send their first result credit.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_counting <= 1'b0;
      credit_pulse    <= 1'b0;
    end else begin
      credit_counting <= credit_enable;
      credit_pulse    <= iss_credit & credit_counting;
    end
  end

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // The credit port register stays on the root clock, so the gate opens in
  // the cycle after a credit arrives, from the credit pin itself. Writes are
  // announced a cycle ahead on wake.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign idle = (used == '0) & ~valid_register & ~(iss_credit & credit_counting) & ~wake;

  always_ff @(posedge clk) begin
    if (reset)
      gate_open <= 1'b1;
    else
      gate_open <= ~idle;
  end

  olt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | reset),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Gate checks. An idle cycle closes the gate for the edge that ends the
  // next cycle, whose pulse would show at the falling edge after that.
  clock_runs_in_shift: assert property (@(negedge clk) test_enable & $past(test_enable) |-> unit_clk);
  clock_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset) & $past(~reset & idle, 2) |-> ~unit_clk);

  // ------------------------------------------------------------------------
  // Queue, credits and link
  // ------------------------------------------------------------------------

  // Queue entries
  assign write      = alloc_write | reissue_write;
  assign write_data = reissue_write ? reissue_data : alloc_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge unit_clk) begin
      if (write & (write_pointer == POINTER_BITS'(i)))
        entry[i] <= write_data;
    end
  end

  // Pointers and fill level
  assign credit_ready = (credits != '0) | credit_pulse;
  assign send         = (used != '0) & credit_ready;
  assign used_next    = used + COUNT_BITS'(write) - COUNT_BITS'(send);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      space         <= 1'b1;
    end else begin
      if (write)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (send)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      used  <= used_next;
      space <= used_next != FULL_COUNT;
    end
  end

  // Credit counter
  always_ff @(posedge unit_clk) begin
    if (reset)
      credits <= '0;
    else
      credits <= credits + CREDIT_BITS'(credit_pulse) - CREDIT_BITS'(send);
  end

  // Issue link register
  always_ff @(posedge unit_clk) begin
    if (reset)
      valid_register <= 1'b0;
    else
      valid_register <= send;
  end

  always_ff @(posedge unit_clk) begin
    if (send)
      iss_data <= entry[read_pointer];
  end

  // Port held off while in reset
  // The reset is asserted asynchronously, so masking it here keeps a
  // transfer from completing at the first edge of a reset.
  assign iss_valid = valid_register & !reset;

endmodule
