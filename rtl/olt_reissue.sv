// ==========================================================================
// olt_reissue.sv
// Reissue FIFO, context re-check, reissue and abandon
// ==========================================================================

module olt_reissue (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                wake,
  input  logic [3:0]          cfg_retry_limit,
  input  logic [15:0]         now,

  input  logic                result_push,
  input  logic [9:0]          result_ctx,
  input  logic [5:0]          result_gen,
  input  logic                scanner_push,
  input  logic [9:0]          scanner_ctx,
  input  logic [5:0]          scanner_gen,
  input  logic                complete,
  input  logic [9:0]          complete_ctx,
  output logic                full,
  output logic                scanner_room,

  input  logic [3:0]          result_claim_next,
  output logic [3:0]          claim_next,
  output logic [3:0]          claim,
  output logic [7:0]          claim_index,
  output logic                bank_read,
  output logic                bank_write,
  output logic [31:0]         write_word_s,

  input  logic [3:0]          bank_data,
  input  logic [3:0][63:0]    bank_word_a,
  input  logic [3:0][63:0]    bank_word_b,
  input  logic [3:0][63:0]    bank_word_c,
  input  logic [3:0][31:0]    bank_word_s,

  output logic [9:0]          query_ctx,
  input  logic                query_allocated,

  input  logic [3:0]          queue_space,
  output logic [3:0]          queue_claim,
  output logic [3:0]          queue_write,
  output logic [179:0]        queue_data,

  input  logic [2:0]          free_slots,
  output logic                reserve_abandon,
  output logic                release_abandon,
  output logic                abandon_push,
  output logic [15:0]         abandon_tag,
  output logic [7:0]          abandon_status,

  output logic                abandon_mark,
  output logic [9:0]          abandon_ctx,
  output logic                under_reissue,
  output logic [9:0]          under_reissue_ctx,
  output logic                waiting,

  output logic                count_abandon,
  output logic                count_timeout,

  output logic                busy,
  output logic [3:0]          queue_wake
);

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // Pushes and completions are announced a cycle ahead on wake.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign idle = ~busy & ~wake;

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
  // Reissue FIFO
  // ------------------------------------------------------------------------

  // Entry: {ctx, gen, cause}, cause 1 for a CRC failure
  logic [7:0][16:0] entry;
  logic [7:0]       entry_live;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic             scanner_accept;
  logic [2:0]       scanner_pointer;
  logic             pop;
  logic [16:0]      head;
  logic             head_live;
  logic             head_cancelled;
  logic [3:0]       count_pushed;
  logic             result_cancelled;
  logic             scanner_cancelled;

  assign full         = count == 4'd8;
  assign scanner_room = count <= 4'd4;

  // The result pipeline pushes only when not full and goes first. A timeout
  // that finds no room is dropped and found again on the next pass.
  assign scanner_accept  = scanner_push & (count + 4'(result_push) < 4'd8);
  assign scanner_pointer = write_pointer + 3'(result_push);
  assign head            = entry[read_pointer];
  assign head_live       = (count != 4'd0) & entry_live[read_pointer];
  assign head_cancelled  = (count != 4'd0) & ~entry_live[read_pointer];

  // A completed or abandoned lookup cancels every entry of its context,
  // one written in the same cycle included. Left in place, an entry could
  // wait until the context is reused 64 times and then act on a lookup that
  // never failed. The result pipeline never pushes and completes in one
  // cycle, so its push is checked against abandons only.
  assign result_cancelled  = abandon_mark & (abandon_ctx == result_ctx);
  assign scanner_cancelled = (complete & (complete_ctx == scanner_ctx)) | (abandon_mark & (abandon_ctx == scanner_ctx));

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic write_result;
    logic write_scanner;
    logic cancel;

    assign write_result  = result_push & (write_pointer == 3'(e));
    assign write_scanner = scanner_accept & (scanner_pointer == 3'(e));
    assign cancel        = (complete & (complete_ctx == entry[e][16:7])) | (abandon_mark & (abandon_ctx == entry[e][16:7]));

    always_ff @(posedge unit_clk) begin
      if (write_result) begin
        entry[e] <= {result_ctx, result_gen, 1'b1};
      end else if (write_scanner) begin
        entry[e] <= {scanner_ctx, scanner_gen, 1'b0};
      end
    end

    always_ff @(posedge unit_clk) begin
      if (reset) begin
        entry_live[e] <= 1'b0;
      end else if (write_result) begin
        entry_live[e] <= ~result_cancelled;
      end else if (write_scanner) begin
        entry_live[e] <= ~scanner_cancelled;
      end else if (cancel) begin
        entry_live[e] <= 1'b0;
      end
    end
  end

  // The pop arrives late, from the result pipeline's bank claim, so it
  // only selects between two counts.
  assign count_pushed = count + 4'(result_push) + 4'(scanner_accept);

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(result_push) + 3'(scanner_accept);
      read_pointer  <= read_pointer + 3'(pop);
      count         <= pop ? count_pushed - 4'd1 : count_pushed;
    end
  end

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    READ  = 2'd1,
    WAIT  = 2'd2,
    WRITE = 2'd3
  } state_t;

  state_t      state;
  logic [9:0]  work_ctx;
  logic [5:0]  work_gen;
  logic        work_cause;
  logic        can_start;
  logic        go_read;
  logic        checking;
  logic        live;
  logic        at_limit;
  logic        reissue;
  logic        go_write;

  logic [159:0] key;
  logic [3:0]   local_table;
  logic [1:0]   target;
  logic [3:0]   retry;
  logic [5:0]   generation;

  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [31:0] key_high;
  logic [15:0] tag;
  logic [1:0]  word_target;
  logic [3:0]  word_local_table;
  logic [5:0]  word_generation;
  logic [3:0]  word_retry;

  assign word_a           = bank_word_a[work_ctx[9:8]];
  assign word_b           = bank_word_b[work_ctx[9:8]];
  assign key_high         = bank_word_c[work_ctx[9:8]][63:32];
  assign tag              = bank_word_c[work_ctx[9:8]][23:8];
  assign word_target      = bank_word_c[work_ctx[9:8]][7:6];
  assign word_local_table = bank_word_c[work_ctx[9:8]][5:2];
  assign word_generation  = bank_word_s[work_ctx[9:8]][15:10];
  assign word_retry       = bank_word_s[work_ctx[9:8]][9:6];

  assign query_ctx = work_ctx;
  assign checking  = (state == READ) & (|bank_data);
  assign live      = query_allocated & (word_generation == work_gen);
  // At or above the limit, in case the limit was lowered meanwhile
  assign at_limit  = word_retry >= cfg_retry_limit;
  assign reissue   = checking & live & ~at_limit;

  // The next entry starts in the cycle of the write. Claims never depend on
  // the read data, which arrives late.
  assign can_start = (state == IDLE) | (state == WRITE & queue_space[target]);

  // The abandon entry is reserved before the read. A cancelled head is
  // popped without a read, in any state.
  assign go_read = can_start & head_live & (free_slots >= 3'd2) & ~result_claim_next[head[16:15]];
  assign pop     = go_read | head_cancelled;

  assign go_write = (state == WAIT) & queue_space[target] & ~result_claim_next[work_ctx[9:8]];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (go_read) begin
            state <= READ;
          end
        end
        READ: begin
          if (checking) begin
            state <= reissue ? WAIT : IDLE;
          end
        end
        WAIT: begin
          if (go_write) begin
            state <= WRITE;
          end
        end
        default: begin
          if (~queue_space[target]) begin
            state <= WAIT;
          end else begin
            state <= go_read ? READ : IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (go_read) begin
      work_ctx   <= head[16:7];
      work_gen   <= head[6:1];
      work_cause <= head[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reissue) begin
      key         <= {key_high, word_b, word_a};
      local_table <= word_local_table;
      target      <= word_target;
      retry       <= word_retry + 4'd1;
      generation  <= word_generation + 6'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Bank and queue claims
  // ------------------------------------------------------------------------

  always_comb begin
    claim_next = 4'b0000;
    if (go_read) begin
      claim_next = 4'b0001 << head[16:15];
    end else if (go_write) begin
      claim_next = 4'b0001 << work_ctx[9:8];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      claim       <= 4'b0000;
      queue_claim <= 4'b0000;
    end else begin
      claim       <= claim_next;
      queue_claim <= go_write ? (4'b0001 << target) : 4'b0000;
    end
  end

  assign claim_index = work_ctx[7:0];
  assign bank_read   = (state == READ) & (|claim);

  // The queue can have filled in the claim cycle; the write then waits.
  assign bank_write   = (state == WRITE) & queue_space[target];
  assign write_word_s = {now, generation, retry, 6'd0};
  assign queue_write  = bank_write ? (4'b0001 << target) : 4'b0000;
  assign queue_data   = {key, local_table, work_ctx, generation};

  // ------------------------------------------------------------------------
  // Abandon and status
  // ------------------------------------------------------------------------

  assign reserve_abandon = go_read;
  assign release_abandon = checking & ~(live & at_limit);
  assign abandon_push    = checking & live & at_limit;
  assign abandon_tag     = tag;
  assign abandon_status  = {word_retry, word_target, work_cause ? 2'd2 : 2'd1};
  assign abandon_mark    = abandon_push;
  assign abandon_ctx     = work_ctx;

  assign under_reissue     = (state == WAIT) | (state == WRITE);
  assign under_reissue_ctx = work_ctx;

  // Work for the next cycle, for the other units' gates. A queue write
  // follows WAIT or WRITE for the same target.
  assign busy       = (count != 4'd0) | (state != IDLE);
  assign queue_wake = under_reissue ? (4'b0001 << target) : 4'b0000;

  // Asks the result pipeline to leave a response entry free
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else begin
      waiting <= can_start & head_live & (free_slots < 3'd2);
    end
  end

  assign count_abandon = abandon_push;
  assign count_timeout = bank_write & ~work_cause;

endmodule
