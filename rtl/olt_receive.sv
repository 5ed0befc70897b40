// ==========================================================================
// olt_receive.sv
// Result link, CRC-32 check and result buffer
// ==========================================================================

module olt_receive #(
  parameter int RESULT_CREDITS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         credit_enable,
  input  logic         res_valid,
  input  logic [175:0] res_data,
  output logic         res_credit,
  output logic         head_valid,
  output logic [127:0] head_result,
  output logic [9:0]   head_ctx,
  output logic [5:0]   head_gen,
  output logic         head_crc_ok,
  input  logic         head_pop,
  output logic         busy
);

  logic credit_register;

  // Entry: result, context, generation, CRC good
  localparam int PAYLOAD_BITS = 144;
  localparam int ENTRY_BITS   = 145;

  // The link and head registers hold two of the credits
  localparam int BUFFER_DEPTH = RESULT_CREDITS - 2;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS   = $clog2(BUFFER_DEPTH + 1);
  localparam int OWED_BITS    = $clog2(RESULT_CREDITS + 2);

  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(BUFFER_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT   = COUNT_BITS'(BUFFER_DEPTH);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // CRC matrix
  // Row j holds the payload bits that feed CRC bit j, and in its top bit
  // the contribution of the all-ones initial value.
  function automatic logic [31:0][PAYLOAD_BITS:0] crc_matrix();
    logic [31:0][PAYLOAD_BITS:0] state;
    logic [PAYLOAD_BITS:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
      state[j][PAYLOAD_BITS] = 1'b1;
    end
    for (int i = PAYLOAD_BITS - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = !feedback[i];
      for (int j = 31; j > 0; j--) begin
        state[j] = POLYNOMIAL[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][PAYLOAD_BITS:0] CRC_MATRIX = crc_matrix();

  logic                    link_valid;
  logic [175:0]            link_data;
  logic                    link_move;
  logic [PAYLOAD_BITS-1:0] link_payload;
  logic [31:0]             crc_expected;
  logic [ENTRY_BITS-1:0]   link_entry;

  logic [ENTRY_BITS-1:0]   buffer [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   used;
  logic                    buffer_empty;
  logic                    buffer_full;
  logic                    buffer_push;
  logic                    buffer_pop;

  logic                    head_taken;
  logic                    head_free;
  logic                    head_from_buffer;
  logic                    head_from_link;
  logic                    head_load;
  logic [ENTRY_BITS-1:0]   head_next;

  logic                    credits_started;
  logic                    credits_start;
  logic [OWED_BITS-1:0]    owed;
  logic [OWED_BITS-1:0]    owed_total;

  // Link register
  always_ff @(posedge clk) begin
    if (reset)
      link_valid <= 1'b0;
    else
      link_valid <= res_valid | (link_valid & !link_move);
  end

  always_ff @(posedge clk) begin
    if (res_valid)
      link_data <= res_data;
  end

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // The link register stays on the root clock, so the gate opens in the
  // cycle after a result arrives, from res_valid itself.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign busy = link_valid | (used != '0) | head_valid;
  assign idle = ~busy & ~res_valid & credits_started & (owed == '0) & ~credit_register;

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
  // Check, buffer and head
  // ------------------------------------------------------------------------

  // CRC check
  assign link_payload = link_data[175:32];

  for (genvar j = 0; j < 32; j++) begin : g_crc
    assign crc_expected[j] = (^(link_payload & CRC_MATRIX[j][PAYLOAD_BITS-1:0])) ^ CRC_MATRIX[j][PAYLOAD_BITS];
  end

  assign link_entry = {link_payload, crc_expected == link_data[31:0]};

  // Moves into the head register and the buffer
  assign buffer_empty     = used == '0;
  assign buffer_full      = used == FULL_COUNT;
  assign head_taken       = head_valid & head_pop;
  assign head_free        = !head_valid | head_pop;
  assign head_from_buffer = head_free & !buffer_empty;
  assign head_from_link   = head_free & buffer_empty & link_valid;
  assign head_load        = head_from_buffer | head_from_link;
  assign head_next        = head_from_buffer ? buffer[read_pointer] : link_entry;
  assign buffer_pop       = head_from_buffer;
  assign buffer_push      = link_valid & !head_from_link & (!buffer_full | buffer_pop);
  assign link_move        = head_from_link | buffer_push;

  // Result buffer
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    always_ff @(posedge unit_clk) begin
      if (buffer_push & (write_pointer == POINTER_BITS'(i)))
        buffer[i] <= link_entry;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end else begin
      if (buffer_push)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (buffer_pop)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      used <= used + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  // Head register
  always_ff @(posedge unit_clk) begin
    if (reset)
      head_valid <= 1'b0;
    else
      head_valid <= head_load | (head_valid & !head_pop);
  end

  always_ff @(posedge unit_clk) begin
    if (head_load) begin
      head_result <= head_next[144:17];
      head_ctx    <= head_next[16:7];
      head_gen    <= head_next[6:1];
      head_crc_ok <= head_next[0];
    end
  end

  // Credit return
  // Initial credits and freed slots share one pulse a cycle, so the ones
  // not yet sent are counted in owed.
  assign credits_start = credit_enable & !credits_started;
  assign owed_total    = owed + OWED_BITS'(head_taken) + (credits_start ? OWED_BITS'(RESULT_CREDITS) : '0);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      credits_started <= 1'b0;
      owed            <= '0;
      credit_register      <= 1'b0;
    end else begin
      if (credits_start)
        credits_started <= 1'b1;
      owed       <= (owed_total != '0) ? owed_total - 1'b1 : '0;
      credit_register <= owed_total != '0;
    end
  end

  // Port held off while in reset
  // The reset is asserted asynchronously, so masking it here keeps a
  // transfer from completing at the first edge of a reset.
  assign res_credit = credit_register & !reset;

endmodule
