diff -ruN a/rtl/olt.sv b/rtl/olt.sv
--- a/rtl/olt.sv
+++ b/rtl/olt.sv
@@ -129,6 +129,7 @@
   logic                count_stale;
   logic                count_crc_drop;
   logic [10:0]         outstanding;
+  logic [10:0]         outstanding_count [4];
   logic                any_quarantine;
   logic [4:0]          reuse_age;
 
@@ -175,6 +176,7 @@
   logic                reissue_read;
   logic                reissue_write;
   logic [31:0]         reissue_word_s;
+  logic [63:0]         reissue_word_c;
   logic [3:0]          scanner_request;
   logic [3:0]          scanner_taken;
   logic [3:0]          scanner_claim;
@@ -201,9 +203,11 @@
   // Context state
   logic                result_release;
   logic [9:0]          result_release_ctx;
+  logic [1:0]          result_release_target;
   logic                result_release_quarantine;
   logic                abandon_mark;
   logic [9:0]          abandon_ctx;
+  logic [1:0]          abandon_target;
   logic                expire_free;
   logic [9:0]          expire_ctx;
   logic [9:0]          result_query_ctx;
@@ -231,6 +235,17 @@
   logic [9:0]          under_reissue_ctx;
   logic                reissue_waiting;
 
+  // Replica choice
+  logic [7:0]          replica_table;
+  logic [3:0]          replica_entry;
+  logic                replica_busy;
+  logic                replica_write;
+  logic [7:0]          replica_address;
+  logic [3:0]          replica_data;
+  logic                reissue_move;
+  logic [1:0]          reissue_move_from;
+  logic [1:0]          reissue_move_to;
+
   // Response output
   logic                result_push;
   logic [127:0]        result_push_result;
@@ -255,6 +270,7 @@
   logic                any_quarantine_next;
   logic                result_checking;
   logic [3:0]          bank_clk;
+  logic                allocator_clk;
   logic                allocator_wake;
   logic [3:0]          issue_wake;
   logic                result_wake;
@@ -348,6 +364,7 @@
     .test_enable               (scan_en),
     .wake                      (allocator_wake),
     .bank_clk                  (bank_clk),
+    .common_clk                (allocator_clk),
     .init_active               (init_active),
     .now                       (now),
     .reuse_age                 (reuse_age),
@@ -417,6 +434,7 @@
       .reissue_write  (reissue_write),
       .reissue_index  (reissue_index),
       .reissue_word_s (reissue_word_s),
+      .reissue_word_c  (reissue_word_c),
       .scanner_claim   (scanner_claim[b]),
       .scanner_request (scanner_request[b]),
       .scanner_index   (scanner_index),
@@ -524,6 +542,7 @@
     .response_status    (result_push_status),
     .release_valid      (result_release),
     .release_ctx        (result_release_ctx),
+    .release_target     (result_release_target),
     .release_quarantine (result_release_quarantine),
     .crc_push           (crc_push),
     .crc_ctx            (crc_ctx),
@@ -627,6 +646,7 @@
     .bank_read         (reissue_read),
     .bank_write        (reissue_write),
     .write_word_s      (reissue_word_s),
+    .write_word_c      (reissue_word_c),
     .bank_data         (reissue_data),
     .bank_word_a       (word_a),
     .bank_word_b       (word_b),
@@ -634,6 +654,13 @@
     .bank_word_s       (word_s),
     .query_ctx         (reissue_query_ctx),
     .query_allocated   (reissue_query_allocated),
+    .replica_table     (replica_table),
+    .replica_entry     (replica_entry),
+    .replica_busy      (replica_busy),
+    .replica_write     (replica_write),
+    .replica_address   (replica_address),
+    .replica_data      (replica_data),
+    .target_count      (outstanding_count),
     .queue_space       (queue_space),
     .queue_claim       (reissue_queue_claim),
     .queue_write       (reissue_queue_write),
