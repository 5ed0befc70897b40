// ==========================================================================
// olt_tb.sv
// Self-checking top-level testbench of the lookup tracker
// ==========================================================================

`timescale 1ns / 1ps

module olt_tb;

  // ------------------------------------------------------------------------
  // Specification constants
  // ------------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID              = 10'h000;
  localparam logic [9:0]  ADDRESS_TIMEOUT         = 10'h001;
  localparam logic [9:0]  ADDRESS_RETRY_LIMIT     = 10'h002;
  localparam logic [9:0]  ADDRESS_TIME_PRESCALE   = 10'h003;
  localparam logic [9:0]  ADDRESS_MAX_RESULT_AGE  = 10'h004;
  localparam logic [9:0]  ADDRESS_REQUEST_COUNT   = 10'h010;
  localparam logic [9:0]  ADDRESS_DONE_COUNT      = 10'h011;
  localparam logic [9:0]  ADDRESS_ABANDON_COUNT   = 10'h012;
  localparam logic [9:0]  ADDRESS_TIMEOUT_COUNT   = 10'h013;
  localparam logic [9:0]  ADDRESS_CRC_ERROR_COUNT = 10'h014;
  localparam logic [9:0]  ADDRESS_STALE_COUNT     = 10'h015;
  localparam logic [9:0]  ADDRESS_CRC_DROP_COUNT  = 10'h016;
  localparam logic [9:0]  ADDRESS_OUTSTANDING     = 10'h017;
  localparam logic [9:0]  ADDRESS_TABLE_MAP       = 10'h100;

  localparam logic [9:0]  ADDRESS_LIST [13]    = '{
    ADDRESS_ID, ADDRESS_TIMEOUT, ADDRESS_RETRY_LIMIT, ADDRESS_TIME_PRESCALE, ADDRESS_MAX_RESULT_AGE,
    ADDRESS_REQUEST_COUNT, ADDRESS_DONE_COUNT, ADDRESS_ABANDON_COUNT, ADDRESS_TIMEOUT_COUNT,
    ADDRESS_CRC_ERROR_COUNT, ADDRESS_STALE_COUNT, ADDRESS_CRC_DROP_COUNT, ADDRESS_OUTSTANDING
  };

  localparam logic [31:0] ID_VALUE                = 32'h4F4C5401;
  localparam logic [15:0] TIMEOUT_RESET           = 16'h0400;
  localparam logic [3:0]  RETRY_LIMIT_RESET       = 4'd3;
  localparam logic [8:0]  MAX_RESULT_AGE_RESET    = 9'h100;

  localparam int          CONTEXTS                = 1024;
  localparam int          RESULT_CREDITS          = 6;
  localparam int          ISSUE_QUEUE_DEPTH       = 4;
  localparam int          DRAIN_END_CYCLE         = 4352;
  localparam int          REQUEST_SLACK           = 4;
  localparam int          REQUEST_LATENCY_LIMIT   = 5;
  localparam int          RESULT_LATENCY_LIMIT    = 7;
  localparam real         REQUIRED_MLOOKUPS       = 893.0;
  localparam int          WORKLOAD_DELAY_MIN      = 900;
  localparam int          WORKLOAD_DELAY_MAX      = 1000;
  localparam int          WORKLOAD_CYCLES         = 16000;
  localparam int          FORWARD_CYCLES          = 2;

  localparam int          READY_ALWAYS            = 0;
  localparam int          READY_RANDOM            = 1;
  localparam int          READY_LOW               = 2;

  // ------------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         req_valid;
  logic         req_ready;
  logic [159:0] req_key;
  logic [7:0]   req_table;
  logic [15:0]  req_tag;

  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] rsp_result;
  logic [15:0]  rsp_tag;
  logic [7:0]   rsp_status;

  logic         iss0_valid;
  logic [179:0] iss0_data;
  logic         iss0_credit;
  logic         iss1_valid;
  logic [179:0] iss1_data;
  logic         iss1_credit;
  logic         iss2_valid;
  logic [179:0] iss2_data;
  logic         iss2_credit;
  logic         iss3_valid;
  logic [179:0] iss3_data;
  logic         iss3_credit;

  logic         res0_valid;
  logic [175:0] res0_data;
  logic         res0_credit;
  logic         res1_valid;
  logic [175:0] res1_data;
  logic         res1_credit;
  logic         res2_valid;
  logic [175:0] res2_data;
  logic         res2_credit;
  logic         res3_valid;
  logic [175:0] res3_data;
  logic         res3_credit;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  // In shift mode the outputs carry scan data, not transfers, so the bench
  // sees its valid, ready and credit outputs masked from the rise of scan_en
  // until the resets that follow it are released.
  logic         shifting;
  logic         ring_shifting;
  logic         dut_req_ready;
  logic         dut_rsp_valid;
  logic         dut_ring_out_valid;

  olt dut (
    .*,
    .req_ready      (dut_req_ready),
    .rsp_valid      (dut_rsp_valid),
    .ring_out_valid (dut_ring_out_valid)
  );

  assign req_ready      = dut_req_ready & ~shifting;
  assign rsp_valid      = dut_rsp_valid & ~shifting;
  assign ring_out_valid = dut_ring_out_valid & ~ring_shifting;

  // Link views by index
  logic         iss_valid  [4];
  logic [179:0] iss_data   [4];
  logic         iss_credit [4];
  logic         res_valid  [4];
  logic [175:0] res_data   [4];
  logic         res_credit [4];

  assign iss_valid[0]  = iss0_valid & ~shifting;
  assign iss_valid[1]  = iss1_valid & ~shifting;
  assign iss_valid[2]  = iss2_valid & ~shifting;
  assign iss_valid[3]  = iss3_valid & ~shifting;
  assign iss_data[0]   = iss0_data;
  assign iss_data[1]   = iss1_data;
  assign iss_data[2]   = iss2_data;
  assign iss_data[3]   = iss3_data;
  assign res_credit[0] = res0_credit & ~shifting;
  assign res_credit[1] = res1_credit & ~shifting;
  assign res_credit[2] = res2_credit & ~shifting;
  assign res_credit[3] = res3_credit & ~shifting;
  assign iss0_credit   = iss_credit[0];
  assign iss1_credit   = iss_credit[1];
  assign iss2_credit   = iss_credit[2];
  assign iss3_credit   = iss_credit[3];
  assign res0_valid    = res_valid[0];
  assign res1_valid    = res_valid[1];
  assign res2_valid    = res_valid[2];
  assign res3_valid    = res_valid[3];
  assign res0_data     = res_data[0];
  assign res1_data     = res_data[1];
  assign res2_data     = res_data[2];
  assign res3_data     = res_data[3];

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps   = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase, and its ratio to clk drifts
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Error reporting
  // ------------------------------------------------------------------------

  int    warnings;
  string test_name;
  int    seed;

  function automatic void fail(input string text);
    olt_tb_common::fail(test_name, text);
  endfunction

  function automatic void note(input string text);
    if (!olt_tb_common::finished)
      $display("NOTE %0t ns %s: %s", $realtime, test_name, text);
  endfunction

  // ------------------------------------------------------------------------
  // Coprocessor endpoints
  // ------------------------------------------------------------------------

  int           buffer_entries  [4];
  logic         accept_issues   [4];
  logic         return_credits  [4];
  logic         send_results    [4];
  logic [3:0]   hold_banks      [4];
  logic         release_held    [4];
  logic         release_late    [4];
  logic         discard_held    [4];
  logic         early_credits;
  logic         plan_valid;
  logic [159:0] plan_key;
  logic [63:0]  plan_word;

  int           sent_total      [4];
  int           sent_duplicate  [4];
  int           sent_bad        [4];
  int           sent_late       [4];
  int           sent_old        [4];
  int           answers_waiting [4];
  int           answers_held    [4];
  int           answers_late    [4];
  int           issues_buffered [4];

  for (genvar k = 0; k < 4; k++) begin : coprocessor
    olt_tb_coprocessor #(
      .INDEX          (k),
      .RESULT_CREDITS (RESULT_CREDITS)
    ) endpoint (
      .clk             (clk),
      .rst_n           (rst_n),
      .iss_valid       (iss_valid[k]),
      .iss_data        (iss_data[k]),
      .iss_credit      (iss_credit[k]),
      .res_valid       (res_valid[k]),
      .res_data        (res_data[k]),
      .res_credit      (res_credit[k]),
      .buffer_entries  (buffer_entries[k]),
      .accept_issues   (accept_issues[k]),
      .return_credits  (return_credits[k]),
      .send_results    (send_results[k]),
      .hold_banks      (hold_banks[k]),
      .release_held    (release_held[k]),
      .release_late    (release_late[k]),
      .discard_held    (discard_held[k]),
      .early_credits   (early_credits),
      .plan_valid      (plan_valid),
      .plan_key        (plan_key),
      .plan_word       (plan_word),
      .sent_total      (sent_total[k]),
      .sent_duplicate  (sent_duplicate[k]),
      .sent_bad        (sent_bad[k]),
      .sent_late       (sent_late[k]),
      .sent_old        (sent_old[k]),
      .answers_waiting (answers_waiting[k]),
      .answers_held    (answers_held[k]),
      .answers_late    (answers_late[k]),
      .issues_buffered (issues_buffered[k])
    );
  end

  // ------------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------------

  int           other_nodes;
  logic         ring_command_valid;
  logic [47:0]  ring_command_word;
  int           ring_command_limit;
  logic         ring_answer_valid;
  logic [47:0]  ring_answer_word;
  logic         ring_answer_lost;
  int           ring_answer_cycles;
  logic         ring_busy;

  olt_tb_ring #(
    .ANSWER_CYCLES   (8),
    .FORWARD_CYCLES  (FORWARD_CYCLES),
    .SEND_GAP_CYCLES (4)
  ) ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .other_nodes    (other_nodes),
    .command_valid  (ring_command_valid),
    .command_word   (ring_command_word),
    .command_limit  (ring_command_limit),
    .answer_valid   (ring_answer_valid),
    .answer_word    (ring_answer_word),
    .answer_lost    (ring_answer_lost),
    .answer_cycles  (ring_answer_cycles),
    .busy           (ring_busy)
  );

  // ------------------------------------------------------------------------
  // Scoreboard state
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic         is_wait;
    logic [31:0]  wait_cycles;
    logic [159:0] key;
    logic [7:0]   table_id;
    logic [15:0]  tag;
    logic [63:0]  plan;
    logic         loose;
    logic         from_case;
  } offer_t;

  typedef struct packed {
    logic [159:0] key;
    logic [7:0]   table_id;
    logic [1:0]   coprocessor;
    logic [3:0]   local_table;
    logic [127:0] result;
    logic [7:0]   status;
    logic         loose;
    logic         from_case;
    logic [63:0]  plan;
    logic [9:0]   ctx;
    logic [5:0]   gen;
    logic [7:0]   issues;
    longint       accept_cycle;
  } lookup_t;

  offer_t       offers[$];
  offer_t       current_offer;
  logic         offering;
  int           gap_cycles;

  lookup_t      lookups[int];
  int           tag_of_key[logic [159:0]];
  logic [135:0] case_expect[int];
  longint       result_cycle[65536];

  // History of each context since the last core reset
  logic [5:0]   ctx_generation[CONTEXTS];
  longint       ctx_issue_cycle[CONTEXTS];
  bit           ctx_quarantined[CONTEXTS];

  // First allocations of each bank since the last core reset, and the
  // index of the last one on each link
  int           bank_allocations[4];
  int           link_index[4][4];

  // Outcome of finished lookups, by tag, for the directed sequences
  logic [7:0]   outcome_status[int];
  int           outcome_issues[int];

  // Register copies, reset with the core
  logic [5:0]   table_map[256];
  logic [15:0]  cfg_timeout;
  logic [3:0]   cfg_retry_limit;
  logic [2:0]   cfg_time_prescale;
  logic [8:0]   cfg_max_result_age;

  // Counts since the last core reset
  int           count_accepted;
  int           count_done;
  int           count_abandon;
  int           timeouts_expected;
  bit           counters_exact;
  int           crc_drop_excuses;

  // Counts over the whole run
  longint       cycle;
  longint       accepted_total;
  longint       responses_total;
  longint       responses_other_bank;
  longint       result_transfers[4];
  int           core_reset_edges;
  int           release_edges;
  bit           ready_seen;
  longint       ready_cycle;
  longint       response_start;
  logic         last_rsp_valid;
  logic         last_rsp_transfer;
  logic [151:0] last_rsp_payload;
  logic         last_rst_n;
  int           max_request_latency;
  int           max_result_latency;
  bit           check_latency;
  logic [3:0]   watched_bank;
  bit           watch_bank;
  bit           trace;

  // Spacing of the issues of one context, for the directed sequences
  bit           watch_ctx;
  logic [9:0]   watched_ctx;
  int           spacing_count;
  longint       spacing_min;
  longint       spacing_max;

  // ------------------------------------------------------------------------
  // Traffic settings
  // ------------------------------------------------------------------------

  bit           generator_on;
  int           offer_permille;
  int           generate_limit;
  int           generated;
  logic [3:0]   table_coprocessors;
  int           delay_min;
  int           delay_max;
  int           long_delay_permille;
  int           long_delay_min;
  int           long_delay_max;
  int           lose_permille;
  int           lose_min;
  int           lose_max;
  int           bad_permille;
  int           bad_max;
  int           duplicate_permille;
  int           duplicate_delay;
  int           late_permille;
  logic [3:0]   loose_coprocessors;
  int           ready_mode;
  int           ready_permille;
  logic [15:0]  next_tag;

  // ------------------------------------------------------------------------
  // Expected answers
  // ------------------------------------------------------------------------

  function automatic logic [127:0] answer_of(input logic [159:0] key, input logic [5:0] entry);
    return key[127:0] ^ {4{key[159:128]}} ^ {120'd0, entry[5:4], 2'b00, entry[3:0]};
  endfunction

  function automatic logic [63:0] make_plan_word(input int delay, input int lose, input int bad,
                                                 input bit duplicate, input bit keep_late,
                                                 input int duplicate_delay = 0);
    return {32'h000F_0000, 6'(duplicate_delay / 4), keep_late, duplicate, 4'(bad), 4'(lose), 16'(delay)};
  endfunction

  // A good copy of the answer to issue number copied (15 for the good one),
  // sent copy_delay cycles after that issue, or at once when the context is
  // issued again under the same generation if early is set
  function automatic logic [63:0] copy_plan_word(input int delay, input int lose, input int bad, input int copied,
                                                 input int copy_delay, input bit early = 1'b0);
    return {11'd0, early, 4'(copied), 16'(copy_delay), 6'd0, 1'b0, 1'b1, 4'(bad), 4'(lose), 16'(delay)};
  endfunction

  // Outcome of a lookup whose first answers are lost, then bad, then good
  function automatic void predict(input logic [159:0] key, input logic [5:0] entry, input logic [63:0] plan,
                                  output logic [127:0] result, output logic [7:0] status);
    int lose;
    int bad;
    lose = int'(plan[19:16]);
    bad  = int'(plan[23:20]);
    if (lose + bad <= int'(cfg_retry_limit)) begin
      result = answer_of(key, entry);
      status = {4'(lose + bad), entry[5:4], 2'd0};
    end else begin
      result = '0;
      status = {cfg_retry_limit, entry[5:4], (lose > int'(cfg_retry_limit)) ? 2'd1 : 2'd2};
    end
  endfunction

  function automatic int minimum(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // ------------------------------------------------------------------------
  // Core reset bookkeeping
  // ------------------------------------------------------------------------

  function automatic void reset_copies();
    for (int i = 0; i < 256; i++)
      table_map[i] = {2'(i % 4), 4'((i / 4) % 16)};
    cfg_timeout        = TIMEOUT_RESET;
    cfg_retry_limit    = RETRY_LIMIT_RESET;
    cfg_time_prescale  = 3'd0;
    cfg_max_result_age = MAX_RESULT_AGE_RESET;
    count_accepted     = 0;
    count_done         = 0;
    count_abandon      = 0;
    timeouts_expected  = 0;
    counters_exact     = 1'b1;
    crc_drop_excuses   = 0;
    ready_seen         = 1'b0;
    lookups.delete();
    tag_of_key.delete();
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx_generation[i]  = 6'd0;
      ctx_issue_cycle[i] = -1;
      ctx_quarantined[i] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_allocations[b] = 0;
      for (int k = 0; k < 4; k++)
        link_index[b][k] = -1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Request source
  // ------------------------------------------------------------------------

  function automatic logic [159:0] random_key();
    logic [159:0] key;
    do
      key = {$urandom, $urandom, $urandom, $urandom, $urandom};
    while (tag_of_key.exists(key));
    return key;
  endfunction

  function automatic logic [15:0] free_tag();
    while (lookups.exists(int'(next_tag)))
      next_tag++;
    free_tag = next_tag;
    next_tag++;
  endfunction

  function automatic logic [7:0] random_table();
    logic [7:0] table_id;
    for (int attempt = 0; attempt < 256; attempt++) begin
      table_id = 8'($urandom_range(255, 0));
      if (table_coprocessors[table_map[table_id][5:4]])
        return table_id;
    end
    return table_id;
  endfunction

  function automatic logic [63:0] random_plan();
    int delay;
    int lose;
    int bad;
    bit duplicate;
    bit keep_late;
    delay = $urandom_range(delay_max, delay_min);
    if (int'($urandom_range(999, 0)) < long_delay_permille)
      delay = $urandom_range(long_delay_max, long_delay_min);
    lose      = (int'($urandom_range(999, 0)) < lose_permille) ? int'($urandom_range(lose_max, lose_min)) : 0;
    bad       = (int'($urandom_range(999, 0)) < bad_permille) ? int'($urandom_range(bad_max, 1)) : 0;
    duplicate = int'($urandom_range(999, 0)) < duplicate_permille;
    keep_late = lose > 0 && int'($urandom_range(999, 0)) < late_permille;
    return make_plan_word(delay, lose, bad, duplicate, keep_late, duplicate_delay);
  endfunction

  function automatic offer_t random_offer();
    offer_t offer;
    offer.is_wait     = 1'b0;
    offer.wait_cycles = '0;
    offer.key         = random_key();
    offer.table_id    = random_table();
    offer.tag         = free_tag();
    offer.plan        = random_plan();
    offer.loose       = loose_coprocessors[table_map[offer.table_id][5:4]];
    offer.from_case   = 1'b0;
    return offer;
  endfunction

  function automatic void accept_offer();
    lookup_t      lookup;
    logic [5:0]   entry;
    logic [127:0] result;
    logic [7:0]   status;
    offer_t       offer;

    offer = current_offer;
    entry = table_map[offer.table_id];
    predict(offer.key, entry, offer.plan, result, status);

    lookup.key          = offer.key;
    lookup.table_id     = offer.table_id;
    lookup.coprocessor  = entry[5:4];
    lookup.local_table  = entry[3:0];
    lookup.result       = result;
    lookup.status       = status;
    lookup.loose        = offer.loose;
    lookup.from_case    = offer.from_case;
    lookup.plan         = offer.plan;
    lookup.ctx          = '0;
    lookup.gen          = '0;
    lookup.issues       = '0;
    lookup.accept_cycle = cycle;

    if (offer.from_case) begin
      if (!case_expect.exists(int'(offer.tag))) begin
        fail($sformatf("case request tag %h has no EXPECT word", offer.tag));
      end else begin
        {lookup.result, lookup.status} = case_expect[int'(offer.tag)];
        if ({result, status} != case_expect[int'(offer.tag)]) begin
          warnings++;
          note($sformatf("tag %h: EXPECT gives result %h status %h, the bench predicts %h %h",
                         offer.tag, lookup.result, lookup.status, result, status));
        end
      end
    end

    if (lookups.exists(int'(offer.tag)))
      fail($sformatf("tag %h offered while still outstanding", offer.tag));
    if (tag_of_key.exists(offer.key))
      fail($sformatf("key %h offered twice while outstanding", offer.key));
    lookups[int'(offer.tag)] = lookup;
    tag_of_key[offer.key]    = int'(offer.tag);

    count_accepted++;
    accepted_total++;
    if (offer.loose)
      counters_exact = 1'b0;
    else
      timeouts_expected += minimum(int'(offer.plan[19:16]), int'(cfg_retry_limit));

    plan_valid <= 1'b1;
    plan_key   <= offer.key;
    plan_word  <= offer.plan;
  endfunction

  // ------------------------------------------------------------------------
  // Issue, result and response checks
  // ------------------------------------------------------------------------

  // Cycles from one issue of a context to the next allocation of it, for an
  // issue whose allocation was two cycles before it at the pins. A context
  // freed at once waits for the reuse age, a quarantined one for
  // MAX_RESULT_AGE, both counted in ticks of TIME_PRESCALE + 1 cycles.
  function automatic longint least_spacing(input bit quarantined);
    longint ticks;
    ticks = longint'(cfg_max_result_age[8:5]) + 1;
    if (quarantined && longint'(cfg_max_result_age) > ticks)
      ticks = longint'(cfg_max_result_age);
    return (ticks - 1) * (longint'(cfg_time_prescale) + 1) + 1;
  endfunction

  function automatic void check_spacing(input logic [9:0] ctx, input longint spacing);
    longint least;
    least = least_spacing(ctx_quarantined[ctx]);
    if (spacing < least)
      fail($sformatf("ctx %h allocated %0d cycles after its last issue, %s needs %0d", ctx, spacing,
                     ctx_quarantined[ctx] ? "the quarantine" : "the reuse age", least));
    if (spacing_count == 0 || spacing < spacing_min)
      spacing_min = spacing;
    if (spacing_count == 0 || spacing > spacing_max)
      spacing_max = spacing;
    spacing_count++;
  endfunction

  function automatic void check_issue(input int link, input logic [179:0] data);
    logic [159:0] key;
    logic [3:0]   local_table;
    logic [9:0]   ctx;
    logic [5:0]   gen;
    int           tag;
    int           latency;
    lookup_t      lookup;

    key         = data[179:20];
    local_table = data[19:16];
    ctx         = data[15:6];
    gen         = data[5:0];

    // Every issue of a context, allocation or reissue, takes the next
    // generation, and the init pass leaves generation 0
    if (gen != ctx_generation[ctx] + 6'd1)
      fail($sformatf("ctx %h issued on link %0d with generation %0d, after generation %0d", ctx, link, gen,
                     ctx_generation[ctx]));
    ctx_generation[ctx] = gen;

    if (!tag_of_key.exists(key)) begin
      ctx_issue_cycle[ctx] = cycle;
      fail($sformatf("issue on link %0d (ctx %h gen %0d) for key %h, which no outstanding request has",
                     link, ctx, gen, key));
      return;
    end
    tag    = tag_of_key[key];
    lookup = lookups[tag];

    if (int'(lookup.coprocessor) != link || lookup.local_table != local_table)
      fail($sformatf("tag %h issued on link %0d local table %0d, the table map gives %0d and %0d",
                     tag, link, local_table, lookup.coprocessor, lookup.local_table));

    if (lookup.issues == 0) begin
      latency = int'(cycle - lookup.accept_cycle);
      if (latency > max_request_latency)
        max_request_latency = latency;
      if (check_latency && latency > REQUEST_LATENCY_LIMIT)
        fail($sformatf("tag %h issued %0d cycles after the request, limit %0d", tag, latency,
                       REQUEST_LATENCY_LIMIT));
      if (watch_ctx && ctx == watched_ctx && ctx_issue_cycle[ctx] >= 0)
        check_spacing(ctx, cycle - ctx_issue_cycle[ctx]);

      // Out of reset every context is free, the find-first stages each bank
      // upwards from index 0 and the older ready slot goes first, so the
      // bank's first pass allocates in rising index order. Issues on one
      // link keep that order; the pass wraps only after 254 allocations and
      // at most about 20 wait in the queues.
      if (bank_allocations[ctx[9:8]] < 200) begin
        if (int'(ctx[7:0]) <= link_index[ctx[9:8]][link])
          fail($sformatf("bank %0d allocated index %h after %h on link %0d in its first pass", ctx[9:8], ctx[7:0],
                         link_index[ctx[9:8]][link], link));
        link_index[ctx[9:8]][link] = int'(ctx[7:0]);
        bank_allocations[ctx[9:8]]++;
      end
    end else begin
      if (!lookup.loose && !lookup.from_case && int'(lookup.issues) > int'(lookup.plan[19:16]) + int'(lookup.plan[23:20]))
        fail($sformatf("tag %h reissued after its good answer was sent within the timeout", tag));
      if (ctx != lookup.ctx)
        fail($sformatf("tag %h reissued on ctx %h, first issued on %h", tag, ctx, lookup.ctx));
      if (gen != lookup.gen + 6'd1)
        fail($sformatf("tag %h reissued with generation %0d after %0d", tag, gen, lookup.gen));
    end
    ctx_issue_cycle[ctx] = cycle;
    lookup.ctx = ctx;
    lookup.gen = gen;
    lookup.issues++;
    if (int'(lookup.issues) > 16)
      fail($sformatf("tag %h issued %0d times", tag, lookup.issues));
    lookups[tag] = lookup;
    result_cycle[{ctx, gen}] = -1;
  endfunction

  // Separate statements, so that no read can add a key to the array
  function automatic bit waiting_for_issue(input logic [15:0] tag);
    if (!lookups.exists(int'(tag)))
      return 1'b0;
    return lookups[int'(tag)].issues == 0;
  endfunction

  function automatic void check_response();
    lookup_t      lookup;
    int           tag;
    logic [1:0]   code;
    logic [1:0]   link;
    logic [3:0]   retries;
    bit           good;
    int           latency;

    tag     = int'(rsp_tag);
    code    = rsp_status[1:0];
    link    = rsp_status[3:2];
    retries = rsp_status[7:4];
    responses_total++;

    if (!lookups.exists(tag)) begin
      fail($sformatf("response tag %h result %h status %h, no such request outstanding", rsp_tag, rsp_result,
                     rsp_status));
      return;
    end
    lookup = lookups[tag];

    if (lookup.loose) begin
      if (code == 2'd0)
        good = link == lookup.coprocessor && retries <= cfg_retry_limit
               && rsp_result == answer_of(lookup.key, {lookup.coprocessor, lookup.local_table});
      else
        good = code != 2'd3 && link == lookup.coprocessor && retries == cfg_retry_limit && rsp_result == '0;
    end else begin
      good = rsp_status == lookup.status && rsp_result == lookup.result;

      // A CRC failure that met a full reissue FIFO is later timed out
      if (!good && !lookup.from_case && lookup.status[1:0] == 2'd2 && code == 2'd1
          && rsp_status[7:2] == lookup.status[7:2] && rsp_result == '0) begin
        good = 1'b1;
        crc_drop_excuses++;
      end
    end
    if (!good)
      fail($sformatf("tag %h: result %h status %h, expected %h status %h%s", rsp_tag, rsp_result, rsp_status,
                     lookup.result, lookup.status, lookup.loose ? " (any retry count)" : ""));

    if (code == 2'd0)
      count_done++;
    else
      count_abandon++;

    if (lookup.issues > 0 && result_cycle[{lookup.ctx, lookup.gen}] >= 0) begin
      latency = int'(response_start - result_cycle[{lookup.ctx, lookup.gen}]);
      if (latency > max_result_latency)
        max_result_latency = latency;
      if (check_latency && latency > RESULT_LATENCY_LIMIT)
        fail($sformatf("tag %h answered %0d cycles after its result, limit %0d", rsp_tag, latency,
                       RESULT_LATENCY_LIMIT));
    end
    if (watch_bank && !watched_bank[lookup.ctx[9:8]])
      responses_other_bank++;

    ctx_quarantined[lookup.ctx] = code != 2'd0 || retries != 4'd0;
    outcome_status[tag] = rsp_status;
    outcome_issues[tag] = int'(lookup.issues);
    lookups.delete(tag);
    tag_of_key.delete(lookup.key);
  endfunction

  // ------------------------------------------------------------------------
  // Cycle monitor, source and sink
  // ------------------------------------------------------------------------
  // Everything at the pins is sampled here, at the rising edge that ends the
  // transfer cycle, and the bench drives its inputs with nonblocking updates
  // at the same edge.

  initial begin
    req_valid          = 1'b0;
    req_key            = '0;
    req_table          = '0;
    req_tag            = '0;
    rsp_ready          = 1'b0;
    plan_valid         = 1'b0;
    plan_key           = '0;
    plan_word          = '0;
    scan_en            = 1'b0;
    scan_in            = '0;
    shifting           = 1'b0;
    ring_shifting      = 1'b0;
    offering           = 1'b0;
    gap_cycles         = 0;
    cycle              = 0;
    core_reset_edges   = 0;
    release_edges      = 0;
    last_rst_n         = 1'b0;
    max_request_latency = 0;
    max_result_latency  = 0;
    for (int i = 0; i < 65536; i++)
      result_cycle[i] = -1;
    reset_copies();
  end

  always @(posedge clk) begin
    int     sampled_cycle;
    bit     quiet_required;
    offer_t offer;

    cycle++;
    plan_valid <= 1'b0;

    // Reset phases
    if (!rst_n) begin
      core_reset_edges++;
      release_edges = 0;
      if (core_reset_edges == 1)
        reset_copies();
    end else begin
      release_edges++;
      if (release_edges > 3)
        core_reset_edges = 0;
    end
    sampled_cycle  = release_edges - 3;
    quiet_required = core_reset_edges >= 3;

    // No port takes a transfer while the logic behind it is in reset
    if (quiet_required) begin
      if (req_ready)
        fail("req_ready high during a core reset");
      if (rsp_valid)
        fail("rsp_valid high during a core reset");
      for (int k = 0; k < 4; k++) begin
        if (iss_valid[k])
          fail($sformatf("iss%0d_valid high during a core reset", k));
        if (res_credit[k])
          fail($sformatf("res%0d_credit high during a core reset", k));
      end
    end

    // req_ready rises no earlier than the end of the drain
    if (rst_n && req_ready) begin
      if (sampled_cycle < DRAIN_END_CYCLE)
        fail($sformatf("req_ready high in cycle %0d after reset, before cycle %0d", sampled_cycle, DRAIN_END_CYCLE));
      if (!ready_seen) begin
        ready_seen  = 1'b1;
        ready_cycle = sampled_cycle;
      end
    end

    // Request transfer
    if (rst_n && req_valid && req_ready) begin
      if (!offering)
        fail("transfer without an offer");
      else
        accept_offer();
      offering = 1'b0;
    end

    // Issues and results
    for (int k = 0; k < 4; k++) begin
      if (trace && rst_n && iss_valid[k])
        $display("TRACE cycle %0d issue %0d key %h ctx %h gen %0d", cycle, k, iss_data[k][179:20],
                 iss_data[k][15:6], iss_data[k][5:0]);
      if (trace && rst_n && res_valid[k])
        $display("TRACE cycle %0d result %0d ctx %h gen %0d", cycle, k, res_data[k][47:38], res_data[k][37:32]);
      if (rst_n && iss_valid[k])
        check_issue(k, iss_data[k]);
      if (rst_n && res_valid[k]) begin
        result_transfers[k]++;
        if (result_cycle[res_data[k][47:32]] < 0)
          result_cycle[res_data[k][47:32]] = cycle;
      end
    end

    // Response link: valid and payload hold until the transfer
    if (rst_n && last_rst_n && last_rsp_valid && !last_rsp_transfer) begin
      if (!rsp_valid)
        fail("rsp_valid dropped before the transfer");
      else if ({rsp_result, rsp_tag, rsp_status} != last_rsp_payload)
        fail("response payload changed before the transfer");
    end
    if (rsp_valid && (!last_rsp_valid || last_rsp_transfer))
      response_start = cycle;
    if (trace && rst_n && rsp_valid && rsp_ready)
      $display("TRACE cycle %0d response tag %h status %h", cycle, rsp_tag, rsp_status);
    if (rst_n && rsp_valid && rsp_ready)
      check_response();
    last_rsp_valid    = rst_n && rsp_valid;
    last_rsp_transfer = rsp_valid && rsp_ready;
    last_rsp_payload  = {rsp_result, rsp_tag, rsp_status};
    last_rst_n        = rst_n;

    // Next offer; a request once offered is held until it is taken
    if (!offering) begin
      if (gap_cycles > 0) begin
        gap_cycles--;
      end else begin
        while (offers.size() > 0 && offers[0].is_wait && gap_cycles == 0) begin
          offer = offers.pop_front();
          gap_cycles = int'(offer.wait_cycles);
        end
        if (gap_cycles > 0) begin
          gap_cycles--;
        end else if (offers.size() > 0) begin
          current_offer = offers.pop_front();
          offering = 1'b1;
        end else if (generator_on && (generate_limit == 0 || generated < generate_limit)
                     && int'($urandom_range(999, 0)) < offer_permille) begin
          current_offer = random_offer();
          generated++;
          offering = 1'b1;
        end
      end
    end
    req_valid <= offering;
    if (offering) begin
      req_key   <= current_offer.key;
      req_table <= current_offer.table_id;
      req_tag   <= current_offer.tag;
    end

    // Response sink
    case (ready_mode)
      READY_ALWAYS: rsp_ready <= 1'b1;
      READY_RANDOM: rsp_ready <= int'($urandom_range(999, 0)) < ready_permille;
      default:      rsp_ready <= 1'b0;
    endcase
  end

  always @(posedge ring_clk) begin
    if (trace && ring_in_valid)
      $display("TRACE %0t ns ring in %h", $realtime, ring_in_data);
    if (trace && ring_out_valid)
      $display("TRACE %0t ns ring out %h", $realtime, ring_out_data);
  end

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // Assertion at a random point of the cycle, release between rising edges
  task automatic core_reset(input int cycles, input bit random_phase = 1'b1);
    if (random_phase) begin
      @(posedge clk);
      #($urandom_range(999, 1) * period_ns / 1000.0);
    end else begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(input int limit = 6000);
    int waited;
    waited = 0;
    while (!ready_seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ready_seen)
      fail($sformatf("req_ready did not rise within %0d cycles of the reset", limit));
    else
      note($sformatf("req_ready rose in cycle %0d after the reset", ready_cycle));
  endtask

  function automatic bit link_quiet();
    for (int k = 0; k < 4; k++)
      if (answers_waiting[k] != 0 || issues_buffered[k] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((lookups.size() > 0 || offers.size() > 0 || offering || !link_quiet()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (lookups.size() > 0 || offers.size() > 0 || offering) begin
      fail($sformatf("%0d lookups still outstanding and %0d offers waiting after %0d cycles",
                     lookups.size(), offers.size(), limit));
      foreach (lookups[tag]) begin
        note($sformatf("outstanding tag %h: coprocessor %0d, ctx %h gen %0d, %0d issues, accepted in cycle %0d",
                       tag, lookups[tag].coprocessor, lookups[tag].ctx, lookups[tag].gen, lookups[tag].issues,
                       lookups[tag].accept_cycle));
        break;
      end
    end
    wait_cycles(16);
  endtask

  // ------------------------------------------------------------------------
  // Ring access
  // ------------------------------------------------------------------------

  function automatic bit mapped(input logic [9:0] address);
    return address <= ADDRESS_MAX_RESULT_AGE || (address >= ADDRESS_REQUEST_COUNT && address <= ADDRESS_OUTSTANDING)
           || address >= ADDRESS_TABLE_MAP && address <= 10'h1FF;
  endfunction

  function automatic bit writable(input logic [9:0] address);
    return (address >= ADDRESS_TIMEOUT && address <= ADDRESS_MAX_RESULT_AGE)
           || (address >= ADDRESS_TABLE_MAP && address <= 10'h1FF);
  endfunction

  function automatic logic [31:0] write_mask(input logic [9:0] address);
    case (address)
      ADDRESS_TIMEOUT:        return 32'h0000FFFF;
      ADDRESS_RETRY_LIMIT:    return 32'h0000000F;
      ADDRESS_TIME_PRESCALE:  return 32'h00000007;
      ADDRESS_MAX_RESULT_AGE: return 32'h000001FF;
      default:                return (address >= ADDRESS_TABLE_MAP) ? 32'h0000003F : 32'h0;
    endcase
  endfunction

  function automatic void update_copy(input logic [9:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_TIMEOUT:        cfg_timeout        = data[15:0];
      ADDRESS_RETRY_LIMIT:    cfg_retry_limit    = data[3:0];
      ADDRESS_TIME_PRESCALE:  cfg_time_prescale  = data[2:0];
      ADDRESS_MAX_RESULT_AGE: cfg_max_result_age = data[8:0];
      default:
        if (address >= ADDRESS_TABLE_MAP)
          table_map[address[7:0]] = data[5:0];
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [9:0] address);
    case (address)
      ADDRESS_ID:             return ID_VALUE;
      ADDRESS_TIMEOUT:        return 32'(TIMEOUT_RESET);
      ADDRESS_RETRY_LIMIT:    return 32'(RETRY_LIMIT_RESET);
      ADDRESS_MAX_RESULT_AGE: return 32'(MAX_RESULT_AGE_RESET);
      default:
        if (address >= ADDRESS_TABLE_MAP)
          return {26'd0, 2'(address[7:0] % 4), 4'((address[7:0] / 4) % 16)};
        else
          return 32'd0;
    endcase
  endfunction

  // The command is set between rising edges, so the master drives the word
  // at the first rising edge after the next falling edge of ring_clk
  task automatic ring_transaction(input logic [47:0] word, input int limit,
                                  output logic [47:0] answer, output logic lost, output int latency);
    @(negedge ring_clk);
    ring_command_word  = word;
    ring_command_limit = limit;
    ring_command_valid = 1'b1;
    @(negedge ring_clk);
    ring_command_valid = 1'b0;
    do
      @(posedge ring_clk);
    while (!ring_answer_valid);
    answer  = ring_answer_word;
    lost    = ring_answer_lost;
    latency = ring_answer_cycles;
  endtask

  function automatic logic [47:0] ring_word(input logic [2:0] hop, input logic write, input logic [9:0] address,
                                            input logic [31:0] data);
    return {hop, write, 1'b0, 1'b0, address, data};
  endfunction

  // Reads carry data 0, so an error answer's data is 0 under either rule
  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    logic [47:0] answer;
    logic        lost;
    int          latency;
    ring_transaction(ring_word(3'd0, 1'b0, address, 32'd0), 40, answer, lost, latency);
    data = answer[31:0];
    if (lost)
      fail($sformatf("ring read of %h got no answer", address));
    else if (!answer[43] || answer[42] != !mapped(address))
      fail($sformatf("ring read of %h answered %h, error should be %0d", address, answer, !mapped(address)));
    else if (answer[42] && answer[31:0] != 32'd0)
      fail($sformatf("ring read of %h answered with an error and data %h", address, answer[31:0]));
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [47:0] answer;
    logic        lost;
    int          latency;
    ring_transaction(ring_word(3'd0, 1'b1, address, data), 40, answer, lost, latency);
    if (lost)
      fail($sformatf("ring write of %h got no answer", address));
    else if (!answer[43] || answer[42] != !writable(address))
      fail($sformatf("ring write of %h answered %h, error should be %0d", address, answer, !writable(address)));
    else if (!answer[42])
      update_copy(address, data & write_mask(address));
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  // ------------------------------------------------------------------------
  // Counter check
  // ------------------------------------------------------------------------

  task automatic check_counters(input string label, input bit drops_allowed = 1'b0, input int outstanding = 0);
    logic [31:0] requests;
    logic [31:0] done;
    logic [31:0] abandons;
    logic [31:0] timeouts;
    logic [31:0] crc_errors;
    logic [31:0] stale;
    logic [31:0] drops;
    logic [31:0] contexts;
    int          bad_sent;
    int          stale_sent;

    reg_read(ADDRESS_REQUEST_COUNT, requests);
    reg_read(ADDRESS_DONE_COUNT, done);
    reg_read(ADDRESS_ABANDON_COUNT, abandons);
    reg_read(ADDRESS_TIMEOUT_COUNT, timeouts);
    reg_read(ADDRESS_CRC_ERROR_COUNT, crc_errors);
    reg_read(ADDRESS_STALE_COUNT, stale);
    reg_read(ADDRESS_CRC_DROP_COUNT, drops);
    reg_read(ADDRESS_OUTSTANDING, contexts);

    bad_sent   = 0;
    stale_sent = 0;
    for (int k = 0; k < 4; k++) begin
      bad_sent   += sent_bad[k];
      stale_sent += sent_duplicate[k] + sent_late[k] + sent_old[k];
    end

    note($sformatf("%s: REQUEST %0d DONE %0d ABANDON %0d TIMEOUT %0d CRC_ERROR %0d STALE %0d CRC_DROP %0d OUTSTANDING %0d",
                   label, requests, done, abandons, timeouts, crc_errors, stale, drops, contexts));

    if (requests != 32'(count_accepted))
      fail($sformatf("%s: REQUEST_COUNT %0d, %0d requests taken", label, requests, count_accepted));
    if (done != 32'(count_done))
      fail($sformatf("%s: DONE_COUNT %0d, %0d done responses", label, done, count_done));
    if (abandons != 32'(count_abandon))
      fail($sformatf("%s: ABANDON_COUNT %0d, %0d abandon responses", label, abandons, count_abandon));
    if (crc_errors != 32'(bad_sent))
      fail($sformatf("%s: CRC_ERROR_COUNT %0d, %0d bad results sent", label, crc_errors, bad_sent));
    if (!drops_allowed && drops != 0)
      fail($sformatf("%s: CRC_DROP_COUNT %0d with the reissue FIFO never full", label, drops));
    if (32'(crc_drop_excuses) > drops)
      fail($sformatf("%s: %0d abandons after timeouts where CRC failures were due, CRC_DROP_COUNT %0d",
                     label, crc_drop_excuses, drops));
    if (counters_exact) begin
      if (timeouts < 32'(timeouts_expected) || timeouts > 32'(timeouts_expected) + drops)
        fail($sformatf("%s: TIMEOUT_COUNT %0d, %0d lost answers before the retry limit", label, timeouts,
                       timeouts_expected));
      if (stale != 32'(stale_sent))
        fail($sformatf("%s: STALE_COUNT %0d, %0d duplicate, late or pre-reset results sent", label, stale,
                       stale_sent));
    end
    if (contexts != 32'(outstanding))
      fail($sformatf("%s: OUTSTANDING %0d, expected %0d", label, contexts, outstanding));
  endtask

  // ------------------------------------------------------------------------
  // Common set-up
  // ------------------------------------------------------------------------

  task automatic default_traffic();
    generator_on        = 1'b0;
    offer_permille      = 1000;
    generate_limit      = 0;
    generated           = 0;
    table_coprocessors  = 4'b1111;
    delay_min           = 20;
    delay_max           = 60;
    long_delay_permille = 0;
    long_delay_min      = 0;
    long_delay_max      = 0;
    lose_permille       = 0;
    lose_min            = 1;
    lose_max            = 1;
    bad_permille        = 0;
    bad_max             = 1;
    duplicate_permille  = 0;
    duplicate_delay     = 0;
    late_permille       = 0;
    loose_coprocessors  = 4'b0000;
    ready_mode          = READY_ALWAYS;
    ready_permille      = 1000;
  endtask

  task automatic default_endpoints();
    for (int k = 0; k < 4; k++) begin
      buffer_entries[k] = 8;
      accept_issues[k]  = 1'b1;
      return_credits[k] = 1'b1;
      send_results[k]   = 1'b1;
      hold_banks[k]     = 4'b0000;
      release_held[k]   = 1'b0;
      release_late[k]   = 1'b0;
      discard_held[k]   = 1'b0;
    end
    early_credits = 1'b0;
  endtask

  task automatic pulse_release_held();
    for (int k = 0; k < 4; k++)
      release_held[k] = 1'b1;
    wait_cycles(2);
    for (int k = 0; k < 4; k++)
      release_held[k] = 1'b0;
  endtask

  task automatic set_hold(input logic [3:0] banks);
    for (int k = 0; k < 4; k++)
      hold_banks[k] = banks;
  endtask

  task automatic start_up();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
  endtask

  function automatic void print_figure(input string name, input longint value);
    if (!olt_tb_common::finished)
      $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  // Lookups per microsecond over a window of accepted requests
  function automatic real rate_per_us(input longint count, input real start_ns, input real end_ns);
    return (end_ns > start_ns) ? count * 1000.0 / (end_ns - start_ns) : 0.0;
  endfunction

  // ------------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------------
  // One request offered every cycle on random tables. Every endpoint grants
  // 31 issue credits and answers 900 to 1,000 cycles after the issue, so
  // about 950 lookups are outstanding once the block has filled.

  task automatic test_workload();
    longint start_count;
    longint start_responses;
    longint outstanding;
    longint peak_outstanding;
    real    start_ns;
    real    end_ns;
    real    rate;
    real    response_rate;

    for (int k = 0; k < 4; k++)
      buffer_entries[k] = 31;
    start_up();
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    reg_write(ADDRESS_TIME_PRESCALE, 32'd3);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);

    // An answer leaves the endpoint one cycle after it falls due
    delay_min    = WORKLOAD_DELAY_MIN - 1;
    delay_max    = WORKLOAD_DELAY_MAX - 1;
    generator_on = 1'b1;
    wait_ready();

    // Fill
    wait_cycles(WORKLOAD_DELAY_MAX + 500);

    // Measurement window
    start_count      = accepted_total;
    start_responses  = responses_total;
    peak_outstanding = 0;
    start_ns         = $realtime;
    print_figure("workload_start_ns", now_ns());
    repeat (WORKLOAD_CYCLES) begin
      wait_cycles(1);
      outstanding = accepted_total - responses_total;
      if (outstanding > peak_outstanding)
        peak_outstanding = outstanding;
    end
    end_ns = $realtime;
    print_figure("workload_end_ns", now_ns());
    rate          = rate_per_us(accepted_total - start_count, start_ns, end_ns);
    response_rate = rate_per_us(responses_total - start_responses, start_ns, end_ns);

    print_figure("mlookups_per_s", longint'($floor(rate)));
    print_figure("peak_outstanding", peak_outstanding);
    note($sformatf("%0d requests and %0d responses in %0.1f ns, %0.2f and %0.2f per us, at most %0d outstanding",
                   accepted_total - start_count, responses_total - start_responses, end_ns - start_ns,
                   rate, response_rate, peak_outstanding));
    if (rate < REQUIRED_MLOOKUPS)
      fail($sformatf("workload request rate %0.2f M/s, below %0.0f", rate, REQUIRED_MLOOKUPS));
    if (response_rate < REQUIRED_MLOOKUPS)
      fail($sformatf("workload response rate %0.2f M/s, below %0.0f", response_rate, REQUIRED_MLOOKUPS));

    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters("workload");
  endtask

  // ------------------------------------------------------------------------
  // Run: idle
  // ------------------------------------------------------------------------

  task automatic test_idle();
    start_up();
    wait_ready();

    generate_limit = 2000;
    generator_on   = 1'b1;
    wait_cycles(2100);
    generator_on   = 1'b0;
    wait_quiet(4000);
    wait_cycles(500);

    print_figure("idle_start_ns", now_ns());
    wait_cycles(8000);
    print_figure("idle_end_ns", now_ns());

    // The block wakes up with its credits intact
    generated      = 0;
    generate_limit = 200;
    generator_on   = 1'b1;
    wait_cycles(300);
    generator_on   = 1'b0;
    wait_quiet(3000);
    check_counters("idle");
  endtask

  // ------------------------------------------------------------------------
  // Run: one coprocessor
  // ------------------------------------------------------------------------
  // Every table goes to coprocessor 0. Its endpoint grants four issue
  // credits, which covers a four-cycle issue loop, and turns result credits
  // round in one cycle. Answers are steered into one bank from outside: the
  // endpoint holds the answers of bank 0 contexts, seen in the issue's ctx,
  // until the bank is full, then releases them and holds all others.

  task automatic test_one_coprocessor();
    longint start_count;
    longint start_responses;
    longint start_results;
    real    start_ns;
    real    end_ns;
    real    rate;
    real    response_rate;
    int     waited;
    logic [7:0] table_id;

    buffer_entries[0] = 4;
    start_up();
    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    reg_write(ADDRESS_TIMEOUT, 32'h0200);
    for (int i = 0; i < 256; i++)
      reg_write(ADDRESS_TABLE_MAP + 10'(i), {26'd0, 2'd0, 4'(i % 16)});
    for (int i = 0; i < 8; i++) begin
      table_id = 8'($urandom_range(255, 0));
      reg_expect(ADDRESS_TABLE_MAP + 10'(table_id), {28'd0, 4'(table_id % 16)}, "table map");
    end
    wait_ready();

    // Sustained rate through one issue link and one result link
    generator_on = 1'b1;
    wait_cycles(1500);
    start_count     = accepted_total;
    start_responses = responses_total;
    start_results   = result_transfers[0];
    start_ns        = $realtime;
    wait_cycles(6000);
    end_ns        = $realtime;
    rate          = rate_per_us(accepted_total - start_count, start_ns, end_ns);
    response_rate = rate_per_us(responses_total - start_responses, start_ns, end_ns);
    print_figure("one_coprocessor_mlookups_per_s", longint'($floor(rate)));
    print_figure("one_coprocessor_results_per_1000_cycles",
                 (result_transfers[0] - start_results) * 1000 / 6000);
    if (rate < REQUIRED_MLOOKUPS || response_rate < REQUIRED_MLOOKUPS)
      fail($sformatf("one coprocessor: %0.2f requests and %0.2f responses per us, below %0.0f", rate,
                     response_rate, REQUIRED_MLOOKUPS));

    // Result link alone: a backlog of answers leaves one a cycle
    hold_banks[0] = 4'b1111;
    wait_cycles(500);
    hold_banks[0]   = 4'b0000;
    release_held[0] = 1'b1;
    wait_cycles(2);
    release_held[0] = 1'b0;
    wait_cycles(20);
    start_results = result_transfers[0];
    wait_cycles(400);
    print_figure("result_link_transfers_per_1000_cycles", (result_transfers[0] - start_results) * 1000 / 400);
    if (result_transfers[0] - start_results < 396)
      fail($sformatf("result link 0 carried %0d results in 400 cycles with a backlog",
                     result_transfers[0] - start_results));

    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters("one coprocessor, sustained");

    // Fill bank 0 with held lookups
    hold_banks[0] = 4'b0001;
    generator_on  = 1'b1;
    waited = 0;
    while (answers_held[0] < 256 && waited < 6000) begin
      wait_cycles(1);
      waited++;
    end
    note($sformatf("%0d answers of bank 0 held after %0d cycles", answers_held[0], waited));
    if (answers_held[0] < 250)
      fail($sformatf("only %0d lookups of bank 0 held", answers_held[0]));

    // Release them while every other bank's answers wait
    hold_banks[0]   = 4'b1110;
    release_held[0] = 1'b1;
    wait_cycles(1);
    release_held[0] = 1'b0;
    wait_cycles(15);
    watched_bank         = 4'b0001;
    responses_other_bank = 0;
    watch_bank           = 1'b1;
    start_count          = accepted_total;
    start_responses      = responses_total;
    start_ns             = $realtime;
    wait_cycles(200);
    end_ns        = $realtime;
    watch_bank    = 1'b0;
    rate          = rate_per_us(accepted_total - start_count, start_ns, end_ns);
    response_rate = rate_per_us(responses_total - start_responses, start_ns, end_ns);
    print_figure("one_bank_mlookups_per_s", longint'($floor(rate)));
    print_figure("one_bank_mresults_per_s", longint'($floor(response_rate)));
    if (responses_other_bank != 0)
      fail($sformatf("%0d responses from other banks while steering to bank 0", responses_other_bank));
    if (rate < REQUIRED_MLOOKUPS || response_rate < REQUIRED_MLOOKUPS)
      fail($sformatf("all results in bank 0: %0.2f requests and %0.2f responses per us, below %0.0f", rate,
                     response_rate, REQUIRED_MLOOKUPS));

    hold_banks[0]   = 4'b0000;
    release_held[0] = 1'b1;
    generator_on    = 1'b0;
    wait_cycles(2);
    release_held[0] = 1'b0;
    wait_quiet(8000);
    check_counters("one coprocessor, one bank");
  endtask

  // ------------------------------------------------------------------------
  // Run: backpressure
  // ------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [31:0] timeouts_before;
    logic [31:0] abandons_before;
    logic [31:0] value;

    start_up();
    delay_min  = 10;
    delay_max  = 60;
    ready_mode = READY_RANDOM;
    wait_ready();

    // rsp_ready falls at random in every phase of the response path
    generator_on = 1'b1;
    ready_permille = 500;
    offer_permille = 400;
    wait_cycles(3000);
    ready_permille = 900;
    offer_permille = 800;
    wait_cycles(3000);
    ready_permille = 100;
    offer_permille = 80;
    wait_cycles(3000);
    generator_on = 1'b0;
    ready_permille = 700;
    wait_quiet(8000);
    check_counters("random rsp_ready");

    // rsp_ready held low for many timeout thresholds
    ready_mode = READY_ALWAYS;
    reg_write(ADDRESS_TIMEOUT, 32'h0040);
    delay_min      = 5;
    delay_max      = 25;
    offer_permille = 300;
    generator_on   = 1'b1;
    wait_cycles(600);
    reg_read(ADDRESS_TIMEOUT_COUNT, timeouts_before);
    reg_read(ADDRESS_ABANDON_COUNT, abandons_before);
    ready_mode     = READY_LOW;
    generated      = 0;
    generate_limit = 24;
    wait_cycles(300);
    reg_expect(ADDRESS_TIMEOUT_COUNT, timeouts_before, "stalled response link");
    wait_cycles(2000);
    reg_expect(ADDRESS_TIMEOUT_COUNT, timeouts_before, "stalled response link");
    reg_expect(ADDRESS_ABANDON_COUNT, abandons_before, "stalled response link");
    reg_read(ADDRESS_OUTSTANDING, value);
    note($sformatf("%0d contexts outstanding with rsp_ready low", value));
    ready_mode   = READY_ALWAYS;
    generator_on = 1'b0;
    wait_quiet(4000);
    reg_expect(ADDRESS_TIMEOUT_COUNT, timeouts_before, "after the stall");
    reg_expect(ADDRESS_ABANDON_COUNT, abandons_before, "after the stall");
    check_counters("held rsp_ready");
  endtask

  // ------------------------------------------------------------------------
  // Run: errors
  // ------------------------------------------------------------------------

  task automatic error_traffic(input int cycles, input int permille);
    generated      = 0;
    generate_limit = 0;
    offer_permille = permille;
    generator_on   = 1'b1;
    wait_cycles(cycles);
    generator_on   = 1'b0;
  endtask

  task automatic test_errors();
    int late_before;
    int abandons_before;

    start_up();
    reg_write(ADDRESS_TIMEOUT, 32'h0180);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    wait_ready();

    // Lost, corrupted and duplicated answers, some close to the timeout
    delay_min           = 10;
    delay_max           = 80;
    long_delay_permille = 50;
    long_delay_min      = 250;
    long_delay_max      = 320;
    lose_permille       = 100;
    lose_max            = 5;
    bad_permille        = 100;
    bad_max             = 5;
    duplicate_permille  = 50;
    late_permille       = 500;
    error_traffic(6000, 500);
    wait_quiet(30000);
    check_counters("errors", 1'b1);

    // Bursts of lookups that fail together, so that reissues and abandons
    // follow each other in the reissue unit
    long_delay_permille = 0;
    duplicate_permille  = 0;
    late_permille       = 0;
    for (int burst = 0; burst < 8; burst++) begin
      delay_min      = 20;
      delay_max      = 20;
      lose_permille  = (burst % 2 == 0) ? 1000 : 0;
      bad_permille   = (burst % 2 == 0) ? 0 : 1000;
      lose_max       = 4;
      bad_max        = 5;
      generated      = 0;
      generate_limit = 12;
      offer_permille = 1000;
      generator_on   = 1'b1;
      wait_cycles(40);
      generator_on   = 1'b0;
      wait_cycles(300);
    end
    wait_quiet(30000);
    check_counters("failure bursts", 1'b1);
    delay_min          = 10;
    delay_max          = 80;
    lose_max           = 5;
    duplicate_permille = 50;
    late_permille      = 500;

    // Late answers of abandoned and reissued lookups on idle links
    wait_cycles(2000);
    late_before = 0;
    for (int k = 0; k < 4; k++)
      late_before += answers_late[k];
    note($sformatf("%0d late answers released on idle links", late_before));
    if (late_before == 0)
      fail("no late answers to release");
    for (int k = 0; k < 4; k++)
      release_late[k] = 1'b1;
    wait_cycles(2);
    for (int k = 0; k < 4; k++)
      release_late[k] = 1'b0;
    wait_quiet(4000);
    wait_cycles(200);
    check_counters("late answers", 1'b1);

    lose_permille      = 0;
    bad_permille       = 0;
    duplicate_permille = 0;
    generate_limit     = 400;
    generated          = 0;
    offer_permille     = 1000;
    generator_on       = 1'b1;
    wait_cycles(600);
    generator_on       = 1'b0;
    wait_quiet(4000);
    check_counters("after late answers", 1'b1);

    // Retry limits 1, 0 and 5
    lose_permille  = 150;
    bad_permille   = 150;
    lose_max       = 3;
    bad_max        = 3;
    reg_write(ADDRESS_RETRY_LIMIT, 32'hFFFFFFF1);
    error_traffic(800, 250);
    wait_quiet(20000);
    reg_write(ADDRESS_RETRY_LIMIT, 32'h0);
    error_traffic(500, 250);
    wait_quiet(20000);
    lose_max = 7;
    bad_max  = 7;
    reg_write(ADDRESS_RETRY_LIMIT, 32'h5);
    error_traffic(500, 250);
    wait_quiet(40000);
    reg_write(ADDRESS_RETRY_LIMIT, 32'h3);
    check_counters("retry limits", 1'b1);

    // Coprocessor 2 stops answering, then flushes its backlog after abandons
    lose_permille       = 0;
    bad_permille        = 0;
    long_delay_permille = 0;
    abandons_before     = count_abandon;
    loose_coprocessors  = 4'b0100;
    send_results[2]     = 1'b0;
    error_traffic(2000, 300);
    wait_cycles(7000);
    note($sformatf("%0d abandons while coprocessor 2 was stalled", count_abandon - abandons_before));
    if (count_abandon == abandons_before)
      fail("no abandon while coprocessor 2 was stalled");
    send_results[2] = 1'b1;
    wait_quiet(20000);
    loose_coprocessors = 4'b0000;
    error_traffic(400, 500);
    wait_quiet(4000);
    check_counters("stalled coprocessor", 1'b1);
  endtask

  // ------------------------------------------------------------------------
  // Run: resets
  // ------------------------------------------------------------------------

  // A ring access with a reset at a given offset from the word's arrival
  task automatic swept_access(input logic write, input int offset_ns, input bit core, input bit ring_side,
                              output logic [47:0] answer, output logic lost);
    int latency;
    fork
      ring_transaction(ring_word(3'd0, write, ADDRESS_TIMEOUT, write ? 32'h00002222 : 32'd0), 40, answer, lost,
                       latency);
      begin
        @(negedge ring_clk);
        #(15.0 + offset_ns);
        fork
          if (core)
            core_reset(4, 1'b1);
          if (ring_side)
            ring_reset(4);
        join
      end
    join
    repeat (8) @(posedge ring_clk);
  endtask

  // A read of ID that may meet a core reset
  task automatic ring_probe();
    logic [47:0] answer;
    logic        lost;
    int          latency;
    ring_transaction(ring_word(3'd0, 1'b0, ADDRESS_ID, 32'd0), 20, answer, lost, latency);
    if (lost || !answer[43] || answer[31:0] != (answer[42] ? 32'd0 : ID_VALUE))
      fail($sformatf("read of ID around a core reset answered %h, lost %0d", answer, lost));
  endtask

  task automatic test_resets();
    logic [47:0] answer;
    logic        lost;
    int          latency;
    logic [31:0] value;
    int          held;

    // Request waiting from the first cycle after the release; early credits
    // during the reset and before cycle 8 must be ignored
    other_nodes   = 3;
    early_credits = 1'b1;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    offers.push_back(random_offer());
    fork
      begin
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        // First ring cycle after the node's reset ends
        ring_transaction(ring_word(3'd0, 1'b0, ADDRESS_ID, 32'd0), 20, answer, lost, latency);
        if (lost || answer != {3'd0, 1'b0, 1'b1, 1'b0, ADDRESS_ID, ID_VALUE})
          fail($sformatf("first word after the ring reset answered %h, lost %0d", answer, lost));
      end
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(20);
    early_credits = 1'b0;
    wait_ready();
    delay_min = 20;
    delay_max = 60;
    generator_on = 1'b1;
    wait_cycles(800);
    generator_on = 1'b0;
    wait_quiet(3000);
    check_counters("first start-up");

    // Core reset with 600 lookups in flight; their answers arrive in the drain
    set_hold(4'b1111);
    generator_on = 1'b1;
    while (lookups.size() < 600)
      wait_cycles(1);
    core_reset(4);
    generator_on = 1'b0;
    held = 0;
    for (int k = 0; k < 4; k++)
      held += answers_held[k];
    set_hold(4'b0000);
    pulse_release_held();
    note($sformatf("%0d answers of lookups from before the reset released", held));
    wait_ready();
    wait_quiet(3000);
    check_counters("answers from before the reset");
    generator_on = 1'b1;
    wait_cycles(1000);
    generator_on = 1'b0;
    wait_quiet(3000);
    check_counters("after the reset in traffic");

    // Resets at random points of random traffic, with a ring access running
    lose_permille      = 50;
    bad_permille       = 50;
    lose_max           = 2;
    bad_max            = 2;
    duplicate_permille = 50;
    ready_mode         = READY_RANDOM;
    ready_permille     = 700;
    offer_permille     = 600;
    for (int round = 0; round < 2; round++) begin
      generator_on = 1'b1;
      wait_cycles($urandom_range(1500, 300));
      fork
        ring_probe();
        core_reset($urandom_range(6, 4));
      join
      wait_ready();
    end
    generator_on = 1'b0;
    wait_quiet(12000);
    check_counters("random reset points", 1'b1);
    lose_permille      = 0;
    bad_permille       = 0;
    duplicate_permille = 0;
    ready_mode         = READY_ALWAYS;
    offer_permille     = 500;

    // Ring reset alone in each cycle of a transfer, with core traffic running
    generator_on = 1'b1;
    reg_write(ADDRESS_TIMEOUT, 32'h1234);
    for (int offset = 0; offset < 12; offset++) begin
      swept_access(offset % 2 == 1, offset * 10 + 3, 1'b0, 1'b1, answer, lost);
      if (!lost && (answer[42] || (!answer[44] && answer[31:0] != 32'h1234)))
        fail($sformatf("ring reset at %0d ns: answer %h", offset * 10 + 3, answer));
      reg_read(ADDRESS_TIMEOUT, value);
      if (value != 32'h1234 && value != 32'h2222)
        fail($sformatf("TIMEOUT %h after a ring reset", value));
      reg_write(ADDRESS_TIMEOUT, 32'h1234);
    end

    // Words sent while ring_rst_n is low are ignored
    fork
      ring_reset(6);
      begin
        repeat (2) @(posedge ring_clk);
        ring_transaction(ring_word(3'd0, 1'b1, ADDRESS_TIMEOUT, 32'h5555), 12, answer, lost, latency);
        if (!lost)
          fail($sformatf("word sent during a ring reset answered %h", answer));
      end
    join
    repeat (4) @(posedge ring_clk);
    reg_expect(ADDRESS_TIMEOUT, 32'h1234, "after a word sent during a ring reset");
    generator_on = 1'b0;
    wait_quiet(3000);
    check_counters("ring resets");

    // Ring access during a long core reset: error answers at forwarding speed
    fork
      core_reset(900, 1'b0);
      begin
        repeat (3) @(posedge ring_clk);
        for (int i = 0; i < 6; i++) begin
          ring_transaction(ring_word(3'd0, i % 2 == 1, ADDRESS_TIMEOUT, (i % 2 == 1) ? 32'h00006666 : 32'd0), 20,
                           answer, lost, latency);
          if (lost || answer[43:42] != 2'b11 || answer[31:0] != ((i % 2 == 1) ? 32'h00006666 : 32'd0)
              || latency != FORWARD_CYCLES)
            fail($sformatf("access during a core reset: answer %h, lost %0d, %0d cycles", answer, lost, latency));
        end
        ring_transaction(ring_word(3'd2, 1'b0, ADDRESS_ID, 32'd0), 20, answer, lost, latency);
        if (lost || answer != {3'd0, 1'b0, 1'b1, 1'b0, ADDRESS_ID, 32'hB200_0000})
          fail($sformatf("word for hop 2 during a core reset answered %h", answer));
      end
    join
    repeat (4) @(posedge ring_clk);
    reg_expect(ADDRESS_TIMEOUT, 32'(TIMEOUT_RESET), "after a long core reset");

    // Core reset alone, then both together, in each cycle of a transfer
    for (int offset = 0; offset < 84; offset++) begin
      reg_write(ADDRESS_TIMEOUT, 32'h1234);
      swept_access(offset % 2 == 1, offset, 1'b1, 1'b0, answer, lost);
      if (lost)
        fail($sformatf("core reset %0d ns into a transfer: the ring stalled", offset));
      else if (!answer[44] && (answer[42] ? answer[31:0] != 32'd0
                                          : answer[31:0] != 32'h1234 && answer[31:0] != 32'(TIMEOUT_RESET)))
        fail($sformatf("core reset %0d ns into a read: answer %h", offset, answer));
      reg_read(ADDRESS_TIMEOUT, value);
      if (value != 32'(TIMEOUT_RESET) && !(answer[44] && !answer[42] && value == 32'h2222))
        fail($sformatf("core reset %0d ns into a transfer: TIMEOUT %h after answer %h", offset, value, answer));
    end
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(ADDRESS_TIMEOUT, 32'h1234);
      swept_access(offset % 2 == 0, offset * 10 + 7, 1'b1, 1'b1, answer, lost);
      reg_read(ADDRESS_TIMEOUT, value);
      if (value != 32'(TIMEOUT_RESET) && value != 32'h2222)
        fail($sformatf("both resets %0d ns into a transfer: TIMEOUT %h", offset * 10 + 7, value));
    end

    // Both resets together in traffic, at their minimum lengths
    wait_ready();
    generator_on = 1'b1;
    wait_cycles(700);
    fork
      core_reset(4);
      ring_reset(4);
    join
    wait_ready();
    wait_cycles(600);
    generator_on = 1'b0;
    wait_quiet(3000);
    check_counters("both resets");
  endtask

  // ------------------------------------------------------------------------
  // Run: outstanding
  // ------------------------------------------------------------------------

  task automatic test_outstanding();
    longint accepted_before;
    int     waited;
    logic [31:0] value;
    int     abandons_before;

    start_up();
    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    wait_ready();

    // Every answer held until 1,024 lookups are taken
    set_hold(4'b1111);
    generator_on = 1'b1;
    waited = 0;
    while (count_accepted < CONTEXTS && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(300);
    if (count_accepted < CONTEXTS || count_accepted > CONTEXTS + REQUEST_SLACK)
      fail($sformatf("%0d lookups taken with every answer held, expected %0d and at most %0d waiting in the request path",
                     count_accepted, CONTEXTS, REQUEST_SLACK));
    if (req_ready)
      fail("req_ready high with every context outstanding");
    reg_expect(ADDRESS_OUTSTANDING, CONTEXTS, "every context outstanding");
    accepted_before = accepted_total;
    set_hold(4'b0000);
    pulse_release_held();
    waited = 0;
    while (accepted_total == accepted_before && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (accepted_total == accepted_before)
      fail("req_ready did not rise after the answers were released");
    wait_cycles(1000);
    generator_on = 1'b0;
    wait_quiet(6000);
    check_counters("1,024 outstanding");

    // Duplicates that arrive after their context has been allocated again:
    // with banks 1 to 3 full, bank 0 reuses each freed context at once
    set_hold(4'b1111);
    duplicate_permille = 1000;
    duplicate_delay    = 48;
    generator_on       = 1'b1;
    waited = 0;
    while (lookups.size() < CONTEXTS && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    set_hold(4'b1110);
    pulse_release_held();
    wait_cycles(2000);
    set_hold(4'b0000);
    pulse_release_held();
    generator_on       = 1'b0;
    duplicate_permille = 0;
    wait_quiet(6000);
    check_counters("duplicates into reused contexts");

    // Every answer lost with every context outstanding: all are abandoned,
    // and req_ready comes back for the last 76
    reg_write(ADDRESS_TIMEOUT, 32'h0040);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h0020);
    lose_permille   = 1000;
    lose_min        = 15;
    lose_max        = 15;
    abandons_before = count_abandon;
    accepted_before          = accepted_total;
    generated       = 0;
    generate_limit  = 1100;
    generator_on    = 1'b1;
    wait_cycles(1400);
    if (accepted_total - accepted_before < CONTEXTS || accepted_total - accepted_before > CONTEXTS + REQUEST_SLACK
        || req_ready)
      fail($sformatf("%0d lookups taken with every answer lost, req_ready %0d; expected %0d to %0d and low",
                     accepted_total - accepted_before, req_ready, CONTEXTS, CONTEXTS + REQUEST_SLACK));
    reg_expect(ADDRESS_OUTSTANDING, CONTEXTS, "every answer lost");
    waited = 0;
    while (generated < 1100 && waited < 60000) begin
      wait_cycles(1);
      waited++;
    end
    generator_on = 1'b0;
    wait_quiet(60000);
    if (count_abandon - abandons_before != 1100)
      fail($sformatf("%0d abandons of 1,100 lookups whose answers were all lost", count_abandon - abandons_before));
    check_counters("every answer lost");
  endtask

  // ------------------------------------------------------------------------
  // Run: latency
  // ------------------------------------------------------------------------

  task automatic register_map_checks();
    logic [31:0] value;
    logic [47:0] answer;
    logic        lost;
    int          latency;
    logic [9:0]  address;

    for (int i = 0; i < 13; i++)
      reg_expect(ADDRESS_LIST[i], reset_value(ADDRESS_LIST[i]), "reset value");
    for (int i = 0; i < 16; i++) begin
      address = ADDRESS_TABLE_MAP + 10'($urandom_range(255, 0));
      reg_expect(address, reset_value(address), "table map reset value");
    end

    // Writable bits only
    for (int i = 1; i <= 4; i++) begin
      reg_write(10'(i), 32'hFFFFFFFF);
      reg_expect(10'(i), write_mask(10'(i)), "all ones written");
      reg_write(10'(i), 32'hA5A5A5A5);
      reg_expect(10'(i), 32'hA5A5A5A5 & write_mask(10'(i)), "pattern written");
      reg_write(10'(i), reset_value(10'(i)));
    end
    // Distinct values in every configuration register at once
    reg_write(ADDRESS_TIMEOUT, 32'h00005A3C);
    reg_write(ADDRESS_RETRY_LIMIT, 32'h00000009);
    reg_write(ADDRESS_TIME_PRESCALE, 32'h00000005);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h00000163);
    reg_write(ADDRESS_TABLE_MAP + 10'h0, 32'h0000002E);
    reg_write(ADDRESS_TABLE_MAP + 10'hFF, 32'h00000011);
    reg_expect(ADDRESS_TIMEOUT, 32'h00005A3C, "distinct values");
    reg_expect(ADDRESS_RETRY_LIMIT, 32'h00000009, "distinct values");
    reg_expect(ADDRESS_TIME_PRESCALE, 32'h00000005, "distinct values");
    reg_expect(ADDRESS_MAX_RESULT_AGE, 32'h00000163, "distinct values");
    reg_expect(ADDRESS_TABLE_MAP + 10'h0, 32'h0000002E, "distinct values");
    reg_expect(ADDRESS_TABLE_MAP + 10'hFF, 32'h00000011, "distinct values");
    reg_expect(ADDRESS_TABLE_MAP + 10'h1, reset_value(ADDRESS_TABLE_MAP + 10'h1), "distinct values");
    reg_expect(ADDRESS_TABLE_MAP + 10'hFE, reset_value(ADDRESS_TABLE_MAP + 10'hFE), "distinct values");
    for (int i = 1; i <= 4; i++)
      reg_write(10'(i), reset_value(10'(i)));
    reg_write(ADDRESS_TABLE_MAP + 10'h0, reset_value(ADDRESS_TABLE_MAP + 10'h0));
    reg_write(ADDRESS_TABLE_MAP + 10'hFF, reset_value(ADDRESS_TABLE_MAP + 10'hFF));

    reg_write(ADDRESS_TABLE_MAP + 10'h25, 32'hFFFFFFC7);
    reg_expect(ADDRESS_TABLE_MAP + 10'h25, 32'h07, "table map entry");
    reg_write(ADDRESS_TABLE_MAP + 10'h25, 32'h19);

    // Read-only and unmapped addresses answer with an error
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_DONE_COUNT, 32'h12345678);
    reg_write(ADDRESS_OUTSTANDING, 32'h1);
    reg_write(10'h005, 32'h1);
    reg_write(10'h0FF, 32'h1);
    reg_write(10'h200, 32'h1);
    reg_write(10'h3FF, 32'h1);
    reg_read(10'h005, value);
    reg_read(10'h00F, value);
    reg_read(10'h018, value);
    reg_read(10'h0FF, value);
    reg_read(10'h200, value);
    reg_read(10'h3FF, value);
    reg_expect(ADDRESS_ID, ID_VALUE, "after writes to read-only registers");
    reg_expect(ADDRESS_DONE_COUNT, 32'd0, "after writes to read-only registers");

    // Words for the other nodes pass through with their hop decremented
    other_nodes = 7;
    for (int hop = 1; hop <= 7; hop++) begin
      ring_transaction(ring_word(3'(hop), 1'b0, ADDRESS_TIMEOUT, 32'd0), 30, answer, lost, latency);
      if (lost || answer != {3'd0, 1'b0, 1'b1, 1'b0, ADDRESS_TIMEOUT, 4'hB, 4'(hop), 24'h000001})
        fail($sformatf("word for hop %0d answered %h", hop, answer));
      ring_transaction(ring_word(3'(hop), 1'b1, 10'h155, 32'hCAFE0000 + 32'(hop)), 30, answer, lost, latency);
      if (lost || answer != {3'd0, 1'b1, 1'b1, 1'b0, 10'h155, 32'hCAFE0000 + 32'(hop)})
        fail($sformatf("write for hop %0d answered %h", hop, answer));
    end
    ring_transaction({3'd5, 1'b0, 1'b1, 1'b0, ADDRESS_ID, 32'h13572468}, 30, answer, lost, latency);
    if (lost || answer != {3'd5, 1'b0, 1'b1, 1'b0, ADDRESS_ID, 32'h13572468})
      fail($sformatf("answered word passing through came back as %h", answer));
    other_nodes = 1;
  endtask

  task automatic test_latency();
    offer_t offer;

    for (int k = 0; k < 4; k++)
      buffer_entries[k] = 2;
    start_up();
    register_map_checks();
    wait_ready();

    check_latency = 1'b1;
    delay_min     = 30;
    delay_max     = 30;
    for (int i = 0; i < 48; i++) begin
      table_coprocessors = 4'b0001 << (i % 4);
      offers.push_back(random_offer());
      wait_quiet(400);
    end
    check_latency = 1'b0;
    print_figure("latency_request_issue", max_request_latency);
    print_figure("latency_result_response", max_result_latency);
    check_counters("latency");

    // A coprocessor with one credit, granted in cycle 8, gets its issue
    buffer_entries[0] = 1;
    core_reset(4);
    wait_ready();
    table_coprocessors = 4'b0001;
    offer = random_offer();
    offers.push_back(offer);
    wait_cycles(100);
    if (waiting_for_issue(offer.tag)) begin
      fail("coprocessor 0 granted its one issue credit in cycle 8 and got no issue");
    end else begin
      wait_quiet(400);
      check_counters("one issue credit");
    end
  endtask

  // ------------------------------------------------------------------------
  // Run: cases
  // ------------------------------------------------------------------------

  logic [255:0] case_words[4096];

  task automatic replay_case(input string path);
    int          fd;
    int          count;
    logic [7:0]  opcode;
    logic [255:0] word;
    offer_t      offer;
    logic [9:0]  written[$];
    int          expected_count;
    int          responses_before;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < 4096; i++)
      case_words[i] = {8'hFF, 248'd0};
    $readmemh(path, case_words);

    // Expectations first, then the operations in order
    case_expect.delete();
    expected_count = 0;
    for (int i = 0; i < 4096; i++) begin
      word = case_words[i];
      if (word[255:248] == 8'hFF)
        break;
      if (word[255:248] == 8'h04) begin
        if (case_expect.exists(int'(word[239:224])))
          fail($sformatf("%s: two EXPECT words for tag %h", path, word[239:224]));
        case_expect[int'(word[239:224])] = {word[223:96], word[95:88]};
        expected_count++;
      end
    end

    responses_before = int'(responses_total);
    count = 0;
    for (int i = 0; i < 4096; i++) begin
      word   = case_words[i];
      opcode = word[255:248];
      if (opcode == 8'hFF)
        break;
      case (opcode)
        8'h01: begin
          offer.is_wait     = 1'b0;
          offer.wait_cycles = '0;
          offer.table_id    = word[247:240];
          offer.tag         = word[239:224];
          offer.key         = word[223:64];
          offer.plan        = make_plan_word(int'(word[63:48]), int'(word[47:44]), int'(word[43:40]), word[39],
                                             1'b0);
          offer.loose       = 1'b0;
          offer.from_case   = 1'b1;
          offers.push_back(offer);
          count++;
        end
        8'h02: begin
          while (offers.size() > 0 || offering || gap_cycles > 0)
            wait_cycles(1);
          wait_cycles(4);
          reg_write(word[41:32], word[31:0]);
          if (writable(word[41:32]))
            written.push_back(word[41:32]);
        end
        8'h03: begin
          offer             = '0;
          offer.is_wait     = 1'b1;
          offer.wait_cycles = word[31:0];
          offers.push_back(offer);
        end
        8'h04: ;
        default: fail($sformatf("%s: unknown opcode %h in word %0d", path, opcode, i));
      endcase
    end

    wait_quiet(60000);
    if (int'(responses_total) - responses_before != expected_count)
      fail($sformatf("%s: %0d responses for %0d EXPECT words", path, int'(responses_total) - responses_before,
                     expected_count));
    note($sformatf("%s: %0d requests replayed", path, count));

    // Registers back to their reset values for the next case
    foreach (written[i])
      reg_write(written[i], reset_value(written[i]));
    case_expect.delete();
  endtask

  task automatic test_cases();
    string list;
    string name;
    int    start;

    if (!$value$plusargs("cases=%s", list))
      list = "crc_retry,duplicate_answers,mixed_traffic,plain_lookups,table_map_rewrite,timeout_retry";
    start_up();
    wait_ready();

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() == 0)
          continue;
        if (name.len() < 4 || name.substr(name.len() - 4, name.len() - 1) != ".mem")
          name = {name, ".mem"};
        if (name[0] != "/" && (name.len() < 12 || name.substr(0, 11) != "tests/cases/"))
          name = {"tests/cases/", name};
        replay_case(name);
      end
    end
    if (warnings > 0)
      note($sformatf("%0d EXPECT words differ from the bench's own prediction", warnings));
  endtask

  // ------------------------------------------------------------------------
  // Run: protocol
  // ------------------------------------------------------------------------
  // One directed sequence for each counterexample of the two protocol
  // models, named after the model and the rule whose absence it shows.

  function automatic void sequence_start(input string name);
    if (!olt_tb_common::finished)
      $display("SEQUENCE %0t ns %s", $realtime, name);
  endfunction

  task automatic offer_one(input logic [3:0] coprocessors, input logic [63:0] plan, input bit loose,
                           output offer_t offer);
    table_coprocessors = coprocessors;
    offer       = random_offer();
    offer.plan  = plan;
    offer.loose = offer.loose || loose;
    offers.push_back(offer);
  endtask

  // Lookups with one plan, all taken before the task returns
  task automatic offer_many(input int count, input logic [3:0] coprocessors, input logic [63:0] plan,
                            input bit loose, input int limit);
    offer_t offer;
    int     waited;
    for (int i = 0; i < count; i++)
      offer_one(coprocessors, plan, loose, offer);
    waited = 0;
    while ((offers.size() > 0 || offering) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d of %0d requests not taken within %0d cycles", offers.size() + int'(offering), count,
                     limit));
    wait_cycles(8);
  endtask

  function automatic bit issued(input logic [15:0] tag);
    if (lookups.exists(int'(tag)))
      return lookups[int'(tag)].issues > 0;
    return outcome_status.exists(int'(tag));
  endfunction

  task automatic wait_issue(input logic [15:0] tag, input int limit);
    int waited;
    waited = 0;
    while (!issued(tag) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!issued(tag))
      fail($sformatf("tag %h not issued within %0d cycles", tag, limit));
  endtask

  task automatic wait_response(input logic [15:0] tag, input int limit);
    int waited;
    waited = 0;
    while (!outcome_status.exists(int'(tag)) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!outcome_status.exists(int'(tag)))
      fail($sformatf("tag %h not answered within %0d cycles", tag, limit));
  endtask

  function automatic logic [15:0] issue_of(input logic [15:0] tag);
    if (lookups.exists(int'(tag)))
      return {lookups[int'(tag)].ctx, lookups[int'(tag)].gen};
    return 16'hFFFF;
  endfunction

  // Core reset that drops whatever a sequence left outstanding. Endpoint
  // settings for the next sequence are made before it, because credits are
  // granted from cycle 8.
  task automatic clean_reset();
    generator_on = 1'b0;
    watch_ctx    = 1'b0;
    core_reset(4);
    offers.delete();
    offering = 1'b0;
    default_traffic();
    outcome_status.delete();
    outcome_issues.delete();
    wait_ready();
  endtask

  task automatic expect_count(input logic [9:0] address, input logic [31:0] previous, input int added,
                              input string label);
    logic [31:0] value;
    reg_read(address, value);
    if (value != previous + 32'(added))
      fail($sformatf("%s: register %h moved from %0d to %0d, expected %0d more", label, address, previous, value,
                     added));
  endtask

  // Every context but one held by lookups whose answers are lost, so that
  // each new lookup of the given coprocessors lands on the one left
  task automatic hold_all_but_one(input logic [3:0] coprocessors, output logic [9:0] ctx, output logic [5:0] gen);
    offer_t offer;
    offer_many(CONTEXTS - 1, 4'b1111, make_plan_word(10, 15, 0, 1'b0, 1'b0), 1'b1, 4000);
    offer_one(coprocessors, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, offer);
    wait_issue(offer.tag, 400);
    {ctx, gen} = issue_of(offer.tag);
    wait_response(offer.tag, 400);
  endtask

  // ------------------------------------------------------------------------
  // Sequences on one context left free, largest result age
  // ------------------------------------------------------------------------

  task automatic one_free_context();
    offer_t      offer;
    offer_t      first;
    offer_t      last;
    logic [9:0]  ctx;
    logic [5:0]  gen;
    logic [31:0] stale;
    logic [31:0] crc_errors;
    longint      reuse_cycles;

    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    hold_all_but_one(4'b0010, ctx, gen);
    note($sformatf("ctx %h is the only context left", ctx));
    reuse_cycles = (longint'(cfg_max_result_age[8:5]) + 1) * (longint'(cfg_time_prescale) + 1);
    watched_ctx   = ctx;
    spacing_count = 0;
    watch_ctx     = 1'b1;

    // A copy of an answer that finds its context staged is stale
    sequence_start("bank_cycle_staged_slot (olt_bank_cycle FAULT 1)");
    reg_read(ADDRESS_STALE_COUNT, stale);
    offer_one(4'b0010, copy_plan_word(10, 0, 0, 15, 200), 1'b0, offer);
    wait_response(offer.tag, 400);
    wait_cycles(300);
    expect_count(ADDRESS_STALE_COUNT, stale, 1, "copy to a staged context");

    // A copy that arrives once the context is allocated again carries the
    // old generation
    sequence_start("messages_generation_check (olt_messages FAULT 1)");
    reg_read(ADDRESS_STALE_COUNT, stale);
    offer_one(4'b0010, copy_plan_word(10, 0, 0, 15, int'(2 * reuse_cycles) + 50), 1'b0, first);
    offer_one(4'b0010, make_plan_word(int'(4 * reuse_cycles), 0, 0, 1'b0, 1'b0), 1'b0, last);
    wait_issue(last.tag, int'(2 * reuse_cycles) + 100);
    if (issue_of(last.tag) != {ctx, gen + 6'd3})
      fail($sformatf("second lookup issued as %h, not ctx %h gen %0d", issue_of(last.tag), ctx, gen + 6'd3));
    wait_response(last.tag, int'(6 * reuse_cycles));
    expect_count(ADDRESS_STALE_COUNT, stale, 1, "copy to a reused context");

    // A lookup reissued after a CRC failure is quarantined, and a good copy
    // of its first answer at nearly the largest age is stale
    sequence_start("messages_quarantine_wait (olt_messages FAULT 7)");
    reg_read(ADDRESS_STALE_COUNT, stale);
    reg_read(ADDRESS_CRC_ERROR_COUNT, crc_errors);
    offer_one(4'b0010, copy_plan_word(10, 0, 1, 0, 3900), 1'b0, first);
    offer_one(4'b0010, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, last);
    wait_response(first.tag, 400);
    wait_issue(last.tag, 8000);
    wait_response(last.tag, 400);
    expect_count(ADDRESS_STALE_COUNT, stale, 1, "copy to a quarantined context");
    expect_count(ADDRESS_CRC_ERROR_COUNT, crc_errors, 1, "copy to a quarantined context");

    // 64 quick reuses, each after the reuse age; a copy of the first answer
    // is sent at nearly the largest age, or at once when the context comes
    // back to its generation, which must take longer
    sequence_start("messages_reuse_age (olt_messages FAULT 5)");
    reg_read(ADDRESS_STALE_COUNT, stale);
    offer_one(4'b0010, copy_plan_word(10, 0, 0, 15, 3900, 1'b1), 1'b0, first);
    wait_issue(first.tag, int'(2 * reuse_cycles) + 100);
    {ctx, gen} = issue_of(first.tag);
    spacing_count = 0;
    for (int i = 0; i < 64; i++)
      offer_one(4'b0010, make_plan_word((i == 63) ? 100 : 10, 0, 0, 1'b0, 1'b0), 1'b0, last);
    wait_issue(last.tag, int'(70 * reuse_cycles));
    if (issue_of(last.tag) != {ctx, gen})
      fail($sformatf("64th reuse issued as %h, not ctx %h gen %0d", issue_of(last.tag), ctx, gen));
    wait_response(last.tag, 400);
    note($sformatf("%0d reuses %0d to %0d cycles apart, reuse age %0d cycles", spacing_count, spacing_min,
                   spacing_max, reuse_cycles));
    if (spacing_count != 64 || spacing_max > reuse_cycles + 16)
      fail($sformatf("%0d reuses up to %0d cycles apart, expected 64 within %0d", spacing_count, spacing_max,
                     reuse_cycles + 16));
    expect_count(ADDRESS_STALE_COUNT, stale, 1, "copy after 64 reuses");
    watch_ctx = 1'b0;
  endtask

  // Answers from before a core reset arrive during the drain, up to the
  // largest result age, while requests wait from the first cycle; the first
  // lookups after the reset take the same contexts and generations
  task automatic old_answers_after_reset();
    offer_t offer;
    int     old;

    sequence_start("messages_drain_length (olt_messages FAULT 3)");
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
    for (int i = 0; i < 16; i++) begin
      offer      = random_offer();
      offer.plan = make_plan_word((i % 3 == 0) ? 30 : (i % 3 == 1) ? 2000 : 4060, 0, 0, 1'b0, 1'b0);
      offers.push_back(offer);
    end
    wait_issue(offer.tag, 200);
    wait_cycles(2);
    core_reset(4, 1'b0);
    delay_min = 1;
    delay_max = 1;
    for (int i = 0; i < 32; i++)
      offers.push_back(random_offer());
    wait_ready();
    wait_quiet(6000);
    old = 0;
    for (int k = 0; k < 4; k++)
      old += sent_old[k];
    if (old != 16)
      fail($sformatf("%0d answers from before the reset sent, expected 16", old));
    check_counters("old answers in the drain");

    // Answers just under the largest age: a plain one completes its lookup,
    // a copy of a reissued lookup's first answer is stale
    sequence_start("messages_result_age (olt_messages FAULT 4)");
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    offer_one(4'b1111, make_plan_word(4060, 0, 0, 1'b0, 1'b0), 1'b0, offer);
    offer_one(4'b1111, copy_plan_word(10, 0, 1, 0, 4060), 1'b0, offer);
    wait_quiet(6000);
    check_counters("answers at the largest age");
  endtask

  // ------------------------------------------------------------------------
  // Sequences on the reissue unit
  // ------------------------------------------------------------------------

  // Z's reissue waits for room in coprocessor 0's full queue and holds the
  // reissue unit. Y's CRC failure queues an entry behind it, Y completes on
  // a good copy, and Y's context is reused 64 times before Z moves on.
  task automatic cancelled_entry();
    offer_t      offer;
    offer_t      blocker;
    offer_t      late;
    offer_t      last;
    logic [9:0]  ctx;
    logic [5:0]  gen;
    logic [15:0] queued[$];

    sequence_start("messages_cancel_at_completion (olt_messages FAULT 6)");
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    offer_one(4'b0001, make_plan_word(10, 0, 1, 1'b0, 1'b0), 1'b0, blocker);
    for (int i = 0; i < ISSUE_QUEUE_DEPTH; i++) begin
      offer_one(4'b0001, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, offer);
      queued.push_back(offer.tag);
    end
    wait_cycles(60);
    offer_many(CONTEXTS - 2 - ISSUE_QUEUE_DEPTH, 4'b1110, make_plan_word(10, 15, 0, 1'b0, 1'b0), 1'b1, 4000);
    offer_one(4'b0010, copy_plan_word(10, 0, 1, 0, 30), 1'b1, late);
    wait_issue(late.tag, 200);
    {ctx, gen} = issue_of(late.tag);
    wait_response(late.tag, 200);
    if (outcome_status.exists(int'(late.tag)) && outcome_status[int'(late.tag)][7:4] != 4'd0)
      fail($sformatf("tag %h answered with status %h, its reissue was not held back", late.tag,
                     outcome_status[int'(late.tag)]));
    for (int i = 0; i < 64; i++)
      offer_one(4'b0010, make_plan_word((i == 63) ? 300 : 2, 0, 0, 1'b0, 1'b0), 1'b0, last);
    wait_issue(last.tag, 64 * 40);
    if (issue_of(last.tag) != {ctx, gen})
      fail($sformatf("64th reuse issued as %h, not ctx %h gen %0d", issue_of(last.tag), ctx, gen));
    return_credits[0] = 1'b1;
    wait_response(last.tag, 600);
    wait_response(blocker.tag, 600);
    foreach (queued[i])
      wait_response(queued[i], 600);
  endtask

  // Timeout pushes in the completion cycle of their lookup. The swept
  // lookups lose their first answer, one scanner pass times them all out,
  // and each reissue is answered close to a pass later, one cycle earlier
  // for each lookup further on in scan order. The next pass therefore reads
  // the first ones before their completion and the last ones after it. Z's
  // reissue holds the reissue unit by then, so a push left live in the
  // completion cycle takes the room of one of eight CRC failures.
  localparam int SWEPT_LOOKUPS = 28;
  localparam int SWEPT_SPACING = 8;
  localparam int SWEPT_OFFSET  = 5;
  localparam int SWEPT_TIMEOUT = 960;
  localparam int SCANNER_PASS  = 1024;
  localparam int REISSUE_SLOTS = 8;

  // A reissue leaves the pins 7 cycles after its timeout push, and an
  // answer delay of d completes the lookup d + 5 cycles after the reissue,
  // so SWEPT_ANSWER meets the next push after a pass of exactly 1,024
  // cycles.
  // The scanner loses a few cycles in the pass, and at group starts where
  // result claims hold it, so the first lookup is answered 18 cycles
  // later, which puts the completion cycle near the middle of the sweep.
  localparam int SWEPT_ANSWER  = SCANNER_PASS - 12;
  localparam int SWEPT_FIRST   = SWEPT_ANSWER + 18;
  localparam int EXTRA_ANSWER  = 300;

  // The sign-off's mutants can change the write of one FIFO entry alone,
  // so the sweep is run once for each entry. Each run adds one more lookup
  // in bank 1 that times out in the first pass behind the swept ones, which
  // moves the write pointer of the push in the completion cycle on by one
  // entry. Its reissue is answered while the scanner is in bank 2, so its
  // result claim holds no read of the scanner.
  task automatic cancelled_timeout_push();
    sequence_start("messages_cancel_at_timeout_push (olt_messages FAULT 6)");
    for (int extra = 0; extra < REISSUE_SLOTS; extra++) begin
      if (extra > 0) begin
        return_credits[0] = 1'b0;
        clean_reset();
      end
      timeout_push_sweep(extra);
    end
  endtask

  task automatic timeout_push_sweep(input int extra_lookups);
    offer_t      offer;
    offer_t      blocker;
    offer_t      swept[$];
    logic [9:0]  swept_ctx[$];
    logic [9:0]  ctx;
    logic [5:0]  gen;
    logic [31:0] drops;
    bit          sweeping;
    int          last_bank;
    int          next_index[4];
    int          last_swept[4];
    int          placed;
    int          extras;
    bit          extra;
    int          waited;
    int          last_position;
    int          reissued;
    longint      first_issue;
    longint      last_allocation;
    longint      start;
    longint      offset;
    longint      earliest;
    longint      latest;

    note($sformatf("timeout-push sweep with %0d timeouts in bank 1", extra_lookups));
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);

    // Placement, one lookup at a time. From a core reset the allocator
    // takes the banks in turn and each bank's indices in rising order, so
    // the next context is known unless a claim holds its bank. A swept
    // lookup goes to indices 5, 13, 21 and on of bank 0 while no answer is
    // due. Its result and reissue claims fall while the scanner is 2, 4 or
    // 7 contexts past it, and none of those is a group start, which the
    // scanner would have to read.
    last_bank       = 3;
    next_index      = '{4{0}};
    last_swept      = '{4{-SWEPT_SPACING}};
    placed          = 0;
    extras          = 0;
    first_issue     = -1;
    last_allocation = 0;
    while (placed < SWEPT_LOOKUPS && next_index[0] < 240) begin
      sweeping = (last_bank + 1) % 4 == 0 && next_index[0] % SWEPT_SPACING == SWEPT_OFFSET
                 && next_index[0] >= last_swept[0] + SWEPT_SPACING;
      extra = !sweeping && extras < extra_lookups && (last_bank + 1) % 4 == 1;
      if (sweeping) begin
        waited = 0;
        while (lookups.size() > swept.size() + extras && waited < 200) begin
          wait_cycles(1);
          waited++;
        end
        offer_one(4'b1110, make_plan_word(SWEPT_FIRST - placed, 1, 0, 1'b0, 1'b0), 1'b0, offer);
      end else if (extra) begin
        offer_one(4'b1110, make_plan_word(EXTRA_ANSWER, 1, 0, 1'b0, 1'b0), 1'b0, offer);
      end else begin
        offer_one(4'b1110, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, offer);
      end
      wait_issue(offer.tag, 100);
      if (!issued(offer.tag))
        return;
      {ctx, gen} = issue_of(offer.tag);
      if (first_issue < 0)
        first_issue = ctx_issue_cycle[ctx];
      last_bank = int'(ctx[9:8]);
      next_index[ctx[9:8]] = int'(ctx[7:0]) + 1;
      if (sweeping) begin
        swept.push_back(offer);
        swept_ctx.push_back(ctx);
        last_swept[ctx[9:8]] = int'(ctx[7:0]);
        last_allocation = ctx_issue_cycle[ctx];
        if (ctx[9:8] == 2'd0)
          placed++;
        else
          note($sformatf("swept lookup %0d landed on ctx %h, outside bank 0", placed, ctx));
      end
      if (extra) begin
        extras++;
        if (ctx[9:8] != 2'd1)
          note($sformatf("timeout %0d of bank 1 landed on ctx %h", extras, ctx));
      end
    end
    if (placed < SWEPT_LOOKUPS)
      fail($sformatf("only %0d of %0d swept lookups placed in bank 0", placed, SWEPT_LOOKUPS));

    // Allocated once, the two contexts after each bank's last swept one
    // are free again in the sweep rather than staged
    while (next_index[0] <= last_swept[0] + 2 || next_index[1] <= last_swept[1] + 2
           || next_index[2] <= last_swept[2] + 2 || next_index[3] <= last_swept[3] + 2) begin
      offer_one(4'b1110, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, offer);
      wait_issue(offer.tag, 100);
      if (!issued(offer.tag))
        return;
      {ctx, gen} = issue_of(offer.tag);
      last_bank = int'(ctx[9:8]);
      next_index[ctx[9:8]] = int'(ctx[7:0]) + 1;
    end
    waited = 0;
    while (lookups.size() > swept.size() + extras && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    last_position = 0;
    foreach (swept_ctx[i])
      if (int'(swept_ctx[i]) > last_position)
        last_position = int'(swept_ctx[i]);

    // Arming. The scanner claims position p some p - 1 cycles after the
    // first issue, later by its stalls. TIMEOUT falls about half way from
    // the last swept context to the end of a pass.
    start = first_issue - 1 + longint'((last_position + SCANNER_PASS) / 2 - 40);
    while (start < cycle || start < last_allocation + SWEPT_TIMEOUT)
      start += SCANNER_PASS;
    wait_cycles(int'(start - cycle));
    reg_write(ADDRESS_TIMEOUT, SWEPT_TIMEOUT);
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      reissued = 0;
      foreach (swept[i])
        if (lookups.exists(int'(swept[i].tag)) && lookups[int'(swept[i].tag)].issues >= 2)
          reissued++;
    end while (reissued < swept.size() && waited < 2 * SCANNER_PASS);
    if (reissued < swept.size())
      fail($sformatf("%0d of %0d swept lookups reissued after their timeout", reissued, swept.size()));

    // One pass, a position a cycle
    earliest = 0;
    latest   = 0;
    foreach (swept_ctx[i]) begin
      offset = ctx_issue_cycle[swept_ctx[i]] - longint'(swept_ctx[i]);
      if (i == 0 || offset < earliest)
        earliest = offset;
      if (i == 0 || offset > latest)
        latest = offset;
    end
    note($sformatf("%0d swept lookups reissued %0d to %0d cycles after the scanner's pass start", swept.size(),
                   earliest, latest));
    if (latest - earliest > 64)
      fail($sformatf("swept reissues spread over %0d cycles beyond their positions, not one scanner pass",
                     latest - earliest));

    // Z and its queue late in the pass, so that they stay younger than
    // SWEPT_TIMEOUT until TIMEOUT rises again
    wait_cycles(int'(earliest + 880 - cycle));
    offer_one(4'b0001, make_plan_word(10, 0, 1, 1'b0, 1'b0), 1'b0, blocker);
    for (int i = 0; i < ISSUE_QUEUE_DEPTH; i++)
      offer_one(4'b0001, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, offer);
    wait_issue(blocker.tag, 100);
    wait_cycles(40);
    if (cycle > earliest + SCANNER_PASS)
      fail("Z's reissue was not waiting before the swept pass");

    // Sweep
    foreach (swept[i])
      wait_response(swept[i].tag, 2 * SCANNER_PASS);
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);

    // Room behind Z
    reg_read(ADDRESS_CRC_DROP_COUNT, drops);
    offer_many(REISSUE_SLOTS, 4'b1110, make_plan_word(10, 0, 1, 1'b0, 1'b0), 1'b0, 200);
    wait_cycles(40);
    expect_count(ADDRESS_CRC_DROP_COUNT, drops, 0, "CRC failures behind the swept timeout pushes");

    return_credits[0] = 1'b1;
    wait_quiet(4000);
    check_counters("timeout pushes at completion");
  endtask

  // A's reissue after a CRC failure waits for room in coprocessor 1's full
  // queue while a good copy of A's first answer arrives
  task automatic answer_during_reissue();
    offer_t      offer;
    logic [31:0] stale;
    int          completed;
    int          reissued;

    sequence_start("messages_reissue_in_work (olt_messages FAULT 2)");
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    reg_read(ADDRESS_STALE_COUNT, stale);
    offer_one(4'b0010, copy_plan_word(10, 0, 1, 0, 200), 1'b0, offer);
    for (int i = 0; i < ISSUE_QUEUE_DEPTH; i++)
      offer_one(4'b0010, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, offer);
    wait_cycles(400);
    expect_count(ADDRESS_STALE_COUNT, stale, 1, "answer while the reissue waits");
    return_credits[1] = 1'b1;
    wait_quiet(2000);
    check_counters("answer while the reissue waits");

    // A good copy of the failed answer 1 to 12 cycles after it: read before
    // the reissue unit's read it completes the lookup, from the cycle after
    // the unit's check it is stale and the reissue answers
    sequence_start("bank_cycle_under_reissue (olt_bank_cycle FAULT 2)");
    completed = 0;
    reissued  = 0;
    for (int offset = 1; offset <= 12; offset++) begin
      reg_read(ADDRESS_STALE_COUNT, stale);
      offer_one(4'b0100, copy_plan_word(10, 0, 1, 0, 10 + offset), 1'b1, offer);
      wait_response(offer.tag, 400);
      wait_cycles(40);
      if (!outcome_status.exists(int'(offer.tag)))
        continue;
      if (outcome_status[int'(offer.tag)][7:4] == 4'd0 && outcome_issues[int'(offer.tag)] == 1) begin
        completed++;
        expect_count(ADDRESS_STALE_COUNT, stale, 0, $sformatf("copy %0d cycles after the failure", offset));
      end else if (outcome_status[int'(offer.tag)][7:4] == 4'd1 && outcome_issues[int'(offer.tag)] == 2) begin
        reissued++;
        expect_count(ADDRESS_STALE_COUNT, stale, 1, $sformatf("copy %0d cycles after the failure", offset));
      end else begin
        fail($sformatf("copy %0d cycles after the failure: status %h after %0d issues", offset,
                       outcome_status[int'(offer.tag)], outcome_issues[int'(offer.tag)]));
      end
    end
    note($sformatf("%0d lookups completed by the copy, %0d by their reissue", completed, reissued));
    if (completed == 0 || reissued == 0)
      fail("the copies did not reach both sides of the reissue unit's read");

    // Two good answers of one issue a cycle or more apart: the second is
    // read in the cycle of the first's decision and must see it
    sequence_start("bank_cycle_decision_state (olt_bank_cycle FAULT 5)");
    reg_read(ADDRESS_STALE_COUNT, stale);
    for (int offset = 1; offset <= 3; offset++)
      offer_one(4'b1000, copy_plan_word(10, 0, 0, 15, 10 + offset), 1'b0, offer);
    wait_quiet(1000);
    expect_count(ADDRESS_STALE_COUNT, stale, 3, "copies after the good answer");
    check_counters("reissue unit", 1'b1);
  endtask

  // Timed-out lookups of a saturated coprocessor 0 hold the reissue FIFO,
  // and CRC failures on the other links arrive meanwhile
  task automatic reissue_fifo_room();
    logic [31:0] value;
    offer_t      offer;

    sequence_start("bank_cycle_scanner_room (olt_bank_cycle FAULT 3)");
    reg_write(ADDRESS_TIMEOUT, 32'h0040);
    accept_issues[0]   = 1'b0;
    loose_coprocessors = 4'b0001;
    for (int i = 0; i < buffer_entries[0] + ISSUE_QUEUE_DEPTH; i++)
      offer_one(4'b0001, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b1, offer);
    wait_cycles(1500);
    table_coprocessors = 4'b1110;
    bad_permille       = 1000;
    bad_max            = 1;
    delay_min          = 10;
    delay_max          = 30;
    generated          = 0;
    generate_limit     = 60;
    offer_permille     = 100;
    generator_on       = 1'b1;
    wait_cycles(1500);
    generator_on       = 1'b0;
    reg_read(ADDRESS_CRC_DROP_COUNT, value);
    note($sformatf("CRC_DROP_COUNT %0d with the reissue FIFO held", value));
    if (value == 0)
      fail("no CRC failure dropped while the reissue FIFO was held");
    accept_issues[0] = 1'b1;
    wait_quiet(20000);
    loose_coprocessors = 4'b0000;
    check_counters("reissue FIFO held", 1'b1);
  endtask

  // Requests in every cycle land in bank 2, the only bank whose answers
  // come back, so bank 2 always holds a ready context; the lookups held in
  // the other banks must still be timed out and abandoned
  task automatic scanner_patience();
    int waited;
    int pending;
    int patience_tags[$];

    sequence_start("bank_cycle_scanner_patience (olt_bank_cycle FAULT 4)");
    reg_write(ADDRESS_TIMEOUT, 32'h40);
    reg_write(ADDRESS_RETRY_LIMIT, 32'h1);
    set_hold(4'b1011);
    loose_coprocessors = 4'b1111;
    delay_min          = 1;
    delay_max          = 4;
    lose_permille      = 50;
    lose_max           = 1;
    generator_on       = 1'b1;
    waited = 0;
    while (count_accepted < CONTEXTS && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    foreach (lookups[tag])
      if (lookups[tag].issues > 0 && lookups[tag].ctx[9:8] != 2'd2)
        patience_tags.push_back(tag);
    note($sformatf("%0d lookups outside bank 2 wait for their abandon", patience_tags.size()));
    if (patience_tags.size() < 600)
      fail($sformatf("only %0d lookups held outside bank 2", patience_tags.size()));
    waited = 0;
    do begin
      wait_cycles(100);
      waited += 100;
      pending = 0;
      foreach (patience_tags[i])
        if (lookups.exists(patience_tags[i]))
          pending++;
    end while (pending > 0 && waited < 40000);
    note($sformatf("%0d of them outstanding after %0d cycles of requests", pending, waited));
    if (pending > 0)
      fail($sformatf("%0d lookups outside bank 2 not abandoned within 40,000 cycles", pending));
    generator_on = 1'b0;
    for (int k = 0; k < 4; k++)
      discard_held[k] = 1'b1;
    wait_quiet(8000);
    for (int k = 0; k < 4; k++)
      discard_held[k] = 1'b0;
    set_hold(4'b0000);
    loose_coprocessors = 4'b0000;
    lose_permille      = 0;
    check_counters("scanner patience", 1'b1);
  endtask

  // Every context through a quarantine: 1,024 lookups fail their CRC once,
  // then all 1,024 contexts must be allocated at once again
  task automatic quarantine_every_context();
    int waited;

    sequence_start("quarantine of every context");
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h40);
    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    set_hold(4'b1111);
    offer_many(CONTEXTS, 4'b1111, make_plan_word(10, 0, 1, 1'b0, 1'b0), 1'b1, 4000);

    // Failures that find the reissue FIFO full are timed out instead, and
    // either way every lookup completes on its second issue
    reg_write(ADDRESS_TIMEOUT, 32'h100);
    set_hold(4'b0000);
    pulse_release_held();
    wait_quiet(30000);
    for (int i = 0; i < CONTEXTS; i++)
      if (!ctx_quarantined[i])
        fail($sformatf("ctx %h was not quarantined", i));

    reg_write(ADDRESS_TIMEOUT, 32'h7FFF);
    set_hold(4'b1111);
    offer_many(CONTEXTS, 4'b1111, make_plan_word(10, 0, 0, 1'b0, 1'b0), 1'b0, 8000);
    reg_expect(ADDRESS_OUTSTANDING, CONTEXTS, "every context allocated after its quarantine");
    set_hold(4'b0000);
    pulse_release_held();
    wait_quiet(8000);
    check_counters("every context quarantined", 1'b1);
  endtask

  // scan_en high for some cycles while idle and while busy. Shifting leaves
  // every flop with scan data, so both domains are reset at once after it.
  task automatic scan_shift();
    @(negedge clk);
    shifting      = 1'b1;
    ring_shifting = 1'b1;
    scan_en       = 1'b1;
    wait_cycles(40);
    @(negedge clk);
    scan_en    = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n    = 1'b1;
        ring_shifting = 1'b0;
      end
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n    = 1'b1;
        shifting = 1'b0;
      end
    join
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic scan_enable_pulses();
    scan_shift();
    default_traffic();
    wait_ready();
    generate_limit = 200;
    generator_on   = 1'b1;
    wait_cycles(100);
    scan_shift();
    generator_on = 1'b0;
    offers.delete();
    offering = 1'b0;
    default_traffic();
    wait_ready();
    generate_limit = 400;
    generated      = 0;
    generator_on   = 1'b1;
    wait_cycles(500);
    generator_on = 1'b0;
    wait_quiet(3000);
    check_counters("after scan enable");
  endtask

  task automatic test_protocol();
    start_up();
    wait_ready();
    scan_enable_pulses();

    one_free_context();
    clean_reset();
    old_answers_after_reset();

    buffer_entries[0] = 1;
    return_credits[0] = 1'b0;
    clean_reset();
    cancelled_entry();

    return_credits[0] = 1'b0;
    clean_reset();
    cancelled_timeout_push();

    default_endpoints();
    buffer_entries[1] = 1;
    return_credits[1] = 1'b0;
    clean_reset();
    answer_during_reissue();

    default_endpoints();
    buffer_entries[0] = 2;
    clean_reset();
    reissue_fifo_room();

    default_endpoints();
    clean_reset();
    scanner_patience();

    clean_reset();
    quarantine_every_context();
  endtask

  // The sequence alone, for its run on a copy of the RTL with the fault
  task automatic test_timeout_push();
    buffer_entries[0] = 1;
    return_credits[0] = 1'b0;
    start_up();
    wait_ready();
    cancelled_timeout_push();
  endtask

  // ------------------------------------------------------------------------
  // Run: review cases
  // ------------------------------------------------------------------------

  task automatic test_review();
    logic [31:0] value;
    longint      responses_before;
    offer_t      offer;
    int          waited;
    bit          saturated;

    buffer_entries[0] = 2;
    start_up();
    reg_write(ADDRESS_TIMEOUT, 32'h0040);
    wait_ready();

    // Saturated coprocessor 0: lookups until one is no longer issued, then
    // enough to fill its issue queue
    accept_issues[0]   = 1'b0;
    loose_coprocessors = 4'b0001;
    table_coprocessors = 4'b0001;
    saturated = 1'b0;
    for (int i = 0; i < 20 && !saturated; i++) begin
      offer = random_offer();
      offers.push_back(offer);
      wait_cycles(16);
      saturated = waiting_for_issue(offer.tag);
    end
    if (!saturated)
      fail("coprocessor 0 kept taking issues without returning credits");
    for (int i = 1; i < ISSUE_QUEUE_DEPTH; i++)
      offers.push_back(random_offer());
    wait_cycles(3000);

    // Timed-out lookups of coprocessor 0 block the reissue FIFO head, and
    // CRC failures on the other links overflow it
    table_coprocessors = 4'b1110;
    bad_permille       = 1000;
    bad_max            = 1;
    delay_min          = 10;
    delay_max          = 30;
    generated          = 0;
    generate_limit     = 40;
    offer_permille     = 100;
    generator_on       = 1'b1;
    wait_cycles(800);
    bad_permille       = 0;
    generated          = 0;
    generate_limit     = 200;
    offer_permille     = 300;
    responses_before   = responses_total;
    wait_cycles(1000);
    generator_on       = 1'b0;
    if (responses_total - responses_before < 150)
      fail($sformatf("only %0d responses while coprocessor 0 was saturated", responses_total - responses_before));
    reg_read(ADDRESS_CRC_DROP_COUNT, value);
    note($sformatf("CRC_DROP_COUNT %0d with the reissue FIFO blocked", value));
    if (value == 0)
      fail("no CRC failure was dropped with the reissue FIFO full");
    accept_issues[0] = 1'b1;
    wait_quiet(20000);
    loose_coprocessors = 4'b0000;
    table_coprocessors = 4'b1111;
    check_counters("saturated coprocessor", 1'b1);

    // Largest result age, core reset with a lookup in flight, old answer
    // about 4,000 cycles after its issue
    core_reset(4);
    wait_ready();
    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
    offer = random_offer();
    offer.table_id = 8'h00;
    offer.plan     = make_plan_word(4080, 0, 0, 1'b0, 1'b0);
    offers.push_back(offer);
    waited = 0;
    while (!(rst_n && iss_valid[0]) && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    core_reset(4, 1'b0);
    offer = random_offer();
    offer.table_id = 8'h00;
    offer.plan     = make_plan_word(30, 0, 0, 1'b0, 1'b0);
    offers.push_back(offer);
    wait_ready();
    wait_quiet(5000);
    wait_cycles(100);
    value = sent_old[0];
    if (value != 1)
      fail($sformatf("%0d answers from before the reset sent, expected 1", value));
    check_counters("old answer after a reset");
  endtask

  // ------------------------------------------------------------------------
  // Watchdog and verdict
  // ------------------------------------------------------------------------

  real watchdog_us = 0.0;

  task automatic finish_run();
    print_figure("cycles", cycle);
    olt_tb_common::summary();
    if (olt_tb_common::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, olt_tb_common::failures);
    olt_tb_common::finished = 1'b1;
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    next_tag = 16'($urandom);

    rst_n              = 1'b0;
    ring_rst_n         = 1'b0;
    other_nodes        = 1;
    ring_command_valid = 1'b0;
    ring_command_word  = '0;
    ring_command_limit = 40;
    check_latency      = 1'b0;
    watch_bank         = 1'b0;
    watch_ctx          = 1'b0;
    watched_ctx        = '0;
    spacing_count      = 0;
    spacing_min        = 0;
    spacing_max        = 0;
    default_traffic();
    default_endpoints();

    case (test_name)
      "workload":        watchdog_us = 60.0;
      "idle":            watchdog_us = 40.0;
      "one_coprocessor": watchdog_us = 80.0;
      "backpressure":    watchdog_us = 60.0;
      "errors":          watchdog_us = 250.0;
      "resets":          watchdog_us = 250.0;
      "outstanding":     watchdog_us = 150.0;
      "latency":         watchdog_us = 60.0;
      "timeout_push":    watchdog_us = 200.0;
      "cases":           watchdog_us = 250.0;
      "review":          watchdog_us = 100.0;
      "protocol":        watchdog_us = 300.0;
      default:           watchdog_us = 10.0;
    endcase

    case (test_name)
      "workload":        test_workload();
      "idle":            test_idle();
      "one_coprocessor": test_one_coprocessor();
      "backpressure":    test_backpressure();
      "errors":          test_errors();
      "resets":          test_resets();
      "outstanding":     test_outstanding();
      "latency":         test_latency();
      "timeout_push":    test_timeout_push();
      "cases":           test_cases();
      "review":          test_review();
      "protocol":        test_protocol();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
    finish_run();
  end

  // Stop a run that has failed badly
  always @(posedge clk) begin
    if (olt_tb_common::failures > 500 && !olt_tb_common::finished)
      finish_run();
  end

endmodule
