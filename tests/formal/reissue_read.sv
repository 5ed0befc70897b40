// ==========================================================================
// reissue_read.sv
// Proof harness of the reissue unit's read-data flag
// ==========================================================================

// The reissue unit, the allocator that clocks the banks' flags and the four
// banks, connected as in the top. Every other unit is cut, and its signals
// are free inputs that may change in any half cycle. The result pipeline's
// claim to the unit and its registered claims to the banks are left
// unrelated, and scan_en and the reset are free after start-up, which only
// adds behaviour. The clock gates are the kit cell's own model. With
// FINAL_REVISION defined it takes the final revision's ports, and the
// replica table and the counts per target are free as well.

module reissue_read (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // Other units' wake terms
  input  logic          reissue_other_wake,
  input  logic          allocator_other_wake,

  // Registers and time
  input  logic [3:0]    cfg_retry_limit,
  input  logic [15:0]   now,
  input  logic [4:0]    reuse_age,

  // Result pipeline and scanner
  input  logic          result_push,
  input  logic [9:0]    result_ctx,
  input  logic [5:0]    result_gen,
  input  logic          scanner_push,
  input  logic [9:0]    scanner_ctx,
  input  logic [5:0]    scanner_gen,
  input  logic          result_release,
  input  logic [9:0]    result_release_ctx,
  input  logic          result_release_quarantine,
  input  logic          expire_free,
  input  logic [9:0]    expire_ctx,
  input  logic [3:0]    result_claim_next,
  input  logic [3:0]    result_claim,
  input  logic [7:0]    result_index,
  input  logic [3:0]    scanner_claim,
  input  logic [3:0]    scanner_request,
  input  logic [7:0]    scanner_index,
  input  logic [9:0]    result_query_ctx,
  input  logic [9:0]    scanner_query_ctx,
  input  logic [5:0]    skip_query_group,

  // Start-up
  input  logic          init_active,
  input  logic          init_write,
  input  logic [7:0]    init_index,

  // Request stage
  input  logic          stage_valid,
  input  logic [159:0]  stage_key,
  input  logic [7:0]    stage_table,
  input  logic [15:0]   stage_tag,
  input  logic [1:0]    stage_coproc,
  input  logic [3:0]    stage_local_table,

`ifdef FINAL_REVISION
  // Replica table and counts per target
  input  logic [3:0]    replica_entry,
  input  logic          replica_busy,
  input  logic          replica_write,
  input  logic [7:0]    replica_address,
  input  logic [3:0]    replica_data,
  input  logic [43:0]   target_counts,
`endif

  // Issue queues and response FIFO
  input  logic [3:0]    queue_space,
  input  logic [2:0]    free_slots
);

  // ------------------------------------------------------------------------
  // Reissue unit
  // ------------------------------------------------------------------------

  logic [3:0]       reissue_claim;
  logic [7:0]       reissue_index;
  logic             reissue_read;
  logic             reissue_write;
  logic [31:0]      reissue_word_s;
  logic [3:0]       reissue_data;
  logic [9:0]       reissue_query_ctx;
  logic             reissue_query_allocated;
  logic [3:0]       reissue_queue_claim;
  logic             abandon_mark;
  logic [9:0]       abandon_ctx;
  logic             reissue_busy;

  logic [3:0][63:0] word_a;
  logic [3:0][63:0] word_b;
  logic [3:0][63:0] word_c;
  logic [3:0][31:0] word_s;

