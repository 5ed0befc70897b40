// ==========================================================================
// olt.sv
// Outstanding-lookup tracker, top level
// ==========================================================================

module olt #(
  parameter int ISSUE_QUEUE_DEPTH = 4,
  parameter int RESULT_CREDITS    = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [159:0] req_key,
  input  logic [7:0]   req_table,
  input  logic [15:0]  req_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_result,
  output logic [15:0]  rsp_tag,
  output logic [7:0]   rsp_status,

  output logic         iss0_valid,
  output logic [179:0] iss0_data,
  input  logic         iss0_credit,
  output logic         iss1_valid,
  output logic [179:0] iss1_data,
  input  logic         iss1_credit,
  output logic         iss2_valid,
  output logic [179:0] iss2_data,
  input  logic         iss2_credit,
  output logic         iss3_valid,
  output logic [179:0] iss3_data,
  input  logic         iss3_credit,

  input  logic         res0_valid,
  input  logic [175:0] res0_data,
  output logic         res0_credit,
  input  logic         res1_valid,
  input  logic [175:0] res1_data,
  output logic         res1_credit,
  input  logic         res2_valid,
  input  logic [175:0] res2_data,
  output logic         res2_credit,
  input  logic         res3_valid,
  input  logic [175:0] res3_data,
  output logic         res3_credit,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  assign scan_out = 16'd0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic reset;
  logic ring_reset;
  logic core_reset_held;
  logic core_in_reset;

  olt_reset_synchronizer u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  olt_reset_synchronizer u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // The ring node decides on the core reset in several flops, so the copy
  // that asserts with rst_n passes a synchronizer before the node sees it.
  olt_reset_synchronizer u_core_in_reset (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .reset (core_reset_held)
  );

  olt_synchronizer #(
    .WIDTH (1)
  ) u_core_in_reset_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_reset_held),
    .q     (core_in_reset)
  );

  // ------------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------------

  // Start-up and time
  logic                init_active;
  logic                init_write;
  logic [7:0]          init_index;
  logic                credit_enable;
  logic                run;
  logic [15:0]         now;
  logic                time_hold;

  // Configuration and counters
  logic [15:0]         cfg_timeout;
  logic [3:0]          cfg_retry_limit;
  logic [2:0]          cfg_time_prescale;
  logic [8:0]          cfg_max_result_age;
  logic                count_request;
  logic                count_done;
  logic                count_abandon;
  logic                count_timeout;
  logic                count_crc_error;
  logic                count_stale;
  logic                count_crc_drop;
  logic [10:0]         outstanding;
  logic                any_quarantine;
  logic [4:0]          reuse_age;

  // Request stage
  logic [7:0]          map_index;
  logic [5:0]          map_entry;
  logic                stage_valid;
  logic [159:0]        stage_key;
  logic [7:0]          stage_table;
  logic [15:0]         stage_tag;
  logic [1:0]          stage_coproc;
  logic [3:0]          stage_local_table;
  logic                stage_accept;

  // Issue queues
  logic [3:0]          queue_space;
  logic [3:0]          alloc_queue_write;
  logic [179:0]        alloc_queue_data;
  logic [3:0]          reissue_queue_claim;
  logic [3:0]          reissue_queue_write;
  logic [179:0]        reissue_queue_data;
  logic [3:0]          iss_valid;
  logic [3:0][179:0]   iss_data;
  logic [3:0]          iss_credit;

  // Receive heads
  logic [3:0]          res_valid;
  logic [3:0][175:0]   res_data;
  logic [3:0]          res_credit;
  logic [3:0]          head_valid;
  logic [3:0][127:0]   head_result;
  logic [3:0][9:0]     head_ctx;
  logic [3:0][5:0]     head_gen;
  logic [3:0]          head_crc_ok;
  logic [3:0]          head_pop;

  // Bank claims and operations
  logic [3:0]          result_claim_next;
  logic [3:0]          result_claim;
  logic [7:0]          result_index;
  logic [3:0]          reissue_claim_next;
  logic [3:0]          reissue_claim;
  logic [7:0]          reissue_index;
  logic                reissue_read;
  logic                reissue_write;
  logic [31:0]         reissue_word_s;
  logic [3:0]          scanner_request;
  logic [3:0]          scanner_taken;
  logic [3:0]          scanner_claim;
  logic [7:0]          scanner_index;
  logic [3:0]          alloc_write;
  logic [7:0]          alloc_index;
  logic [63:0]         alloc_word_a;
  logic [63:0]         alloc_word_b;
  logic [63:0]         alloc_word_c;
  logic [31:0]         alloc_word_s;
  logic [3:0]          prefetch_read;
  logic [3:0][7:0]     prefetch_index;

  // Bank read data
  logic [3:0][63:0]    word_a;
  logic [3:0][63:0]    word_b;
  logic [3:0][63:0]    word_c;
  logic [3:0][31:0]    word_s;
  logic [3:0]          result_data;
  logic [3:0]          reissue_data;
  logic [3:0]          scanner_data;
  logic [3:0]          prefetch_data;

  // Context state
  logic                result_release;
  logic [9:0]          result_release_ctx;
  logic                result_release_quarantine;
  logic                abandon_mark;
  logic [9:0]          abandon_ctx;
  logic                expire_free;
  logic [9:0]          expire_ctx;
  logic [9:0]          result_query_ctx;
  logic                result_query_allocated;
  logic [9:0]          reissue_query_ctx;
  logic                reissue_query_allocated;
  logic [9:0]          scanner_query_ctx;
  logic                scanner_query_allocated;
  logic                scanner_query_quarantined;
  logic [5:0]          skip_query_group;
  logic [15:0]         skip_query_free;
  logic [3:0]          bank_refill;
  logic [3:0]          bank_choice;

  // Reissue FIFO
  logic                crc_push;
  logic [9:0]          crc_ctx;
  logic [5:0]          crc_gen;
  logic                timeout_push;
  logic [9:0]          timeout_ctx;
  logic [5:0]          timeout_gen;
  logic                reissue_full;
  logic                reissue_room;
  logic                under_reissue;
  logic [9:0]          under_reissue_ctx;
  logic                reissue_waiting;

  // Response output
  logic                result_push;
  logic [127:0]        result_push_result;
  logic [15:0]         result_push_tag;
  logic [7:0]          result_push_status;
  logic                abandon_push;
  logic [15:0]         abandon_push_tag;
  logic [7:0]          abandon_push_status;
  logic                reserve_result;
  logic                reserve_abandon;
  logic                release_result;
  logic                release_abandon;
  logic [2:0]          free_slots;

  // Unit clock gates
  logic                request_busy;
  logic                request_accepted;
  logic [3:0]          receive_busy;
  logic                reissue_busy;
  logic [3:0]          reissue_queue_wake;
  logic                scanner_busy;
  logic                any_quarantine_next;
  logic                result_checking;
  logic [3:0]          bank_clk;
  logic                allocator_wake;
  logic [3:0]          issue_wake;
  logic                result_wake;
  logic                response_wake;
  logic                reissue_wake;
  logic                registers_wake;
  logic                scanner_wake;

  // Ring handshake
  logic                ring_request;
  logic                ring_write;
  logic [9:0]          ring_address;
  logic [31:0]         ring_write_data;
  logic                ring_acknowledge;
  logic [31:0]         ring_read_data;
  logic                ring_error;
  logic                ring_refused;

  // ------------------------------------------------------------------------
  // Unit wake-ups
  // ------------------------------------------------------------------------

  // Each unit gate's enable register takes its unit's own state and these
  // terms, which announce work from other units one cycle ahead. They are
  // decoded from registers, to keep them off the allocation loop.
  assign result_checking = |result_data;

  assign allocator_wake = request_busy | (|receive_busy) | (|result_claim) | reissue_busy | scanner_busy;
  assign issue_wake     = {4{request_busy}} | reissue_queue_wake;
  assign result_wake    = |receive_busy;
  assign response_wake  = (|receive_busy) | (|result_claim) | result_checking | reissue_busy | scanner_busy;
  assign reissue_wake   = (|result_claim) | result_checking | scanner_busy;
  assign registers_wake = request_accepted | (|result_claim) | reissue_busy;
  assign scanner_wake   = request_busy | any_quarantine_next;

  // ------------------------------------------------------------------------
  // Link ports
  // ------------------------------------------------------------------------

  assign iss0_valid = iss_valid[0];
  assign iss1_valid = iss_valid[1];
  assign iss2_valid = iss_valid[2];
  assign iss3_valid = iss_valid[3];
  assign iss0_data  = iss_data[0];
  assign iss1_data  = iss_data[1];
  assign iss2_data  = iss_data[2];
  assign iss3_data  = iss_data[3];
  assign iss_credit = {iss3_credit, iss2_credit, iss1_credit, iss0_credit};

  assign res_valid   = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign res_data    = {res3_data, res2_data, res1_data, res0_data};
  assign res0_credit = res_credit[0];
  assign res1_credit = res_credit[1];
  assign res2_credit = res_credit[2];
  assign res3_credit = res_credit[3];

  // ------------------------------------------------------------------------
  // Request path
  // ------------------------------------------------------------------------

  olt_request_in u_request_in (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .run               (run),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_key           (req_key),
    .req_table         (req_table),
    .req_tag           (req_tag),
    .map_index         (map_index),
    .map_entry         (map_entry),
    .stage_valid       (stage_valid),
    .stage_key         (stage_key),
    .stage_table       (stage_table),
    .stage_tag         (stage_tag),
    .stage_coproc      (stage_coproc),
    .stage_local_table (stage_local_table),
    .stage_accept      (stage_accept),
    .count_request     (count_request),
    .accepted          (request_accepted),
    .busy              (request_busy)
  );

  // Reuse age, (MAX_RESULT_AGE >> 5) + 1 ticks
  assign reuse_age = {1'b0, cfg_max_result_age[8:5]} + 5'd1;

  olt_allocator u_allocator (
    .clk                       (clk),
    .reset                     (reset),
    .test_enable               (scan_en),
    .wake                      (allocator_wake),
    .bank_clk                  (bank_clk),
    .init_active               (init_active),
    .now                       (now),
    .reuse_age                 (reuse_age),
    .stage_valid               (stage_valid),
    .stage_key                 (stage_key),
    .stage_table               (stage_table),
    .stage_tag                 (stage_tag),
    .stage_coproc              (stage_coproc),
    .stage_local_table         (stage_local_table),
    .stage_accept              (stage_accept),
    .queue_space               (queue_space),
    .queue_claim               (reissue_queue_claim),
    .queue_write               (alloc_queue_write),
    .queue_data                (alloc_queue_data),
    .result_claim              (result_claim),
    .reissue_claim             (reissue_claim),
    .scanner_claim             (scanner_claim),
    .bank_write                (alloc_write),
    .bank_choice               (bank_choice),
    .write_index               (alloc_index),
    .write_word_a              (alloc_word_a),
    .write_word_b              (alloc_word_b),
    .write_word_c              (alloc_word_c),
    .write_word_s              (alloc_word_s),
    .prefetch_read             (prefetch_read),
    .prefetch_index            (prefetch_index),
    .prefetch_data             (prefetch_data),
    .bank_word_s               (word_s),
    .result_release            (result_release),
    .result_release_ctx        (result_release_ctx),
    .result_release_quarantine (result_release_quarantine),
    .abandon_mark              (abandon_mark),
    .abandon_ctx               (abandon_ctx),
    .expire_free               (expire_free),
    .expire_ctx                (expire_ctx),
    .result_query_ctx          (result_query_ctx),
    .result_query_allocated    (result_query_allocated),
    .reissue_query_ctx         (reissue_query_ctx),
    .reissue_query_allocated   (reissue_query_allocated),
    .scanner_query_ctx         (scanner_query_ctx),
    .scanner_query_allocated   (scanner_query_allocated),
    .scanner_query_quarantined (scanner_query_quarantined),
    .skip_query_group          (skip_query_group),
    .skip_query_free           (skip_query_free),
    .bank_refill               (bank_refill),
    .outstanding               (outstanding),
    .any_quarantine            (any_quarantine),
    .any_quarantine_next       (any_quarantine_next)
  );

  // ------------------------------------------------------------------------
  // Context banks
  // ------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    olt_bank u_bank (
      .clk            (clk),
      .unit_clk       (bank_clk[b]),
      .reset          (reset),
      .test_enable    (scan_en),
      .init_write     (init_write),
      .init_index     (init_index),
      .result_claim   (result_claim[b]),
      .result_index   (result_index),
      .reissue_claim  (reissue_claim[b]),
      .reissue_read   (reissue_read),
      .reissue_write  (reissue_write),
      .reissue_index  (reissue_index),
      .reissue_word_s (reissue_word_s),
      .scanner_claim   (scanner_claim[b]),
      .scanner_request (scanner_request[b]),
      .scanner_index   (scanner_index),
      .alloc_write    (alloc_write[b]),
      .alloc_index    (alloc_index),
      .alloc_word_a   (alloc_word_a),
      .alloc_word_b   (alloc_word_b),
      .alloc_word_c   (alloc_word_c),
      .alloc_word_s   (alloc_word_s),
      .prefetch_read  (prefetch_read[b]),
      .prefetch_index (prefetch_index[b]),
      .stage_valid    (stage_valid),
      .alloc_choice   (bank_choice[b]),
      .refill         (bank_refill[b]),
      .word_a         (word_a[b]),
      .word_b         (word_b[b]),
      .word_c         (word_c[b]),
      .word_s         (word_s[b]),
      .result_data    (result_data[b]),
      .reissue_data   (reissue_data[b]),
      .scanner_data   (scanner_data[b]),
      .prefetch_data  (prefetch_data[b]),
      .scanner_taken  (scanner_taken[b])
    );
  end

  // ------------------------------------------------------------------------
  // Issue links
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_issue
    olt_issue_queue #(
      .DEPTH (ISSUE_QUEUE_DEPTH)
    ) u_issue_queue (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .wake          (issue_wake[k]),
      .credit_enable (credit_enable),
      .alloc_write   (alloc_queue_write[k]),
      .alloc_data    (alloc_queue_data),
      .reissue_write (reissue_queue_write[k]),
      .reissue_data  (reissue_queue_data),
      .space         (queue_space[k]),
      .iss_valid     (iss_valid[k]),
      .iss_data      (iss_data[k]),
      .iss_credit    (iss_credit[k])
    );
  end

  // ------------------------------------------------------------------------
  // Result links
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_receive
    olt_receive #(
      .RESULT_CREDITS (RESULT_CREDITS)
    ) u_receive (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .credit_enable (credit_enable),
      .res_valid     (res_valid[k]),
      .res_data      (res_data[k]),
      .res_credit    (res_credit[k]),
      .head_valid    (head_valid[k]),
      .head_result   (head_result[k]),
      .head_ctx      (head_ctx[k]),
      .head_gen      (head_gen[k]),
      .head_crc_ok   (head_crc_ok[k]),
      .head_pop      (head_pop[k]),
      .busy          (receive_busy[k])
    );
  end

  olt_result u_result (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .wake               (result_wake),
    .init_active        (init_active),
    .head_valid         (head_valid),
    .head_result        (head_result),
    .head_ctx           (head_ctx),
    .head_gen           (head_gen),
    .head_crc_ok        (head_crc_ok),
    .head_pop           (head_pop),
    .free_slots         (free_slots),
    .reissue_waiting    (reissue_waiting),
    .reserve_result     (reserve_result),
    .release_result     (release_result),
    .claim_next         (result_claim_next),
    .claim              (result_claim),
    .claim_index        (result_index),
    .bank_data          (result_data),
    .bank_word_c        (word_c),
    .bank_word_s        (word_s),
    .query_ctx          (result_query_ctx),
    .query_allocated    (result_query_allocated),
    .under_reissue      (under_reissue),
    .under_reissue_ctx  (under_reissue_ctx),
    .response_push      (result_push),
    .response_result    (result_push_result),
    .response_tag       (result_push_tag),
    .response_status    (result_push_status),
    .release_valid      (result_release),
    .release_ctx        (result_release_ctx),
    .release_quarantine (result_release_quarantine),
    .crc_push           (crc_push),
    .crc_ctx            (crc_ctx),
    .crc_gen            (crc_gen),
    .reissue_full       (reissue_full),
    .count_done         (count_done),
    .count_crc_error    (count_crc_error),
    .count_stale        (count_stale),
    .count_crc_drop     (count_crc_drop)
  );

  olt_response_out u_response_out (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .wake                (response_wake),
    .result_push         (result_push),
    .result_push_result  (result_push_result),
    .result_push_tag     (result_push_tag),
    .result_push_status  (result_push_status),
    .abandon_push        (abandon_push),
    .abandon_push_tag    (abandon_push_tag),
    .abandon_push_status (abandon_push_status),
    .reserve_result      (reserve_result),
    .reserve_abandon     (reserve_abandon),
    .release_result      (release_result),
    .release_abandon     (release_abandon),
    .free_slots          (free_slots),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_result          (rsp_result),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .time_hold           (time_hold)
  );

  // ------------------------------------------------------------------------
  // Timeouts and reissue
  // ------------------------------------------------------------------------

  olt_timeout_scanner u_timeout_scanner (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .wake               (scanner_wake),
    .cfg_timeout        (cfg_timeout),
    .cfg_max_result_age (cfg_max_result_age),
    .cfg_time_prescale  (cfg_time_prescale),
    .time_hold          (time_hold),
    .init_active        (init_active),
    .init_write         (init_write),
    .init_index         (init_index),
    .credit_enable      (credit_enable),
    .run                (run),
    .now                (now),
    .outstanding        (outstanding),
    .any_quarantine     (any_quarantine),
    .result_claim_next  (result_claim_next),
    .reissue_claim_next (reissue_claim_next),
    .reissue_room       (reissue_room),
    .request            (scanner_request),
    .taken              (scanner_taken),
    .claim              (scanner_claim),
    .read_index         (scanner_index),
    .bank_data          (scanner_data),
    .bank_word_s        (word_s),
    .skip_group         (skip_query_group),
    .skip_free          (skip_query_free),
    .query_ctx          (scanner_query_ctx),
    .query_allocated    (scanner_query_allocated),
    .query_quarantined  (scanner_query_quarantined),
    .timeout_push       (timeout_push),
    .timeout_ctx        (timeout_ctx),
    .timeout_gen        (timeout_gen),
    .expire_free        (expire_free),
    .expire_ctx         (expire_ctx),
    .busy               (scanner_busy)
  );

  olt_reissue u_reissue (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .wake              (reissue_wake),
    .cfg_retry_limit   (cfg_retry_limit),
    .now               (now),
    .result_push       (crc_push),
    .result_ctx        (crc_ctx),
    .result_gen        (crc_gen),
    .scanner_push      (timeout_push),
    .scanner_ctx       (timeout_ctx),
    .scanner_gen       (timeout_gen),
    .complete          (result_release),
    .complete_ctx      (result_release_ctx),
    .full              (reissue_full),
    .scanner_room      (reissue_room),
    .result_claim_next (result_claim_next),
    .claim_next        (reissue_claim_next),
    .claim             (reissue_claim),
    .claim_index       (reissue_index),
    .bank_read         (reissue_read),
    .bank_write        (reissue_write),
    .write_word_s      (reissue_word_s),
    .bank_data         (reissue_data),
    .bank_word_a       (word_a),
    .bank_word_b       (word_b),
    .bank_word_c       (word_c),
    .bank_word_s       (word_s),
    .query_ctx         (reissue_query_ctx),
    .query_allocated   (reissue_query_allocated),
    .queue_space       (queue_space),
    .queue_claim       (reissue_queue_claim),
    .queue_write       (reissue_queue_write),
    .queue_data        (reissue_queue_data),
    .free_slots        (free_slots),
    .reserve_abandon   (reserve_abandon),
    .release_abandon   (release_abandon),
    .abandon_push      (abandon_push),
    .abandon_tag       (abandon_push_tag),
    .abandon_status    (abandon_push_status),
    .abandon_mark      (abandon_mark),
    .abandon_ctx       (abandon_ctx),
    .under_reissue     (under_reissue),
    .under_reissue_ctx (under_reissue_ctx),
    .waiting           (reissue_waiting),
    .count_abandon     (count_abandon),
    .count_timeout     (count_timeout),
    .busy              (reissue_busy),
    .queue_wake        (reissue_queue_wake)
  );

  // ------------------------------------------------------------------------
  // Registers and ring
  // ------------------------------------------------------------------------

  olt_registers u_registers (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .wake               (registers_wake),
    .ring_request       (ring_request),
    .ring_write         (ring_write),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .ring_acknowledge   (ring_acknowledge),
    .ring_read_data     (ring_read_data),
    .ring_error         (ring_error),
    .ring_refused       (ring_refused),
    .map_index          (map_index),
    .map_entry          (map_entry),
    .cfg_timeout        (cfg_timeout),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_time_prescale  (cfg_time_prescale),
    .cfg_max_result_age (cfg_max_result_age),
    .count_request      (count_request),
    .count_done         (count_done),
    .count_abandon      (count_abandon),
    .count_timeout      (count_timeout),
    .count_crc_error    (count_crc_error),
    .count_stale        (count_stale),
    .count_crc_drop     (count_crc_drop),
    .outstanding        (outstanding)
  );

  olt_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .core_in_reset    (core_in_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_write_data  (ring_write_data),
    .ring_acknowledge (ring_acknowledge),
    .ring_read_data   (ring_read_data),
    .ring_error       (ring_error),
    .ring_refused     (ring_refused)
  );

endmodule