@@ -646,6 +673,10 @@
     .abandon_status    (abandon_push_status),
     .abandon_mark      (abandon_mark),
     .abandon_ctx       (abandon_ctx),
+    .abandon_target    (abandon_target),
+    .move              (reissue_move),
+    .move_from         (reissue_move_from),
+    .move_to           (reissue_move_to),
     .under_reissue     (under_reissue),
     .under_reissue_ctx (under_reissue_ctx),
     .waiting           (reissue_waiting),
@@ -655,6 +686,22 @@
     .queue_wake        (reissue_queue_wake)
   );
 
+  olt_outstanding_count u_outstanding_count (
+    .clk             (clk),
+    .unit_clk        (allocator_clk),
+    .reset           (reset),
+    .alloc_push      (alloc_queue_write),
+    .complete        (result_release),
+    .complete_target (result_release_target),
+    .abandon         (abandon_mark),
+    .abandon_target  (abandon_target),
+    .move            (reissue_move),
+    .move_from       (reissue_move_from),
+    .move_to         (reissue_move_to),
+    .outstanding     (outstanding),
+    .count           (outstanding_count)
+  );
+
   // ------------------------------------------------------------------------
   // Registers and ring
   // ------------------------------------------------------------------------
@@ -674,6 +721,12 @@
     .ring_refused       (ring_refused),
     .map_index          (map_index),
     .map_entry          (map_entry),
+    .replica_table      (replica_table),
+    .replica_entry      (replica_entry),
+    .replica_busy       (replica_busy),
+    .replica_write      (replica_write),
+    .replica_address    (replica_address),
+    .replica_data       (replica_data),
     .cfg_timeout        (cfg_timeout),
     .cfg_retry_limit    (cfg_retry_limit),
     .cfg_time_prescale  (cfg_time_prescale),
@@ -685,7 +738,8 @@
     .count_crc_error    (count_crc_error),
     .count_stale        (count_stale),
     .count_crc_drop     (count_crc_drop),
