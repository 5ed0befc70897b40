// ==========================================================================
// olt_allocator.sv
// Context allocation, staged contexts and bank choice
// ==========================================================================

module olt_allocator (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                wake,
  output logic [3:0]          bank_clk,
  input  logic                init_active,
  input  logic [15:0]         now,
  input  logic [4:0]          reuse_age,

  input  logic                stage_valid,
  input  logic [159:0]        stage_key,
  input  logic [7:0]          stage_table,
  input  logic [15:0]         stage_tag,
  input  logic [1:0]          stage_coproc,
  input  logic [3:0]          stage_local_table,
  output logic                stage_accept,

  input  logic [3:0]          queue_space,
  input  logic [3:0]          queue_claim,
  output logic [3:0]          queue_write,
  output logic [179:0]        queue_data,

  input  logic [3:0]          result_claim,
  input  logic [3:0]          reissue_claim,
  input  logic [3:0]          scanner_claim,

  output logic [3:0]          bank_write,
  output logic [3:0]          bank_choice,
  output logic [7:0]          write_index,
  output logic [63:0]         write_word_a,
  output logic [63:0]         write_word_b,
  output logic [63:0]         write_word_c,
  output logic [31:0]         write_word_s,
  output logic [3:0]          prefetch_read,
  output logic [3:0][7:0]     prefetch_index,
  input  logic [3:0]          prefetch_data,
  input  logic [3:0][31:0]    bank_word_s,

  input  logic                result_release,
  input  logic [9:0]          result_release_ctx,
  input  logic                result_release_quarantine,
  input  logic                abandon_mark,
  input  logic [9:0]          abandon_ctx,
  input  logic                expire_free,
  input  logic [9:0]          expire_ctx,

  input  logic [9:0]          result_query_ctx,
  output logic                result_query_allocated,
  input  logic [9:0]          reissue_query_ctx,
  output logic                reissue_query_allocated,
  input  logic [9:0]          scanner_query_ctx,
  output logic                scanner_query_allocated,
  output logic                scanner_query_quarantined,
  input  logic [5:0]          skip_query_group,
  output logic [15:0]         skip_query_free,

  output logic [3:0]          bank_refill,
  output logic [10:0]         outstanding,
  output logic                any_quarantine,
  output logic                any_quarantine_next
);

  // ------------------------------------------------------------------------
  // Find-first trees
  // ------------------------------------------------------------------------

  // Each returns {found, index}; the halves are searched side by side.
  function automatic logic [1:0] first_of_2(input logic [1:0] bits);
    first_of_2 = {bits[1] | bits[0], ~bits[0]};
  endfunction

  function automatic logic [2:0] first_of_4(input logic [3:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low  = first_of_2(bits[1:0]);
    high = first_of_2(bits[3:2]);
    first_of_4 = low[1] ? {2'b10, low[0]} : {high[1], 1'b1, high[0]};
  endfunction

  function automatic logic [3:0] first_of_8(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low  = first_of_4(bits[3:0]);
    high = first_of_4(bits[7:4]);
    first_of_8 = low[2] ? {2'b10, low[1:0]} : {high[2], 1'b1, high[1:0]};
  endfunction

  function automatic logic [4:0] first_of_16(input logic [15:0] bits);
    logic [3:0] low;
    logic [3:0] high;
    low  = first_of_8(bits[7:0]);
    high = first_of_8(bits[15:8]);
    first_of_16 = low[3] ? {2'b10, low[2:0]} : {high[3], 1'b1, high[2:0]};
  endfunction

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [3:0][255:0]    free_map;
  logic [3:0][255:0]    quarantine_map;
  logic [3:0][1:0]      slot_valid;
  logic [3:0][1:0]      slot_ready;
  logic [3:0][1:0][7:0] slot_index;
  logic [3:0][1:0][5:0] slot_generation;
  logic [3:0]           slot_older;
  logic [1:0]           round_robin;
  logic [3:0]           bank_ready;
  logic [3:0]           bank_full;

  // ------------------------------------------------------------------------
  // Unit clock gates
  // ------------------------------------------------------------------------

  // Each bank has its own gate, which is open while a staged slot is not
  // ready, and whenever wake announces work from another unit. The common
  // gate covers the choice, the counts and the state queries, and follows
  // the bank gates a cycle longer for the quarantine flag.
  logic [3:0] bank_idle;
  logic [3:0] bank_open;
  logic       common_idle;
  logic       common_open;
  logic       common_clk;

  assign common_idle = (&bank_idle) & ~(|bank_open);

  always_ff @(posedge clk) begin
    if (reset)
      common_open <= 1'b1;
    else
      common_open <= ~common_idle;
  end

  olt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (common_open | reset),
    .test_enable (test_enable),
    .gated_clk   (common_clk)
  );

  // Gate checks. An idle cycle closes the gate for the edge that ends the
  // next cycle, whose pulse would show at the falling edge after that.
  clock_runs_in_shift: assert property (@(negedge clk) test_enable & $past(test_enable) |-> common_clk);
  clock_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset) & $past(~reset & common_idle, 2) |-> ~common_clk);

  // ------------------------------------------------------------------------
  // Bank choice
  // ------------------------------------------------------------------------

  logic [3:0] claimed;
  logic [3:0] candidate;
  logic [3:0] alloc_slot;
  logic       queue_open;
  logic       allocate;
  logic [1:0] choice;
  logic [3:0] grant;

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    assign claimed[b]    = init_active | result_claim[b] | reissue_claim[b] | scanner_claim[b];
    assign bank_ready[b] = slot_ready[b][0] | slot_ready[b][1];
    assign candidate[b]  = bank_ready[b] & ~claimed[b];
    // Older ready slot
    assign alloc_slot[b] = (slot_ready[b][0] & slot_ready[b][1]) ? slot_older[b] : slot_ready[b][1];
  end

  assign queue_open = queue_space[stage_coproc] & ~queue_claim[stage_coproc];
  assign allocate   = stage_valid & queue_open & (|candidate);

  // First candidate at or after the round-robin pointer
  always_comb begin
    choice = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidate[round_robin + 2'(offset)]) begin
        choice = round_robin + 2'(offset);
      end
    end
  end

  assign grant        = allocate ? (4'b0001 << choice) : 4'b0000;
  assign stage_accept = allocate;

  // The macro clock gates take the choice without the queue room, a
  // superset of the grant that stays ahead of it.
  assign bank_choice = stage_valid ? (candidate & (4'b0001 << choice)) : 4'b0000;

  always_ff @(posedge common_clk) begin
    if (reset) begin
      round_robin <= 2'd0;
    end else if (allocate) begin
      round_robin <= choice + 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Allocation write
  // ------------------------------------------------------------------------

  logic [5:0] alloc_generation;

  assign write_index      = slot_index[choice][alloc_slot[choice]];
  assign alloc_generation = slot_generation[choice][alloc_slot[choice]];

  assign bank_write   = grant;
  assign write_word_a = stage_key[63:0];
  assign write_word_b = stage_key[127:64];
  assign write_word_c = {stage_key[159:128], stage_table, stage_tag, stage_coproc, stage_local_table, 2'b00};
  assign write_word_s = {now, alloc_generation, 4'd0, 1'b0, 5'd0};

  assign queue_write = allocate ? (4'b0001 << stage_coproc) : 4'b0000;
  assign queue_data  = {stage_key, stage_local_table, choice, write_index, alloc_generation};

  // ------------------------------------------------------------------------
  // Per-bank staging, prefetch and bitmaps
  // ------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank

    // Bank state
    logic [255:0]    free_bits;
    logic [255:0]    quarantine_bits;
    logic [1:0]      valid_bits;
    logic [1:0]      loaded_bits;
    logic [1:0]      ready_bits;
    logic [1:0][4:0] time_bits;
    logic [1:0][7:0] index_bits;
    logic [1:0][5:0] generation_bits;
    logic            older_bit;
    logic [7:0]      last_index;
    logic            prefetch_target;

    assign free_map[b]        = free_bits;
    assign quarantine_map[b]  = quarantine_bits;
    assign slot_valid[b]      = valid_bits;
    assign slot_ready[b]      = ready_bits;
    assign slot_index[b]      = index_bits;
    assign slot_generation[b] = generation_bits;
    assign slot_older[b]      = older_bit;

    // Bank clock gate
    logic unit_clk;

    assign bank_idle[b] = bank_full[b] & ~wake;

    always_ff @(posedge clk) begin
      if (reset)
        bank_open[b] <= 1'b1;
      else
        bank_open[b] <= ~bank_idle[b];
    end

    olt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_open[b] | reset),
      .test_enable (test_enable),
      .gated_clk   (unit_clk)
    );

    assign bank_clk[b] = unit_clk;

    // Gate checks. An idle cycle closes the gate for the edge that ends the
    // next cycle, whose pulse would show at the falling edge after that.
    clock_runs_in_shift: assert property (@(negedge clk) test_enable & $past(test_enable) |-> unit_clk);
    clock_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
      ~test_enable & $past(~test_enable & ~reset) & $past(~reset & bank_idle[b], 2) |-> ~unit_clk);

    // Rotating find-first over the free bits
    logic [15:0]      group_any;
    logic [15:0][3:0] group_first;
    logic [3:0]       pointer_group;
    logic [15:0]      pointer_bits;
    logic [4:0]       own_search;
    logic [4:0]       upper_search;
    logic [4:0]       wrap_search;
    logic             found;
    logic [7:0]       found_index;

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign {group_any[g], group_first[g]} = first_of_16(free_bits[16*g +: 16]);
    end

    assign pointer_group = last_index[7:4];
    assign pointer_bits  = free_bits[16*pointer_group +: 16] & (16'hFFFE << last_index[3:0]);
    assign own_search    = first_of_16(pointer_bits);
    assign upper_search  = first_of_16(group_any & (16'hFFFE << pointer_group));
    assign wrap_search   = first_of_16(group_any);
    assign found         = wrap_search[4];

    always_comb begin
      if (own_search[4]) begin
        found_index = {pointer_group, own_search[3:0]};
      end else if (upper_search[4]) begin
        found_index = {upper_search[3:0], group_first[upper_search[3:0]]};
      end else begin
        found_index = {wrap_search[3:0], group_first[wrap_search[3:0]]};
      end
    end

    // Slot refill, into an empty slot or the one allocated now
    logic fill;
    logic fill_slot;
    logic take;
    logic other_stays;

    assign take        = grant[b];
    assign fill_slot   = valid_bits[0] ? (valid_bits[1] ? alloc_slot[b] : 1'b1) : 1'b0;
    assign fill        = found & (~valid_bits[0] | ~valid_bits[1] | take);
    assign other_stays = valid_bits[~fill_slot] & ~(take & (alloc_slot[b] == ~fill_slot));

    // Prefetch of a waiting state word
    logic [1:0] waiting;
    logic       prefetch_pick;

    for (genvar s = 0; s < 2; s++) begin : g_waiting
      assign waiting[s] = valid_bits[s] & ~loaded_bits[s] & ~(prefetch_data[b] & (prefetch_target == 1'(s)));
    end

    assign bank_refill[b]    = |waiting;
    assign bank_full[b]      = &ready_bits;
    assign prefetch_pick     = ~(waiting[0] & (~waiting[1] | ~older_bit));
    assign prefetch_read[b]  = (|waiting) & ~claimed[b] & ~take;
    assign prefetch_index[b] = index_bits[prefetch_pick];

    // Reuse age of the prefetched state word. Waiting it out keeps a
    // generation from wrapping within MAX_RESULT_AGE, so a copy of the answer
    // that freed the context is never taken for a later lookup.
    logic [15:0] word_age;
    logic        word_aged;

    assign word_age  = now - bank_word_s[b][31:16];
    assign word_aged = word_age >= {11'd0, reuse_age};

    // Staged slots
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic       fill_here;
      logic       take_here;
      logic       data_here;
      logic [4:0] slot_age;

      assign fill_here = fill & (fill_slot == 1'(s));
      assign take_here = take & (alloc_slot[b] == 1'(s));
      assign data_here = prefetch_data[b] & (prefetch_target == 1'(s));

      // A slot still short of the reuse age is younger than 16 ticks, and
      // now moves by at most one a cycle, so five bits of time suffice.
      assign slot_age = now[4:0] - time_bits[s];

      always_ff @(posedge unit_clk) begin
        if (reset) begin
          valid_bits[s]  <= 1'b0;
          loaded_bits[s] <= 1'b0;
          ready_bits[s]  <= 1'b0;
        end else if (fill_here) begin
          valid_bits[s]  <= 1'b1;
          loaded_bits[s] <= 1'b0;
          ready_bits[s]  <= 1'b0;
        end else if (take_here) begin
          valid_bits[s]  <= 1'b0;
          loaded_bits[s] <= 1'b0;
          ready_bits[s]  <= 1'b0;
        end else if (data_here) begin
          loaded_bits[s] <= 1'b1;
          ready_bits[s]  <= word_aged;
        end else if (loaded_bits[s] & ~ready_bits[s]) begin
          ready_bits[s]  <= slot_age >= reuse_age;
        end
      end

      always_ff @(posedge unit_clk) begin
        if (fill_here) begin
          index_bits[s] <= found_index;
        end
      end

      // Keep the generation that the allocation will write
      always_ff @(posedge unit_clk) begin
        if (data_here) begin
          generation_bits[s] <= bank_word_s[b][15:10] + 6'd1;
          time_bits[s]       <= bank_word_s[b][20:16];
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (reset) begin
        older_bit  <= 1'b0;
        last_index <= 8'hFF;
      end else if (fill) begin
        older_bit  <= other_stays ? ~fill_slot : fill_slot;
        last_index <= found_index;
      end else if (take & (alloc_slot[b] == older_bit)) begin
        older_bit  <= ~older_bit;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (prefetch_read[b]) begin
        prefetch_target <= prefetch_pick;
      end
    end

    // Bitmap updates
    logic       complete_here;
    logic       abandon_here;
    logic       expire_here;
    logic [15:0] group_enable;

    assign complete_here = result_release & (result_release_ctx[9:8] == 2'(b));
    assign abandon_here  = abandon_mark & (abandon_ctx[9:8] == 2'(b));
    assign expire_here   = expire_free & (expire_ctx[9:8] == 2'(b));

    for (genvar g = 0; g < 16; g++) begin : g_update
      logic [15:0] stage_bits;
      logic [15:0] complete_bits;
      logic [15:0] abandon_bits;
      logic [15:0] expire_bits;

      assign group_enable[g] = (fill & (found_index[7:4] == 4'(g)))
                             | (complete_here & (result_release_ctx[7:4] == 4'(g)))
                             | (abandon_here & (abandon_ctx[7:4] == 4'(g)))
                             | (expire_here & (expire_ctx[7:4] == 4'(g)));

      assign stage_bits    = (fill & (found_index[7:4] == 4'(g))) ? (16'd1 << found_index[3:0]) : 16'd0;
      assign complete_bits = (complete_here & (result_release_ctx[7:4] == 4'(g))) ? (16'd1 << result_release_ctx[3:0]) : 16'd0;
      assign abandon_bits  = (abandon_here & (abandon_ctx[7:4] == 4'(g))) ? (16'd1 << abandon_ctx[3:0]) : 16'd0;
      assign expire_bits   = (expire_here & (expire_ctx[7:4] == 4'(g))) ? (16'd1 << expire_ctx[3:0]) : 16'd0;

      always_ff @(posedge unit_clk) begin
        if (reset) begin
          free_bits[16*g +: 16]       <= 16'hFFFF;
          quarantine_bits[16*g +: 16] <= 16'h0000;
        end else if (group_enable[g]) begin
          free_bits[16*g +: 16]       <= (free_bits[16*g +: 16] | expire_bits | (result_release_quarantine ? 16'd0 : complete_bits)) & ~stage_bits;
          quarantine_bits[16*g +: 16] <= (quarantine_bits[16*g +: 16] | abandon_bits | (result_release_quarantine ? complete_bits : 16'd0)) & ~expire_bits;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Context state queries
  // ------------------------------------------------------------------------

  // The answers are registered and hold the state at the start of the next
  // cycle, with this cycle's completions, abandons and expiries applied. An
  // allocation needs no bypass because the asking owner holds the bank.
  function automatic logic staged(input logic [9:0] ctx, input logic [3:0][1:0] valid, input logic [3:0][1:0][7:0] index);
    staged = (valid[ctx[9:8]][0] & (index[ctx[9:8]][0] == ctx[7:0]))
           | (valid[ctx[9:8]][1] & (index[ctx[9:8]][1] == ctx[7:0]));
  endfunction

  logic result_allocated;
  logic reissue_allocated;
  logic scanner_allocated;
  logic scanner_quarantined;

  assign result_allocated    = ~free_map[result_query_ctx[9:8]][result_query_ctx[7:0]]
                             & ~quarantine_map[result_query_ctx[9:8]][result_query_ctx[7:0]]
                             & ~staged(result_query_ctx, slot_valid, slot_index);
  assign reissue_allocated   = ~free_map[reissue_query_ctx[9:8]][reissue_query_ctx[7:0]]
                             & ~quarantine_map[reissue_query_ctx[9:8]][reissue_query_ctx[7:0]]
                             & ~staged(reissue_query_ctx, slot_valid, slot_index);
  assign scanner_allocated   = ~free_map[scanner_query_ctx[9:8]][scanner_query_ctx[7:0]]
                             & ~quarantine_map[scanner_query_ctx[9:8]][scanner_query_ctx[7:0]]
                             & ~staged(scanner_query_ctx, slot_valid, slot_index);
  assign scanner_quarantined = quarantine_map[scanner_query_ctx[9:8]][scanner_query_ctx[7:0]];

  always_ff @(posedge common_clk) begin
    result_query_allocated    <= result_allocated
                               & ~(result_release & (result_release_ctx == result_query_ctx))
                               & ~(abandon_mark & (abandon_ctx == result_query_ctx));
    reissue_query_allocated   <= reissue_allocated
                               & ~(result_release & (result_release_ctx == reissue_query_ctx))
                               & ~(abandon_mark & (abandon_ctx == reissue_query_ctx));
    scanner_query_allocated   <= scanner_allocated
                               & ~(result_release & (result_release_ctx == scanner_query_ctx))
                               & ~(abandon_mark & (abandon_ctx == scanner_query_ctx));
    scanner_query_quarantined <= (scanner_quarantined
                                  | (result_release & result_release_quarantine & (result_release_ctx == scanner_query_ctx))
                                  | (abandon_mark & (abandon_ctx == scanner_query_ctx)))
                               & ~(expire_free & (expire_ctx == scanner_query_ctx));
  end

  assign skip_query_free = free_map[skip_query_group[5:4]][16*skip_query_group[3:0] +: 16];

  // ------------------------------------------------------------------------
  // Outstanding count
  // ------------------------------------------------------------------------

  always_ff @(posedge common_clk) begin
    if (reset) begin
      outstanding <= 11'd0;
    end else if (allocate | result_release | abandon_mark) begin
      outstanding <= outstanding + 11'(allocate) - 11'(result_release) - 11'(abandon_mark);
    end
  end

  assign any_quarantine_next = |quarantine_map;

  always_ff @(posedge common_clk) begin
    if (reset) begin
      any_quarantine <= 1'b0;
    end else begin
      any_quarantine <= any_quarantine_next;
    end
  end

endmodule
