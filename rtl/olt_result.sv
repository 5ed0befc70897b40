// ==========================================================================
// olt_result.sv
// Result arbitration, context check and completion
// ==========================================================================

module olt_result (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                wake,
  input  logic                init_active,

  input  logic [3:0]          head_valid,
  input  logic [3:0][127:0]   head_result,
  input  logic [3:0][9:0]     head_ctx,
  input  logic [3:0][5:0]     head_gen,
  input  logic [3:0]          head_crc_ok,
  output logic [3:0]          head_pop,

  input  logic [2:0]          free_slots,
  input  logic                reissue_waiting,
  output logic                reserve_result,
  output logic                release_result,

  output logic [3:0]          claim_next,
  output logic [3:0]          claim,
  output logic [7:0]          claim_index,

  input  logic [3:0]          bank_data,
  input  logic [3:0][63:0]    bank_word_c,
  input  logic [3:0][31:0]    bank_word_s,

  output logic [9:0]          query_ctx,
  input  logic                query_allocated,
  input  logic                under_reissue,
  input  logic [9:0]          under_reissue_ctx,

  output logic                response_push,
  output logic [127:0]        response_result,
  output logic [15:0]         response_tag,
  output logic [7:0]          response_status,

  output logic                release_valid,
  output logic [9:0]          release_ctx,
  output logic                release_quarantine,

  output logic                crc_push,
  output logic [9:0]          crc_ctx,
  output logic [5:0]          crc_gen,
  input  logic                reissue_full,

  output logic                count_done,
  output logic                count_crc_error,
  output logic                count_stale,
  output logic                count_crc_drop
);

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // A head register that will be valid next cycle is announced on wake.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign idle = ~wake & (claim == 4'b0000);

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
  // Link arbitration and bank claim
  // ------------------------------------------------------------------------

  logic [1:0] round_robin;
  logic [3:0] eligible;
  logic       grant;
  logic [1:0] link;

  logic [2:0] slots_needed;

  // Nothing is claimed during the init pass, which owns every bank. A
  // waiting reissue needs two free entries, so results leave it one.
  assign slots_needed = reissue_waiting ? 3'd2 : 3'd1;
  assign eligible     = head_valid & {4{~init_active & (free_slots >= slots_needed)}};
  assign grant    = |eligible;

  always_comb begin
    link = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[round_robin + 2'(offset)]) begin
        link = round_robin + 2'(offset);
      end
    end
  end

  assign head_pop       = grant ? (4'b0001 << link) : 4'b0000;
  assign reserve_result = grant;
  assign claim_next     = grant ? (4'b0001 << head_ctx[link][9:8]) : 4'b0000;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      round_robin <= 2'd0;
      claim       <= 4'b0000;
    end else begin
      claim <= claim_next;
      if (grant) begin
        round_robin <= link + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------------

  logic [127:0] read_result;
  logic [9:0]   read_ctx;
  logic [5:0]   read_gen;
  logic         read_crc_ok;
  logic [1:0]   read_link;

  always_ff @(posedge unit_clk) begin
    if (grant) begin
      read_result <= head_result[link];
      read_ctx    <= head_ctx[link];
      read_gen    <= head_gen[link];
      read_crc_ok <= head_crc_ok[link];
      read_link   <= link;
    end
  end

  assign claim_index = read_ctx[7:0];

  // The context state is looked up during the read and answered registered.
  assign query_ctx   = read_ctx;

  // ------------------------------------------------------------------------
  // Check stage, with the bank's read data
  // ------------------------------------------------------------------------

  logic [127:0] check_result;
  logic [9:0]   check_ctx;
  logic [5:0]   check_gen;
  logic         check_crc_ok;
  logic [1:0]   check_link;
  logic         check_valid;

  always_ff @(posedge unit_clk) begin
    if (|claim) begin
      check_result <= read_result;
      check_ctx    <= read_ctx;
      check_gen    <= read_gen;
      check_crc_ok <= read_crc_ok;
      check_link   <= read_link;
    end
  end

  logic [15:0] tag;
  logic [5:0]  generation;
  logic [3:0]  retry;
  logic        live;

  assign check_valid = |bank_data;
  assign tag         = bank_word_c[check_ctx[9:8]][23:8];
  assign generation  = bank_word_s[check_ctx[9:8]][15:10];
  assign retry       = bank_word_s[check_ctx[9:8]][9:6];

  // Live: allocated, same generation and not between a reissue's read and write
  assign live = query_allocated
              & (generation == check_gen)
              & ~(under_reissue & (under_reissue_ctx == check_ctx));

  // ------------------------------------------------------------------------
  // Decisions
  // ------------------------------------------------------------------------

  assign response_push   = check_valid & live & check_crc_ok;
  assign response_result = check_result;
  assign response_tag    = tag;
  assign response_status = {retry, check_link, 2'b00};
  assign release_result  = check_valid & ~(live & check_crc_ok);

  // A context that was reissued may still have results in flight.
  assign release_valid      = response_push;
  assign release_ctx        = check_ctx;
  assign release_quarantine = retry != 4'd0;

  assign crc_push = check_valid & live & ~check_crc_ok & ~reissue_full;
  assign crc_ctx  = check_ctx;
  assign crc_gen  = check_gen;

  assign count_done      = response_push;
  assign count_crc_error = check_valid & ~check_crc_ok;
  assign count_stale     = check_valid & ~live;
  assign count_crc_drop  = check_valid & live & ~check_crc_ok & reissue_full;

endmodule
