// ==========================================================================
// olt_response_out.sv
// Response FIFO with reservations and response link
// ==========================================================================

module olt_response_out #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         wake,
  input  logic         result_push,
  input  logic [127:0] result_push_result,
  input  logic [15:0]  result_push_tag,
  input  logic [7:0]   result_push_status,
  input  logic         abandon_push,
  input  logic [15:0]  abandon_push_tag,
  input  logic [7:0]   abandon_push_status,
  input  logic         reserve_result,
  input  logic         reserve_abandon,
  input  logic         release_result,
  input  logic         release_abandon,
  output logic [2:0]   free_slots,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_result,
  output logic [15:0]  rsp_tag,
  output logic [7:0]   rsp_status,
  output logic         time_hold
);

  logic valid_register;

  // Entry: result, tag, status
  localparam int ENTRY_BITS   = 152;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1) + 1;

  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT   = COUNT_BITS'(DEPTH);

  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [ENTRY_BITS-1:0]   result_entry;
  logic [ENTRY_BITS-1:0]   abandon_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_second;
  logic [POINTER_BITS-1:0] abandon_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   used;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   used_hold;
  logic [COUNT_BITS-1:0]   used_next;
  logic [COUNT_BITS-1:0]   reserved_next;
  logic [COUNT_BITS-1:0]   free_hold;
  logic [COUNT_BITS-1:0]   pushes;
  logic                    link_load;
  logic                    pop;

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // Pushes, reservations and releases are announced a cycle ahead on wake.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign idle = ~wake & (used == '0) & (reserved == '0) & ~valid_register;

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
  // FIFO and link
  // ------------------------------------------------------------------------

  // Entries
  assign result_entry  = {result_push_result, result_push_tag, result_push_status};
  assign abandon_entry = {128'd0, abandon_push_tag, abandon_push_status};

  assign write_pointer_second = (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
  assign abandon_pointer      = result_push ? write_pointer_second : write_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge unit_clk) begin
      if (result_push & (write_pointer == POINTER_BITS'(i)))
        entry[i] <= result_entry;
      else if (abandon_push & (abandon_pointer == POINTER_BITS'(i)))
        entry[i] <= abandon_entry;
    end
  end

  // Link load and pop
  // rsp_ready goes straight to the load and the pop, without a capture
  // flop, so a response is never replaced in the cycle that ready falls.
  assign link_load = !valid_register | rsp_ready;
  assign pop       = link_load & (used != '0);
  assign time_hold = (used == FULL_COUNT) & !rsp_ready;

  // Fill level and reservations
  assign pushes        = COUNT_BITS'(result_push) + COUNT_BITS'(abandon_push);
  assign used_hold     = used + pushes;
  assign used_next     = used_hold - COUNT_BITS'(pop);
  assign reserved_next = reserved + COUNT_BITS'(reserve_result) + COUNT_BITS'(reserve_abandon) - COUNT_BITS'(release_result) - COUNT_BITS'(release_abandon) - pushes;
  assign free_hold     = FULL_COUNT - used_hold - reserved_next;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      reserved      <= '0;
      free_slots    <= 3'(DEPTH);
    end else begin
      if (result_push & abandon_push)
        write_pointer <= (write_pointer_second == LAST_POINTER) ? '0 : write_pointer_second + 1'b1;
      else if (result_push | abandon_push)
        write_pointer <= write_pointer_second;
      if (pop)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      used       <= used_next;
      reserved   <= reserved_next;
      free_slots <= pop ? 3'(free_hold + 1'b1) : 3'(free_hold);
    end
  end

  // Response link register
  always_ff @(posedge unit_clk) begin
    if (reset)
      valid_register <= 1'b0;
    else if (link_load)
      valid_register <= used != '0;
  end

  always_ff @(posedge unit_clk) begin
    if (pop) begin
      rsp_result <= entry[read_pointer][151:24];
      rsp_tag    <= entry[read_pointer][23:8];
      rsp_status <= entry[read_pointer][7:0];
    end
  end

  // Port held off while in reset
  // The reset is asserted asynchronously, so masking it here keeps a
  // transfer from completing at the first edge of a reset.
  assign rsp_valid = valid_register & !reset;

endmodule