-    .outstanding        (outstanding)
+    .outstanding        (outstanding),
+    .outstanding_count  (outstanding_count)
   );
 
   olt_ring_node u_ring_node (
diff -ruN a/rtl/olt_allocator.sv b/rtl/olt_allocator.sv
--- a/rtl/olt_allocator.sv
+++ b/rtl/olt_allocator.sv
@@ -9,6 +9,7 @@
   input  logic                test_enable,
   input  logic                wake,
   output logic [3:0]          bank_clk,
+  output logic                common_clk,
   input  logic                init_active,
   input  logic [15:0]         now,
   input  logic [4:0]          reuse_age,
@@ -121,12 +122,13 @@
   // Each bank has its own gate, which is open while a staged slot is not
   // ready, and whenever wake announces work from another unit. The common
   // gate covers the choice, the counts and the state queries, and follows
-  // the bank gates a cycle longer for the quarantine flag.
+  // the bank gates a cycle longer for the quarantine flag. Its clock also
+  // drives the counts per target, which change with the outstanding count
+  // or at a reissue push, both announced on wake.
   logic [3:0] bank_idle;
   logic [3:0] bank_open;
   logic       common_idle;
   logic       common_open;
-  logic       common_clk;
 
   assign common_idle = (&bank_idle) & ~(|bank_open);
 
@@ -210,7 +212,7 @@
   assign bank_write   = grant;
   assign write_word_a = stage_key[63:0];
   assign write_word_b = stage_key[127:64];
-  assign write_word_c = {stage_key[159:128], stage_table, stage_tag, stage_coproc, stage_local_table, 2'b00};
+  assign write_word_c = {stage_key[159:128], stage_table, stage_tag, stage_coproc, stage_local_table, stage_coproc};
   assign write_word_s = {now, alloc_generation, 4'd0, 1'b0, 5'd0};
 
   assign queue_write = allocate ? (4'b0001 << stage_coproc) : 4'b0000;
diff -ruN a/rtl/olt_bank.sv b/rtl/olt_bank.sv
--- a/rtl/olt_bank.sv
+++ b/rtl/olt_bank.sv
@@ -20,6 +20,7 @@
   input  logic        reissue_write,
   input  logic [7:0]  reissue_index,
   input  logic [31:0] reissue_word_s,
+  input  logic [63:0] reissue_word_c,
 
   input  logic        scanner_claim,
   input  logic        scanner_request,
@@ -83,7 +84,9 @@
   logic        enable_key;
   logic        enable_c;
   logic        enable_s;
+  logic        write_c;
   logic        write_s;
+  logic [63:0] write_data_c;
   logic [31:0] write_data_s;
 
   assign address = ({8{select_init}}     & init_index)
@@ -94,11 +97,16 @@
                  | ({8{select_prefetch}} & prefetch_index);
 
   assign enable_key = select_alloc | (select_reissue & reissue_read);
-  assign enable_c   = enable_key | select_result;
+  assign enable_c   = enable_key | select_result | (select_reissue & reissue_write);
   assign enable_s   = select_init | select_result | (select_reissue & (reissue_read | reissue_write))
                     | select_scanner | select_alloc | select_prefetch | select_idle_scan;
+  assign write_c    = select_alloc | (select_reissue & reissue_write);
   assign write_s    = select_init | select_alloc | (select_reissue & reissue_write);
 
+  // The reissue's select comes from registered claims, so the late
+  // allocation grant stays off the C data path.
+  assign write_data_c = select_reissue ? reissue_word_c : alloc_word_c;
+
   // Init writes zero
   assign write_data_s = ({32{select_alloc}} & alloc_word_s)
                       | ({32{select_reissue}} & reissue_word_s);
@@ -119,7 +127,8 @@
   logic clock_s;
 
   assign gate_key = alloc_choice | (reissue_claim & reissue_read);
-  assign gate_c   = gate_key | result_claim;
+  // C takes the reissue's write as well
+  assign gate_c   = alloc_choice | result_claim | reissue_claim;
   assign gate_s   = init_write | result_claim | reissue_claim | scanner_claim | scanner_request | alloc_choice | refill;
 
   olt_clock_gate u_clock_gate_a (
@@ -196,9 +205,9 @@
   olt_sram_256x64 u_sram_c (
     .clk        (clock_c),
     .enable     (enable_c),
-    .write      (select_alloc),
+    .write      (write_c),
     .address    (address),
-    .write_data (alloc_word_c),
+    .write_data (write_data_c),
     .read_data  (word_c)
   );
 
diff -ruN a/rtl/olt_outstanding_count.sv b/rtl/olt_outstanding_count.sv
--- a/rtl/olt_outstanding_count.sv
+++ b/rtl/olt_outstanding_count.sv
@@ -0,0 +1,69 @@
+// ==========================================================================
+// olt_outstanding_count.sv
+// Outstanding lookups per coprocessor
+// ==========================================================================
+
+module olt_outstanding_count (
+  input  logic             clk,
+  input  logic             unit_clk,
+  input  logic             reset,
+
+  input  logic [3:0]       alloc_push,
+  input  logic             complete,
+  input  logic [1:0]       complete_target,
+  input  logic             abandon,
+  input  logic [1:0]       abandon_target,
+  input  logic             move,
+  input  logic [1:0]       move_from,
+  input  logic [1:0]       move_to,
+
+  input  logic [10:0]      outstanding,
+  output logic [10:0]      count [4]
+);
+
+  // ------------------------------------------------------------------------
+  // Counters
+  // ------------------------------------------------------------------------
+
+  // On the allocator's common gate, which is open in every cycle that
+  // changes the outstanding count and at every reissue push. A move to the
+  // same target adds and takes one, so it changes nothing.
+  logic [3:0][1:0] up;
+  logic [3:0][1:0] down;
+
+  for (genvar k = 0; k < 4; k++) begin : g_count
+    assign up[k]   = 2'(alloc_push[k]) + 2'(move & (move_to == 2'(k)));
+    assign down[k] = 2'(complete & (complete_target == 2'(k)))
+                   + 2'(abandon & (abandon_target == 2'(k)))
+                   + 2'(move & (move_from == 2'(k)));
+
+    always_ff @(posedge unit_clk) begin
+      if (reset)
+        count[k] <= 11'd0;
+      else
+        count[k] <= count[k] + 11'(up[k]) - 11'(down[k]);
+    end
+  end
+
+  // ------------------------------------------------------------------------
+  // Invariants
+  // ------------------------------------------------------------------------
+
+  logic [12:0] total;
+  logic        change;
+
+  assign total  = 13'(count[0]) + 13'(count[1]) + 13'(count[2]) + 13'(count[3]);
+  assign change = (|alloc_push) | complete | abandon | move;
+
+  sum_matches_outstanding: assert property (@(posedge clk) disable iff (reset) total == 13'(outstanding));
+
+  // The edge that ends a cycle with an update must pass the gate. Its
+  // pulse shows at the falling edge after it.
+  clock_runs_at_change: assert property (@(negedge clk) disable iff (reset) $past(~reset & change) |-> unit_clk);
+
+  for (genvar k = 0; k < 4; k++) begin : g_check
+    no_underflow: assert property (@(posedge clk) disable iff (reset) 12'(count[k]) + 12'(up[k]) >= 12'(down[k]));
+    no_overflow:  assert property (@(posedge clk) disable iff (reset) count[k] <= 11'd1024);
+  end
+
+endmodule
diff -ruN a/rtl/olt_registers.sv b/rtl/olt_registers.sv
--- a/rtl/olt_registers.sv
+++ b/rtl/olt_registers.sv
@@ -1,6 +1,6 @@
 // ==========================================================================
 // olt_registers.sv
-// Register file, table map, counters and ring handshake
+// Register file, table maps, counters and ring handshake
 // ==========================================================================
 
 module olt_registers (
@@ -20,6 +20,12 @@
   output logic        ring_refused,
   input  logic [7:0]  map_index,
   output logic [5:0]  map_entry,
+  input  logic [7:0]  replica_table,
+  output logic [3:0]  replica_entry,
+  output logic        replica_busy,
+  output logic        replica_write,
+  output logic [7:0]  replica_address,
+  output logic [3:0]  replica_data,
   output logic [15:0] cfg_timeout,
   output logic [3:0]  cfg_retry_limit,
   output logic [2:0]  cfg_time_prescale,
@@ -31,7 +37,8 @@
   input  logic        count_crc_error,
   input  logic        count_stale,
   input  logic        count_crc_drop,
-  input  logic [10:0] outstanding
+  input  logic [10:0] outstanding,
+  input  logic [10:0] outstanding_count [4]
 );
 
   // Register map
@@ -42,9 +49,11 @@
   localparam logic [9:0]  ADDRESS_MAX_RESULT_AGE = 10'h004;
   localparam logic [9:0]  ADDRESS_OUTSTANDING    = 10'h017;
   localparam logic [5:0]  COUNTER_PAGE           = 6'h01;
+  localparam logic [7:0]  TARGET_COUNT_PAGE      = 8'h06;
   localparam logic [1:0]  TABLE_MAP_PAGE         = 2'b01;
+  localparam logic [1:0]  REPLICA_MAP_PAGE       = 2'b10;
 
-  localparam logic [31:0] BLOCK_ID               = 32'h4F4C5401;
+  localparam logic [31:0] BLOCK_ID               = 32'h4F4C5402;
   localparam int          COUNTERS               = 7;
 
   logic        request_seen;
@@ -58,7 +67,9 @@
   logic [15:0] access_data;
 
   logic        table_map_hit;
+  logic        replica_map_hit;
   logic        counter_hit;
+  logic        target_count_hit;
   logic        mapped;
   logic        writable;
   logic        access_error;
@@ -70,6 +81,8 @@
   logic [2:0]  time_prescale;
   logic [8:0]  max_result_age;
   logic [5:0]  table_map [256];
+  logic [3:0]  replica_map [256];
+  logic [7:0]  replica_read_index;
 
   logic [COUNTERS-1:0] count_pulse;
   logic [31:0]         counter [COUNTERS];
@@ -154,8 +167,10 @@
   // ------------------------------------------------------------------------
 
   // Address decode and read
-  assign table_map_hit = access_address[9:8] == TABLE_MAP_PAGE;
-  assign counter_hit   = (access_address[9:4] == COUNTER_PAGE) & (access_address[3:0] < 4'(COUNTERS));
+  assign table_map_hit    = access_address[9:8] == TABLE_MAP_PAGE;
+  assign replica_map_hit  = access_address[9:8] == REPLICA_MAP_PAGE;
+  assign counter_hit      = (access_address[9:4] == COUNTER_PAGE) & (access_address[3:0] < 4'(COUNTERS));
+  assign target_count_hit = access_address[9:2] == TARGET_COUNT_PAGE;
 
   always_comb begin
     read_value = '0;
@@ -164,8 +179,13 @@
     if (table_map_hit) begin
       read_value[5:0] = table_map[access_address[7:0]];
       writable        = 1'b1;
+    end else if (replica_map_hit) begin
+      read_value[3:0] = replica_entry;
+      writable        = 1'b1;
     end else if (counter_hit) begin
       read_value = counter[access_address[2:0]];
+    end else if (target_count_hit) begin
+      read_value[10:0] = outstanding_count[access_address[1:0]];
     end else begin
       case (access_address)
         ADDRESS_ID: begin
@@ -268,6 +288,28 @@
 
   assign map_entry = table_map[map_index];
 
+  // Replica map
+  for (genvar i = 0; i < 256; i++) begin : g_replica_map
+    localparam logic [7:0] INDEX = 8'(i);
+    always_ff @(posedge unit_clk) begin
+      if (reset)
+        replica_map[i] <= 4'd0;
+      else if (write_strobe & replica_map_hit & (access_address[7:0] == INDEX))
+        replica_map[i] <= access_data[3:0];
+    end
+  end
+
+  // The ring and the reissue unit share one read port. The ring has it in
+  // the cycle of its access, and the reissue unit's lookup waits. The port
+  // and its arbitration need no edge of this gate.
+  assign replica_busy       = busy & replica_map_hit;
+  assign replica_read_index = replica_busy ? access_address[7:0] : replica_table;
+  assign replica_entry      = replica_map[replica_read_index];
+
+  assign replica_write   = write_strobe & replica_map_hit;
+  assign replica_address = access_address[7:0];
+  assign replica_data    = access_data[3:0];
+
   // Event counters
   assign count_pulse = {count_crc_drop, count_stale, count_crc_error, count_timeout, count_abandon, count_done, count_request};
 
diff -ruN a/rtl/olt_reissue.sv b/rtl/olt_reissue.sv
--- a/rtl/olt_reissue.sv
+++ b/rtl/olt_reissue.sv
@@ -1,6 +1,6 @@
 // ==========================================================================
 // olt_reissue.sv
-// Reissue FIFO, context re-check, reissue and abandon
+// Reissue FIFO, context re-check, replica choice, reissue and abandon
 // ==========================================================================
 
 module olt_reissue (
@@ -29,6 +29,7 @@
   output logic                bank_read,
   output logic                bank_write,
   output logic [31:0]         write_word_s,
+  output logic [63:0]         write_word_c,
 
   input  logic [3:0]          bank_data,
   input  logic [3:0][63:0]    bank_word_a,
@@ -39,6 +40,14 @@
   output logic [9:0]          query_ctx,
   input  logic                query_allocated,
 
+  output logic [7:0]          replica_table,
+  input  logic [3:0]          replica_entry,
+  input  logic                replica_busy,
+  input  logic                replica_write,
+  input  logic [7:0]          replica_address,
+  input  logic [3:0]          replica_data,
+  input  logic [10:0]         target_count [4],
+
   input  logic [3:0]          queue_space,
   output logic [3:0]          queue_claim,
   output logic [3:0]          queue_write,
@@ -53,6 +62,10 @@
 
   output logic                abandon_mark,
   output logic [9:0]          abandon_ctx,
+  output logic [1:0]          abandon_target,
+  output logic                move,
+  output logic [1:0]          move_from,
+  output logic [1:0]          move_to,
   output logic                under_reissue,
   output logic [9:0]          under_reissue_ctx,
   output logic                waiting,
@@ -184,11 +197,12 @@
   // Control
   // ------------------------------------------------------------------------
 
-  typedef enum logic [1:0] {
-    IDLE  = 2'd0,
-    READ  = 2'd1,
-    WAIT  = 2'd2,
-    WRITE = 2'd3
+  typedef enum logic [2:0] {
+    IDLE   = 3'd0,
+    READ   = 3'd1,
+    WAIT   = 3'd2,
+    WRITE  = 3'd3,
+    LOOKUP = 3'd4
   } state_t;
 
   state_t      state;
@@ -201,19 +215,37 @@
   logic        live;
   logic        at_limit;
   logic        reissue;
+  logic        lookup_done;
   logic        go_write;
+  logic        push;
 
   logic [159:0] key;
   logic [3:0]   local_table;
   logic [1:0]   target;
   logic [3:0]   retry;
   logic [5:0]   generation;
+  logic [7:0]   table_id;
+  logic [15:0]  flow_tag;
+  logic [1:0]   home;
+
+  logic [3:0]      replicas;
+  logic [3:0]      replicas_next;
+  logic            replica_hit;
+  logic [3:0]      home_bit;
+  logic [3:0]      candidates;
+  logic [3:0]      candidates_next;
+  logic [3:0][3:0] fewer_now;
+  logic [3:0][3:0] fewer;
+  logic [3:0]      eligible;
+  logic [3:0]      winner;
+  logic [1:0]      new_target;
 
   logic [63:0] word_a;
   logic [63:0] word_b;
   logic [31:0] key_high;
   logic [15:0] tag;
   logic [1:0]  word_target;
+  logic [1:0]  word_home;
   logic [3:0]  word_local_table;
   logic [5:0]  word_generation;
   logic [3:0]  word_retry;
@@ -223,6 +255,7 @@
   assign key_high         = bank_word_c[work_ctx[9:8]][63:32];
   assign tag              = bank_word_c[work_ctx[9:8]][23:8];
   assign word_target      = bank_word_c[work_ctx[9:8]][7:6];
+  assign word_home        = bank_word_c[work_ctx[9:8]][1:0];
   assign word_local_table = bank_word_c[work_ctx[9:8]][5:2];
   assign word_generation  = bank_word_s[work_ctx[9:8]][15:10];
   assign word_retry       = bank_word_s[work_ctx[9:8]][9:6];
@@ -236,14 +269,15 @@
 
   // The next entry starts in the cycle of the write. Claims never depend on
   // the read data, which arrives late.
-  assign can_start = (state == IDLE) | (state == WRITE & queue_space[target]);
+  assign can_start = (state == IDLE) | push;
 
   // The abandon entry is reserved before the read. A cancelled head is
   // popped without a read, in any state.
   assign go_read = can_start & head_live & (free_slots >= 3'd2) & ~result_claim_next[head[16:15]];
   assign pop     = go_read | head_cancelled;
 
-  assign go_write = (state == WAIT) & queue_space[target] & ~result_claim_next[work_ctx[9:8]];
+  assign lookup_done = (state == LOOKUP) & ~replica_busy;
+  assign go_write    = (state == WAIT) & (|(candidates_next & queue_space)) & ~result_claim_next[work_ctx[9:8]];
 
   always_ff @(posedge unit_clk) begin
     if (reset) begin
@@ -257,7 +291,12 @@
         end
         READ: begin
           if (checking) begin
-            state <= reissue ? WAIT : IDLE;
+            state <= reissue ? LOOKUP : IDLE;
+          end
+        end
+        LOOKUP: begin
+          if (lookup_done) begin
+            state <= WAIT;
           end
         end
         WAIT: begin
@@ -266,7 +305,7 @@
           end
         end
         default: begin
-          if (~queue_space[target]) begin
+          if (~push) begin
             state <= WAIT;
           end else begin
             state <= go_read ? READ : IDLE;
@@ -291,9 +330,76 @@
       target      <= word_target;
       retry       <= word_retry + 4'd1;
       generation  <= word_generation + 6'd1;
+      table_id    <= bank_word_c[work_ctx[9:8]][31:24];
+      flow_tag    <= tag;
+      home        <= word_home;
+    end
+  end
+
+  // ------------------------------------------------------------------------
+  // Replica candidates
+  // ------------------------------------------------------------------------
+
+  assign replica_table = table_id;
+
+  // The entry is read once, then kept up to date from the map's writes, so
+  // a push obeys every write made before its cycle.
+  assign replica_hit   = replica_write & (replica_address == table_id);
+  assign replicas_next = replica_hit ? replica_data : replicas;
+
+  always_ff @(posedge unit_clk) begin
+    if (lookup_done) begin
+      replicas <= replica_entry;
+    end else begin
+      replicas <= replicas_next;
+    end
+  end
+
+  assign home_bit        = 4'b0001 << home;
+  assign candidates      = replicas | home_bit;
+  assign candidates_next = replicas_next | home_bit;
+
+  // ------------------------------------------------------------------------
+  // Choice
+  // ------------------------------------------------------------------------
+
+  // The count comparisons are registered, so the choice sees the counts of
+  // a cycle before. This gate is open in the cycle before every push.
+  for (genvar k = 0; k < 4; k++) begin : g_fewer
+    for (genvar j = 0; j < 4; j++) begin : g_other
+      if (j != k) begin : g_pair
+        logic below;
+        assign fewer_now[k][j] = target_count[k] < target_count[j];
+        always_ff @(posedge unit_clk) begin
+          below <= fewer_now[k][j];
+        end
+        assign fewer[k][j] = below;
+      end else begin : g_self
+        assign fewer_now[k][j] = 1'b0;
+        assign fewer[k][j]     = 1'b0;
+      end
+    end
+  end
+
+  assign eligible = {4{state == WRITE}} & candidates & queue_space;
+  assign push     = |eligible;
+
+  // Smallest count, then the home, then the lowest index
+  always_comb begin
+    logic preferred;
+    for (int k = 0; k < 4; k++) begin
+      winner[k] = eligible[k];
+      for (int j = 0; j < 4; j++) begin
+        preferred = (home == 2'(k)) | ((home != 2'(j)) & (k < j));
+        if (j != k && eligible[j] && !(fewer[k][j] || (!fewer[j][k] && preferred))) begin
+          winner[k] = 1'b0;
+        end
+      end
     end
   end
 
+  assign new_target = {winner[3] | winner[2], winner[3] | winner[1]};
+
   // ------------------------------------------------------------------------
   // Bank and queue claims
   // ------------------------------------------------------------------------
@@ -313,19 +419,25 @@
       queue_claim <= 4'b0000;
     end else begin
       claim       <= claim_next;
-      queue_claim <= go_write ? (4'b0001 << target) : 4'b0000;
+      queue_claim <= go_write ? candidates_next : 4'b0000;
     end
   end
 
   assign claim_index = work_ctx[7:0];
   assign bank_read   = (state == READ) & (|claim);
 
-  // The queue can have filled in the claim cycle; the write then waits.
-  assign bank_write   = (state == WRITE) & queue_space[target];
+  // Every candidate's queue is claimed. Those that filled in the claim
+  // cycle drop out of the choice, and with none left the write waits.
+  assign bank_write   = push;
   assign write_word_s = {now, generation, retry, 6'd0};
-  assign queue_write  = bank_write ? (4'b0001 << target) : 4'b0000;
+  assign write_word_c = {key[159:128], table_id, flow_tag, new_target, local_table, home};
+  assign queue_write  = winner;
   assign queue_data   = {key, local_table, work_ctx, generation};
 
+  assign move      = push;
+  assign move_from = target;
+  assign move_to   = new_target;
+
   // ------------------------------------------------------------------------
   // Abandon and status
   // ------------------------------------------------------------------------
@@ -337,14 +449,17 @@
   assign abandon_status  = {word_retry, word_target, work_cause ? 2'd2 : 2'd1};
   assign abandon_mark    = abandon_push;
   assign abandon_ctx     = work_ctx;
+  assign abandon_target  = word_target;
 
-  assign under_reissue     = (state == WAIT) | (state == WRITE);
+  assign under_reissue     = (state == LOOKUP) | (state == WAIT) | (state == WRITE);
   assign under_reissue_ctx = work_ctx;
 
   // Work for the next cycle, for the other units' gates. A queue write
-  // follows WAIT or WRITE for the same target.
+  // follows WAIT or WRITE, into one of the candidates of the next cycle.
+  // The lookup stage and the wait for room keep busy, and with it this
+  // gate, open.
   assign busy       = (count != 4'd0) | (state != IDLE);
-  assign queue_wake = under_reissue ? (4'b0001 << target) : 4'b0000;
+  assign queue_wake = ((state == WAIT) | (state == WRITE)) ? candidates_next : 4'b0000;
 
   // Asks the result pipeline to leave a response entry free
   always_ff @(posedge unit_clk) begin
@@ -358,4 +473,14 @@
   assign count_abandon = abandon_push;
   assign count_timeout = bank_write & ~work_cause;
 
+  // ------------------------------------------------------------------------
+  // Choice checks
+  // ------------------------------------------------------------------------
+
+  claimed_queues: assert property (@(posedge clk) disable iff (reset) (state == WRITE) |-> ((candidates & ~queue_claim) == 4'b0000));
+  one_winner:     assert property (@(posedge clk) disable iff (reset) push |-> $onehot(winner));
+  current_map:    assert property (@(posedge clk) disable iff (reset)
+    ((state == WAIT) | (state == WRITE)) & ~replica_busy |-> replicas == replica_entry);
+  current_counts: assert property (@(posedge clk) disable iff (reset) push |-> fewer == $past(fewer_now));
+
 endmodule
diff -ruN a/rtl/olt_result.sv b/rtl/olt_result.sv
--- a/rtl/olt_result.sv
+++ b/rtl/olt_result.sv
@@ -42,6 +42,7 @@
 
   output logic                release_valid,
   output logic [9:0]          release_ctx,
+  output logic [1:0]          release_target,
   output logic                release_quarantine,
 
   output logic                crc_push,
@@ -202,6 +203,7 @@
   // A context that was reissued may still have results in flight.
   assign release_valid      = response_push;
   assign release_ctx        = check_ctx;
+  assign release_target     = bank_word_c[check_ctx[9:8]][7:6];
   assign release_quarantine = retry != 4'd0;
 
   assign crc_push = check_valid & live & ~check_crc_ok & ~reissue_full;
