// ==========================================================================
// olt_timeout_scanner.sv
// Start-up sequence, time base and timeout scan
// ==========================================================================

module olt_timeout_scanner (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                wake,

  input  logic [15:0]         cfg_timeout,
  input  logic [8:0]          cfg_max_result_age,
  input  logic [2:0]          cfg_time_prescale,
  input  logic                time_hold,

  output logic                init_active,
  output logic                init_write,
  output logic [7:0]          init_index,
  output logic                credit_enable,
  output logic                run,
  output logic [15:0]         now,

  input  logic [10:0]         outstanding,
  input  logic                any_quarantine,

  input  logic [3:0]          result_claim_next,
  input  logic [3:0]          reissue_claim_next,
  input  logic                reissue_room,
  output logic [3:0]          request,
  input  logic [3:0]          taken,
  output logic [3:0]          claim,
  output logic [7:0]          read_index,

  input  logic [3:0]          bank_data,
  input  logic [3:0][31:0]    bank_word_s,

  output logic [5:0]          skip_group,
  input  logic [15:0]         skip_free,
  output logic [9:0]          query_ctx,
  input  logic                query_allocated,
  input  logic                query_quarantined,

  output logic                timeout_push,
  output logic [9:0]          timeout_ctx,
  output logic [5:0]          timeout_gen,
  output logic                expire_free,
  output logic [9:0]          expire_ctx,
  output logic                busy
);

  // ------------------------------------------------------------------------
  // Start-up sequence
  // ------------------------------------------------------------------------

  // The credit ports are registers that start the cycle after they see
  // credit_enable, so it is high from cycle 7 for the first credits in
  // cycle 8.
  localparam logic [12:0] CREDIT_START = 13'd6;
  localparam logic [12:0] INIT_LAST    = 13'd255;
  localparam logic [12:0] DRAIN_LAST   = 13'd4351;

  logic [12:0] startup_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_count <= 13'd0;
      init_active   <= 1'b1;
      credit_enable <= 1'b0;
      run           <= 1'b0;
    end else if (~run) begin
      startup_count <= startup_count + 13'd1;
      if (startup_count == INIT_LAST) begin
        init_active <= 1'b0;
      end
      if (startup_count == CREDIT_START) begin
        credit_enable <= 1'b1;
      end
      if (startup_count == DRAIN_LAST) begin
        run <= 1'b1;
      end
    end
  end

  assign init_write = init_active & ~reset;
  assign init_index = startup_count[7:0];

  // ------------------------------------------------------------------------
  // Time base
  // ------------------------------------------------------------------------

  logic [2:0] prescale_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale_count <= 3'd0;
      now            <= 16'd0;
    end else if (~time_hold) begin
      if (prescale_count >= cfg_time_prescale) begin
        prescale_count <= 3'd0;
        now            <= now + 16'd1;
      end else begin
        prescale_count <= prescale_count + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  logic active;
  logic idle;
  logic gate_open;
  logic scan_clk;
  logic judge_valid;

  assign active = run & ((outstanding != 11'd0) | any_quarantine);
  assign busy   = active | (|claim) | (|bank_data) | judge_valid;

  // Registered a cycle early and kept open while reads are in flight. Wake
  // announces an allocation or a quarantine mark, so the gate is open at
  // every allocation and a skip never rests on free bits sampled before one.
  assign idle = ~busy & ~wake;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_open <= 1'b0;
    end else begin
      gate_open <= ~idle;
    end
  end

  olt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | reset),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  // Gate checks. An idle cycle closes the gate for the edge that ends the
  // next cycle, whose pulse would show at the falling edge after that.
  clock_runs_in_shift: assert property (@(negedge clk) test_enable & $past(test_enable) |-> scan_clk);
  clock_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset) & $past(~reset & idle, 2) |-> ~scan_clk);

  // ------------------------------------------------------------------------
  // Walk and bank reads
  // ------------------------------------------------------------------------

  logic [9:0]  position;
  logic [1:0]  bank;
  logic [5:0]  group_number;
  logic [15:0] group_free;
  logic        free_here;
  logic        skip;
  logic        want;
  logic        read_now;
  logic        bank_free;
  logic [3:0]  deferred;
  logic        starving;
  logic        claim_go;

  assign bank = position[9:8];

  // Free bits of the current group, a cycle old. A context that was just
  // staged may be skipped and one just freed read, both harmlessly.
  assign skip_group = position[9:4];
  assign free_here  = (group_number == position[9:4]) & group_free[position[3:0]];
  assign skip       = active & free_here;

  always_ff @(posedge scan_clk) begin
    group_number <= position[9:4];
    group_free   <= skip_free;
  end

  // The bank gives the scanner a slot that no other operation takes in the
  // same cycle, so the walk never delays an allocation or a refill. No such
  // read starts while a claimed read of the scanner is in flight.
  assign want     = active & ~free_here & reissue_room & ~(|claim);
  assign request  = want ? (4'b0001 << bank) : 4'b0000;
  assign read_now = |taken;

  // After 15 cycles without an idle slot the scanner claims its bank a
  // cycle ahead, over the allocation and the prefetch, so every pass ends.
  assign bank_free = ~result_claim_next[bank] & ~reissue_claim_next[bank];
  assign starving  = deferred == 4'd15;
  assign claim_go  = want & ~read_now & starving & bank_free;

  always_ff @(posedge scan_clk) begin
    if (reset) begin
      position <= 10'd0;
      claim    <= 4'b0000;
      deferred <= 4'd0;
    end else begin
      claim <= claim_go ? (4'b0001 << bank) : 4'b0000;
      if (skip | read_now | claim_go) begin
        position <= position + 10'd1;
      end
      if (read_now | claim_go) begin
        deferred <= 4'd0;
      end else if (want & ~starving) begin
        deferred <= deferred + 4'd1;
      end
    end
  end

  logic [9:0] claim_ctx;
  logic [9:0] read_ctx;

  always_ff @(posedge scan_clk) begin
    if (claim_go) begin
      claim_ctx <= position;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (read_now) begin
      read_ctx <= position;
    end else if (|claim) begin
      read_ctx <= claim_ctx;
    end
  end

  assign read_index = (|claim) ? claim_ctx[7:0] : position[7:0];

  // ------------------------------------------------------------------------
  // Age of the state word
  // ------------------------------------------------------------------------

  logic [15:0] issue_time;
  logic [5:0]  generation;
  logic [15:0] age;
  logic [15:0] timeout_limit;
  logic [9:0]  judge_ctx;
  logic [5:0]  judge_gen;
  logic        judge_stale;
  logic        judge_expired;

  assign issue_time    = bank_word_s[read_ctx[9:8]][31:16];
  assign generation    = bank_word_s[read_ctx[9:8]][15:10];
  assign age           = now - issue_time;
  assign timeout_limit = cfg_timeout[15] ? 16'h7FFF : cfg_timeout;
  assign query_ctx     = read_ctx;

  always_ff @(posedge scan_clk) begin
    if (reset) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= |bank_data;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (|bank_data) begin
      judge_ctx     <= read_ctx;
      judge_gen     <= generation;
      judge_stale   <= age > timeout_limit;
      judge_expired <= age >= {7'd0, cfg_max_result_age};
    end
  end

  // ------------------------------------------------------------------------
  // Timeout and quarantine expiry
  // ------------------------------------------------------------------------

  assign timeout_push = judge_valid & query_allocated & judge_stale;
  assign timeout_ctx  = judge_ctx;
  assign timeout_gen  = judge_gen;
  assign expire_free  = judge_valid & query_quarantined & judge_expired;
  assign expire_ctx   = judge_ctx;

endmodule
