// ==========================================================================
// olt_request_in.sv
// Request port, skid buffer and table-map lookup
// ==========================================================================

module olt_request_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         run,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [159:0] req_key,
  input  logic [7:0]   req_table,
  input  logic [15:0]  req_tag,
  output logic [7:0]   map_index,
  input  logic [5:0]   map_entry,
  output logic         stage_valid,
  output logic [159:0] stage_key,
  output logic [7:0]   stage_table,
  output logic [15:0]  stage_tag,
  output logic [1:0]   stage_coproc,
  output logic [3:0]   stage_local_table,
  input  logic         stage_accept,
  output logic         count_request,
  output logic         accepted,
  output logic         busy
);

  logic ready_register;

  // Entry: key, table ID, tag, table-map entry
  localparam int ENTRY_BITS = 190;

  logic                  input_valid;
  logic [159:0]          input_key;
  logic [7:0]            input_table;
  logic [15:0]           input_tag;
  logic [ENTRY_BITS-1:0] input_entry;

  logic [1:0]            skid_count;
  logic [ENTRY_BITS-1:0] skid_first;
  logic [ENTRY_BITS-1:0] skid_second;

  logic                  stage_taken;
  logic                  stage_free;
  logic                  stage_from_skid;
  logic                  stage_from_input;
  logic                  stage_load;
  logic [ENTRY_BITS-1:0] stage_next;

  logic                  skid_push;
  logic                  skid_pop;
  logic                  skid_push_first;
  logic                  skid_push_second;
  logic                  skid_shift;
  logic [1:0]            skid_count_next;

  logic [2:0]            occupancy_next;

  // Input register
  assign accepted = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= accepted;
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      input_key   <= req_key;
      input_table <= req_table;
      input_tag   <= req_tag;
    end
  end

  assign count_request = input_valid;

  // Table-map lookup
  assign map_index   = input_table;
  assign input_entry = {input_key, input_table, input_tag, map_entry};

  // Stage and skid moves
  assign stage_taken      = stage_valid & stage_accept;
  assign stage_free       = !stage_valid | stage_accept;
  assign stage_from_skid  = stage_free & (skid_count != 2'd0);
  assign stage_from_input = stage_free & (skid_count == 2'd0) & input_valid;
  assign stage_load       = stage_from_skid | stage_from_input;
  assign stage_next       = stage_from_skid ? skid_first : input_entry;

  assign skid_pop         = stage_from_skid;
  assign skid_push        = input_valid & !stage_from_input;
  assign skid_shift       = skid_pop & (skid_count == 2'd2);
  assign skid_push_first  = skid_push & ((skid_count == 2'd0) | (skid_pop & (skid_count == 2'd1)));
  assign skid_push_second = skid_push & !skid_push_first;
  assign skid_count_next  = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // The input register stays on the root clock, so the gate opens in the
  // cycle after a transfer, from the transfer itself.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign busy = input_valid | stage_valid | (skid_count != 2'd0);
  assign idle = ~busy & ~accepted & ready_register;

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
  // Stage and skid buffer
  // ------------------------------------------------------------------------

  // Skid buffer
  always_ff @(posedge unit_clk) begin
    if (reset)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  always_ff @(posedge unit_clk) begin
    if (skid_shift)
      skid_first <= skid_second;
    else if (skid_push_first)
      skid_first <= input_entry;
  end

  always_ff @(posedge unit_clk) begin
    if (skid_push_second)
      skid_second <= input_entry;
  end

  // Stage register
  always_ff @(posedge unit_clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= stage_load | (stage_valid & !stage_accept);
  end

  always_ff @(posedge unit_clk) begin
    if (stage_load) begin
      stage_key         <= stage_next[189:30];
      stage_table       <= stage_next[29:22];
      stage_tag         <= stage_next[21:6];
      stage_coproc      <= stage_next[5:4];
      stage_local_table <= stage_next[3:0];
    end
  end

  // Ready
  // Ready is registered, so it must leave room for the request in the input
  // register and one more accepted in the cycle that ready falls.
  assign occupancy_next = {2'b00, stage_valid} + {1'b0, skid_count} + {2'b00, input_valid} + {2'b00, accepted} - {2'b00, stage_taken};

  always_ff @(posedge unit_clk) begin
    if (reset)
      ready_register <= 1'b0;
    else
      ready_register <= run & (occupancy_next <= 3'd2);
  end

  // Port held off while in reset
  // The reset is asserted asynchronously, so masking it here keeps a
  // transfer from completing at the first edge of a reset.
  assign req_ready = ready_register & !reset;

endmodule