`ifdef FINAL_REVISION
  logic [63:0]      reissue_word_c;
  logic [10:0]      target_count [4];

  for (genvar k = 0; k < 4; k++) begin : g_count
    assign target_count[k] = target_counts[11*k +: 11];
  end
`endif

  olt_reissue u_reissue (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .wake              (reissue_other_wake),
    .cfg_retry_limit   (cfg_retry_limit),
    .now               (now),
    .result_push       (result_push),
    .result_ctx        (result_ctx),
    .result_gen        (result_gen),
    .scanner_push      (scanner_push),
    .scanner_ctx       (scanner_ctx),
    .scanner_gen       (scanner_gen),
    .complete          (result_release),
    .complete_ctx      (result_release_ctx),
    .full              (),
    .scanner_room      (),
    .result_claim_next (result_claim_next),
    .claim_next        (),
    .claim             (reissue_claim),
    .claim_index       (reissue_index),
    .bank_read         (reissue_read),
    .bank_write        (reissue_write),
    .write_word_s      (reissue_word_s),
`ifdef FINAL_REVISION
    .write_word_c      (reissue_word_c),
    .replica_table     (),
    .replica_entry     (replica_entry),
    .replica_busy      (replica_busy),
    .replica_write     (replica_write),
    .replica_address   (replica_address),
    .replica_data      (replica_data),
    .target_count      (target_count),
    .abandon_target    (),
    .move              (),
    .move_from         (),
    .move_to           (),
`endif
    .bank_data         (reissue_data),
    .bank_word_a       (word_a),
    .bank_word_b       (word_b),
    .bank_word_c       (word_c),
    .bank_word_s       (word_s),
    .query_ctx         (reissue_query_ctx),
    .query_allocated   (reissue_query_allocated),
    .queue_space       (queue_space),
    .queue_claim       (reissue_queue_claim),
    .queue_write       (),
    .queue_data        (),
    .free_slots        (free_slots),
    .reserve_abandon   (),
    .release_abandon   (),
    .abandon_push      (),
    .abandon_tag       (),
    .abandon_status    (),
    .abandon_mark      (abandon_mark),
    .abandon_ctx       (abandon_ctx),
    .under_reissue     (),
    .under_reissue_ctx (),
    .waiting           (),
    .count_abandon     (),
    .count_timeout     (),
    .busy              (reissue_busy),
    .queue_wake        ()
  );

  // ------------------------------------------------------------------------
  // Allocator
  // ------------------------------------------------------------------------

  logic [3:0]       bank_clk;
  logic [3:0]       alloc_write;
  logic [3:0]       bank_choice;
  logic [7:0]       alloc_index;
  logic [63:0]      alloc_word_a;
  logic [63:0]      alloc_word_b;
  logic [63:0]      alloc_word_c;
  logic [31:0]      alloc_word_s;
  logic [3:0]       prefetch_read;
  logic [3:0][7:0]  prefetch_index;
  logic [3:0]       prefetch_data;
  logic [3:0]       bank_refill;

  olt_allocator u_allocator (
    .clk                       (clk),
    .reset                     (reset),
    .test_enable               (test_enable),
    .wake                      (reissue_busy | allocator_other_wake),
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
    .stage_accept              (),
    .queue_space               (queue_space),
    .queue_claim               (reissue_queue_claim),
    .queue_write               (),
    .queue_data                (),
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
    .result_query_allocated    (),
    .reissue_query_ctx         (reissue_query_ctx),
    .reissue_query_allocated   (reissue_query_allocated),
    .scanner_query_ctx         (scanner_query_ctx),
    .scanner_query_allocated   (),
    .scanner_query_quarantined (),
    .skip_query_group          (skip_query_group),
    .skip_query_free           (),
    .bank_refill               (bank_refill),
    .outstanding               (),
    .any_quarantine            (),
    .any_quarantine_next       ()
  );

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    olt_bank u_bank (
      .clk            (clk),
      .unit_clk       (bank_clk[b]),
      .reset          (reset),
      .test_enable    (test_enable),
      .init_write     (init_write),
      .init_index     (init_index),
      .result_claim   (result_claim[b]),
      .result_index   (result_index),
      .reissue_claim  (reissue_claim[b]),
      .reissue_read   (reissue_read),
      .reissue_write  (reissue_write),
      .reissue_index  (reissue_index),
      .reissue_word_s (reissue_word_s),
`ifdef FINAL_REVISION
      .reissue_word_c (reissue_word_c),
`endif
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
      .result_data    (),
      .reissue_data   (reissue_data[b]),
      .scanner_data   (),
      .prefetch_data  (prefetch_data[b]),
      .scanner_taken  ()
    );
  end

  // ------------------------------------------------------------------------
  // Clock, reset and check
  // ------------------------------------------------------------------------

  reissue_read_env u_env (
    .clk       (clk),
    .reset     (reset),
    .checking  (u_reissue.checking),
    .flag_seen (|reissue_data)
  );

endmodule
