diff -ruN a/tb/olt_tb.sv b/tb/olt_tb.sv
--- a/tb/olt_tb.sv
+++ b/tb/olt_tb.sv
@@ -24,15 +24,19 @@
   localparam logic [9:0]  ADDRESS_STALE_COUNT     = 10'h015;
   localparam logic [9:0]  ADDRESS_CRC_DROP_COUNT  = 10'h016;
   localparam logic [9:0]  ADDRESS_OUTSTANDING     = 10'h017;
+  localparam logic [9:0]  ADDRESS_OUTSTANDING_0   = 10'h018;
+  localparam logic [9:0]  ADDRESS_OUTSTANDING_3   = 10'h01B;
   localparam logic [9:0]  ADDRESS_TABLE_MAP       = 10'h100;
+  localparam logic [9:0]  ADDRESS_REPLICA_MAP     = 10'h200;
 
-  localparam logic [9:0]  ADDRESS_LIST [13]    = '{
+  localparam logic [9:0]  ADDRESS_LIST [17]    = '{
     ADDRESS_ID, ADDRESS_TIMEOUT, ADDRESS_RETRY_LIMIT, ADDRESS_TIME_PRESCALE, ADDRESS_MAX_RESULT_AGE,
     ADDRESS_REQUEST_COUNT, ADDRESS_DONE_COUNT, ADDRESS_ABANDON_COUNT, ADDRESS_TIMEOUT_COUNT,
-    ADDRESS_CRC_ERROR_COUNT, ADDRESS_STALE_COUNT, ADDRESS_CRC_DROP_COUNT, ADDRESS_OUTSTANDING
+    ADDRESS_CRC_ERROR_COUNT, ADDRESS_STALE_COUNT, ADDRESS_CRC_DROP_COUNT, ADDRESS_OUTSTANDING,
+    10'h018, 10'h019, 10'h01A, 10'h01B
   };
 
-  localparam logic [31:0] ID_VALUE                = 32'h4F4C5401;
+  localparam logic [31:0] ID_VALUE                = 32'h4F4C5402;
   localparam logic [15:0] TIMEOUT_RESET           = 16'h0400;
   localparam logic [3:0]  RETRY_LIMIT_RESET       = 4'd3;
   localparam logic [8:0]  MAX_RESULT_AGE_RESET    = 9'h100;
@@ -331,6 +335,7 @@
 
   // Register copies, reset with the core
   logic [5:0]   table_map[256];
+  logic [3:0]   replica_map[256];
   logic [15:0]  cfg_timeout;
   logic [3:0]   cfg_retry_limit;
   logic [2:0]   cfg_time_prescale;
@@ -391,9 +396,39 @@
   logic [3:0]   loose_coprocessors;
   int           ready_mode;
   int           ready_permille;
+  int           table_span;
   logic [15:0]  next_tag;
 
   // ------------------------------------------------------------------------
+  // Replica reissue state
+  // ------------------------------------------------------------------------
+
+  typedef struct packed {
+    logic [9:0] ctx;
+    logic [5:0] gen;
+  } issue_id_t;
+
+  bit           replica_run;
+  logic [3:0]   replica_map_older[256];
+  longint       older_map_until;
+  longint       last_count_change;
+  longint       last_issue_cycle[4];
+  bit           queue_full[4];
+  int           target_of[int];
+  int           expected_link[int];
+  logic [7:0]   expected_status[int];
+  issue_id_t    retired[logic [159:0]];
+
+  // Counts since the last core reset
+  int           issues_seen;
+  int           stale_issues;
+  int           moves_seen;
+  int           moves_to[4];
+  int           crc_abandons;
+  int           choices_exact;
+  int           choices_loose;
+
+  // ------------------------------------------------------------------------
   // Expected answers
   // ------------------------------------------------------------------------
 
@@ -447,6 +482,7 @@
     ready_seen         = 1'b0;
     lookups.delete();
     tag_of_key.delete();
+    reset_replica_copies();
   endfunction
 
   // ------------------------------------------------------------------------
@@ -471,7 +507,7 @@
   function automatic logic [7:0] random_table();
     logic [7:0] table_id;
     for (int attempt = 0; attempt < 256; attempt++) begin
-      table_id = 8'($urandom_range(255, 0));
+      table_id = 8'($urandom_range(table_span - 1, 0));
       if (table_coprocessors[table_map[table_id][5:4]])
         return table_id;
     end
@@ -559,6 +595,8 @@
     else
       timeouts_expected += minimum(int'(offer.plan[19:16]), int'(cfg_retry_limit));
 
+    last_count_change = cycle + 2;
+
     plan_valid <= 1'b1;
     plan_key   <= offer.key;
     plan_word  <= offer.plan;
@@ -577,6 +615,11 @@
     int           latency;
     lookup_t      lookup;
 
+    if (replica_run) begin
+      check_replica_issue(link, data);
+      return;
+    end
+
     key         = data[179:20];
     local_table = data[19:16];
     ctx         = data[15:6];
@@ -634,6 +677,11 @@
     bit           good;
     int           latency;
 
+    if (replica_run) begin
+      check_replica_response();
+      return;
+    end
+
     tag     = int'(rsp_tag);
     code    = rsp_status[1:0];
     link    = rsp_status[3:2];
@@ -688,6 +736,295 @@
   endfunction
 
   // ------------------------------------------------------------------------
+  // Replica reissue checks
+  // ------------------------------------------------------------------------
+  // A reissue may go to any coprocessor of the lookup's replica map entry or
+  // to its home. The bench keeps each lookup's target from the issue links
+  // and counts the lookups by target. A choice is predicted exactly only
+  // when no count changed in the cycles around its queue push, taken as two
+  // cycles before the issue reaches the pin, and every candidate's queue is
+  // known to have room or to be full. Otherwise only a clear loss to a
+  // candidate with room is a failure.
+
+  localparam int CHOICE_MARGIN = 8;
+
+  function automatic void reset_replica_copies();
+    for (int i = 0; i < 256; i++) begin
+      replica_map[i]       = 4'd0;
+      replica_map_older[i] = 4'd0;
+    end
+    for (int k = 0; k < 4; k++) begin
+      last_issue_cycle[k] = -100;
+      queue_full[k]       = 1'b0;
+      moves_to[k]         = 0;
+    end
+    older_map_until   = -1;
+    last_count_change = -100;
+    target_of.delete();
+    expected_link.delete();
+    expected_status.delete();
+    retired.delete();
+    issues_seen   = 0;
+    stale_issues  = 0;
+    moves_seen    = 0;
+    crc_abandons  = 0;
+    choices_exact = 0;
+    choices_loose = 0;
+  endfunction
+
+  function automatic int current_target(input int tag);
+    if (target_of.exists(tag))
+      return target_of[tag];
+    return int'(lookups[tag].coprocessor);
+  endfunction
+
+  function automatic void model_counts(output int counts[4]);
+    for (int k = 0; k < 4; k++)
+      counts[k] = 0;
+    foreach (lookups[tag])
+      counts[current_target(tag)]++;
+  endfunction
+
+  function automatic logic [3:0] candidates_of(input lookup_t lookup, input bit older);
+    logic [3:0] candidates;
+    candidates = replica_map[lookup.table_id];
+    if (older)
+      candidates = replica_map_older[lookup.table_id];
+    return candidates | (4'b0001 << lookup.coprocessor);
+  endfunction
+
+  // A queue has room while its endpoint takes issues and returns credits
+  function automatic bit room_known(input int k);
+    return queue_full[k] || (accept_issues[k] && issues_buffered[k] + 1 < buffer_entries[k]);
+  endfunction
+
+  function automatic bit room(input int k);
+    return !queue_full[k] && accept_issues[k] && issues_buffered[k] + 1 < buffer_entries[k];
+  endfunction
+
+  function automatic void check_choice(input int tag, input lookup_t lookup, input int link);
+    int         counts[4];
+    logic [3:0] candidates;
+    int         home;
+    int         best;
+    longint     push;
+    bit         exact;
+
+    // Only a candidate under both maps can be said to have been passed over
+    home = int'(lookup.coprocessor);
+    push = cycle - 2;
+    model_counts(counts);
+    candidates = candidates_of(lookup, 1'b0);
+    exact = cycle > older_map_until && last_count_change < push - 4 && last_issue_cycle[link] < cycle - 6
+            && accept_issues[link] && !(rsp_valid && rsp_ready);
+    if (cycle <= older_map_until)
+      candidates &= candidates_of(lookup, 1'b1);
+    for (int k = 0; k < 4; k++)
+      if (candidates[k] && !room_known(k))
+        exact = 1'b0;
+
+    if (exact) begin
+      best = -1;
+      for (int k = 0; k < 4; k++)
+        if (candidates[k] && room(k) && (best < 0 || counts[k] < counts[best] || (counts[k] == counts[best] && k == home)))
+          best = k;
+      choices_exact++;
+      if (best != link)
+        fail($sformatf("tag %h (table %h, home %0d, replicas %b) reissued on link %0d, counts %0d %0d %0d %0d give %0d",
+                       tag, lookup.table_id, home, replica_map[lookup.table_id], link, counts[0], counts[1], counts[2],
+                       counts[3], best));
+    end else begin
+      choices_loose++;
+      for (int k = 0; k < 4; k++)
+        if (k != link && candidates[k] && room(k) && counts[k] + CHOICE_MARGIN < counts[link])
+          fail($sformatf("tag %h reissued on link %0d with count %0d while candidate %0d had room and count %0d",
+                         tag, link, counts[link], k, counts[k]));
+    end
+  endfunction
+
+  function automatic bit queue_stuck();
+    for (int k = 0; k < 4; k++)
+      if (!accept_issues[k] || queue_full[k])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void check_replica_issue(input int link, input logic [179:0] data);
+    logic [159:0] key;
+    logic [3:0]   local_table;
+    logic [9:0]   ctx;
+    logic [5:0]   gen;
+    int           tag;
+    int           ahead;
+    int           latency;
+    int           old_target;
+    lookup_t      lookup;
+    logic [3:0]   candidates;
+
+    key         = data[179:20];
+    local_table = data[19:16];
+    ctx         = data[15:6];
+    gen         = data[5:0];
+    issues_seen++;
+
+    // Issues left in a queue after their lookup moved on and finished
+    if (!tag_of_key.exists(key)) begin
+      if (retired.exists(key)) begin
+        ahead = int'(6'(retired[key].gen - gen));
+        if (retired[key].ctx == ctx && ahead >= 1 && ahead <= 15) begin
+          stale_issues++;
+          last_issue_cycle[link] = cycle;
+          return;
+        end
+      end
+      fail($sformatf("issue on link %0d (ctx %h gen %0d) for key %h, which no outstanding request has",
+                     link, ctx, gen, key));
+      return;
+    end
+    tag    = tag_of_key[key];
+    lookup = lookups[tag];
+
+    if (lookup.local_table != local_table)
+      fail($sformatf("tag %h issued on link %0d with local table %0d, the table map gives %0d", tag, link,
+                     local_table, lookup.local_table));
+
+    if (lookup.issues > 0) begin
+      if (ctx != lookup.ctx)
+        fail($sformatf("tag %h reissued on ctx %h, first issued on %h", tag, ctx, lookup.ctx));
+      ahead = int'(6'(gen - lookup.gen));
+      if (ahead >= 49) begin
+        if (!queue_stuck())
+          fail($sformatf("tag %h issued with generation %0d after %0d, and no queue was held", tag, gen, lookup.gen));
+        stale_issues++;
+        last_issue_cycle[link] = cycle;
+        return;
+      end
+      if (ahead == 0 || ahead > 15 || (ahead > 1 && !queue_stuck()))
+        fail($sformatf("tag %h reissued with generation %0d after %0d", tag, gen, lookup.gen));
+    end else begin
+      ahead = (link == int'(lookup.coprocessor)) ? 0 : 1;
+    end
+
+    if (lookup.issues == 0 && ahead == 0) begin
+      latency = int'(cycle - lookup.accept_cycle);
+      if (latency > max_request_latency)
+        max_request_latency = latency;
+      if (check_latency && latency > REQUEST_LATENCY_LIMIT)
+        fail($sformatf("tag %h issued %0d cycles after the request, limit %0d", tag, latency,
+                       REQUEST_LATENCY_LIMIT));
+      lookup.issues = 1;
+    end else begin
+      // A first sighting away from home follows an issue still in the home queue
+      if (lookup.issues == 0)
+        lookup.issues = 1;
+      candidates = candidates_of(lookup, 1'b0);
+      if (cycle <= older_map_until)
+        candidates |= candidates_of(lookup, 1'b1);
+      if (!candidates[link])
+        fail($sformatf("tag %h (table %h, home %0d) reissued on link %0d, candidates %b", tag, lookup.table_id,
+                       lookup.coprocessor, link, candidates));
+      check_choice(tag, lookup, link);
+      if (expected_link.exists(tag)) begin
+        if (expected_link[tag] != link)
+          fail($sformatf("tag %h reissued on link %0d, expected %0d", tag, link, expected_link[tag]));
+        expected_link.delete(tag);
+      end
+      old_target = current_target(tag);
+      if (link != old_target) begin
+        moves_seen++;
+        moves_to[link]++;
+        if (cycle - 2 > last_count_change)
+          last_count_change = cycle - 2;
+      end
+      lookup.issues += 8'(ahead);
+    end
+
+    lookup.ctx = ctx;
+    lookup.gen = gen;
+    if (int'(lookup.issues) > 16)
+      fail($sformatf("tag %h issued %0d times", tag, lookup.issues));
+    lookups[tag]   = lookup;
+    target_of[tag] = link;
+    result_cycle[{ctx, gen}] = -1;
+    last_issue_cycle[link] = cycle;
+  endfunction
+
+  function automatic void check_replica_response();
+    lookup_t      lookup;
+    int           tag;
+    int           target;
+    int           retries_seen;
+    logic [1:0]   code;
+    logic [1:0]   link;
+    logic [3:0]   retries;
+    bit           good;
+    int           latency;
+
+    tag     = int'(rsp_tag);
+    code    = rsp_status[1:0];
+    link    = rsp_status[3:2];
+    retries = rsp_status[7:4];
+    responses_total++;
+
+    if (!lookups.exists(tag)) begin
+      fail($sformatf("response tag %h result %h status %h, no such request outstanding", rsp_tag, rsp_result,
+                     rsp_status));
+      return;
+    end
+    lookup       = lookups[tag];
+    target       = current_target(tag);
+    retries_seen = (lookup.issues == 0) ? 0 : int'(lookup.issues) - 1;
+
+    // The status names the coprocessor of the last issue, moves included
+    case (code)
+      2'd0:    good = int'(link) == target && int'(retries) == retries_seen && retries <= cfg_retry_limit
+                      && rsp_result == answer_of(lookup.key, {2'(target), lookup.local_table});
+      2'd1,
+      2'd2:    good = int'(link) == target && int'(retries) == retries_seen && retries >= cfg_retry_limit
+                      && rsp_result == '0;
+      default: good = 1'b0;
+    endcase
+    if (!good)
+      fail($sformatf("tag %h: result %h status %h, expected the last target %0d and %0d retries", rsp_tag,
+                     rsp_result, rsp_status, target, retries_seen));
+    if (lookup.from_case && {rsp_result, rsp_status} != {lookup.result, lookup.status})
+      fail($sformatf("tag %h: result %h status %h, the case expects %h status %h", rsp_tag, rsp_result, rsp_status,
+                     lookup.result, lookup.status));
+    if (expected_status.exists(tag)) begin
+      if (rsp_status != expected_status[tag])
+        fail($sformatf("tag %h: status %h, expected %h", rsp_tag, rsp_status, expected_status[tag]));
+      expected_status.delete(tag);
+    end
+    if (expected_link.exists(tag)) begin
+      fail($sformatf("tag %h finished before its reissue to link %0d", rsp_tag, expected_link[tag]));
+      expected_link.delete(tag);
+    end
+
+    if (code == 2'd0)
+      count_done++;
+    else
+      count_abandon++;
+    if (code == 2'd2)
+      crc_abandons++;
+
+    if (lookup.issues > 0 && result_cycle[{lookup.ctx, lookup.gen}] >= 0) begin
+      latency = int'(response_start - result_cycle[{lookup.ctx, lookup.gen}]);
+      if (latency > max_result_latency)
+        max_result_latency = latency;
+      if (check_latency && latency > RESULT_LATENCY_LIMIT)
+        fail($sformatf("tag %h answered %0d cycles after its result, limit %0d", rsp_tag, latency,
+                       RESULT_LATENCY_LIMIT));
+    end
+    if (response_start - 3 > last_count_change)
+      last_count_change = response_start - 3;
+
+    retired[lookup.key] = '{ctx: lookup.ctx, gen: lookup.gen};
+    lookups.delete(tag);
+    tag_of_key.delete(lookup.key);
+    target_of.delete(tag);
+  endfunction
+
+  // ------------------------------------------------------------------------
   // Cycle monitor, source and sink
   // ------------------------------------------------------------------------
   // Everything at the pins is sampled here, at the rising edge that ends the
@@ -926,13 +1263,13 @@
   // ------------------------------------------------------------------------
 
   function automatic bit mapped(input logic [9:0] address);
-    return address <= ADDRESS_MAX_RESULT_AGE || (address >= ADDRESS_REQUEST_COUNT && address <= ADDRESS_OUTSTANDING)
-           || address >= ADDRESS_TABLE_MAP && address <= 10'h1FF;
+    return address <= ADDRESS_MAX_RESULT_AGE || (address >= ADDRESS_REQUEST_COUNT && address <= ADDRESS_OUTSTANDING_3)
+           || address >= ADDRESS_TABLE_MAP && address <= 10'h2FF;
   endfunction
 
   function automatic bit writable(input logic [9:0] address);
     return (address >= ADDRESS_TIMEOUT && address <= ADDRESS_MAX_RESULT_AGE)
-           || (address >= ADDRESS_TABLE_MAP && address <= 10'h1FF);
+           || (address >= ADDRESS_TABLE_MAP && address <= 10'h2FF);
   endfunction
 
   function automatic logic [31:0] write_mask(input logic [9:0] address);
@@ -941,7 +1278,11 @@
       ADDRESS_RETRY_LIMIT:    return 32'h0000000F;
       ADDRESS_TIME_PRESCALE:  return 32'h00000007;
       ADDRESS_MAX_RESULT_AGE: return 32'h000001FF;
-      default:                return (address >= ADDRESS_TABLE_MAP) ? 32'h0000003F : 32'h0;
+      default:
+        if (address >= ADDRESS_REPLICA_MAP)
+          return 32'h0000000F;
+        else
+          return (address >= ADDRESS_TABLE_MAP) ? 32'h0000003F : 32'h0;
     endcase
   endfunction
 
@@ -952,7 +1293,9 @@
       ADDRESS_TIME_PRESCALE:  cfg_time_prescale  = data[2:0];
       ADDRESS_MAX_RESULT_AGE: cfg_max_result_age = data[8:0];
       default:
-        if (address >= ADDRESS_TABLE_MAP)
+        if (address >= ADDRESS_REPLICA_MAP)
+          replica_map[address[7:0]] = data[3:0];
+        else if (address >= ADDRESS_TABLE_MAP)
           table_map[address[7:0]] = data[5:0];
     endcase
   endfunction
@@ -964,7 +1307,9 @@
       ADDRESS_RETRY_LIMIT:    return 32'(RETRY_LIMIT_RESET);
       ADDRESS_MAX_RESULT_AGE: return 32'(MAX_RESULT_AGE_RESET);
       default:
-        if (address >= ADDRESS_TABLE_MAP)
+        if (address >= ADDRESS_REPLICA_MAP)
+          return 32'd0;
+        else if (address >= ADDRESS_TABLE_MAP)
           return {26'd0, 2'(address[7:0] % 4), 4'((address[7:0] / 4) % 16)};
         else
           return 32'd0;
@@ -1115,6 +1460,7 @@
     loose_coprocessors  = 4'b0000;
     ready_mode          = READY_ALWAYS;
     ready_permille      = 1000;
+    table_span          = 256;
   endtask
 
   task automatic default_endpoints();
@@ -1880,12 +2226,16 @@
     int          latency;
     logic [9:0]  address;
 
-    for (int i = 0; i < 13; i++)
+    for (int i = 0; i < 17; i++)
       reg_expect(ADDRESS_LIST[i], reset_value(ADDRESS_LIST[i]), "reset value");
     for (int i = 0; i < 16; i++) begin
       address = ADDRESS_TABLE_MAP + 10'($urandom_range(255, 0));
       reg_expect(address, reset_value(address), "table map reset value");
     end
+    for (int i = 0; i < 16; i++) begin
+      address = ADDRESS_REPLICA_MAP + 10'($urandom_range(255, 0));
+      reg_expect(address, reset_value(address), "replica map reset value");
+    end
 
     // Writable bits only
     for (int i = 1; i <= 4; i++) begin
@@ -1919,22 +2269,44 @@
     reg_expect(ADDRESS_TABLE_MAP + 10'h25, 32'h07, "table map entry");
     reg_write(ADDRESS_TABLE_MAP + 10'h25, 32'h19);
 
+    // Replica map: bits [3:0] of both end entries, neighbours untouched
+    reg_write(ADDRESS_REPLICA_MAP, 32'hFFFFFFFF);
+    reg_expect(ADDRESS_REPLICA_MAP, 32'h0000000F, "all ones written");
+    reg_write(ADDRESS_REPLICA_MAP + 10'hFF, 32'hA5A5A5A5);
+    reg_expect(ADDRESS_REPLICA_MAP + 10'hFF, 32'h00000005, "pattern written");
+    reg_write(ADDRESS_REPLICA_MAP + 10'h25, 32'h0000000A);
+    reg_expect(ADDRESS_REPLICA_MAP + 10'h25, 32'h0000000A, "distinct values");
+    reg_expect(ADDRESS_REPLICA_MAP + 10'h1, 32'd0, "distinct values");
+    reg_expect(ADDRESS_REPLICA_MAP + 10'hFE, 32'd0, "distinct values");
+    reg_expect(ADDRESS_TABLE_MAP + 10'h0, reset_value(ADDRESS_TABLE_MAP + 10'h0), "distinct values");
+    reg_expect(ADDRESS_TABLE_MAP + 10'hFF, reset_value(ADDRESS_TABLE_MAP + 10'hFF), "distinct values");
+    reg_expect(ADDRESS_TABLE_MAP + 10'h25, 32'h19, "distinct values");
+    reg_write(ADDRESS_REPLICA_MAP, 32'd0);
+    reg_write(ADDRESS_REPLICA_MAP + 10'hFF, 32'd0);
+    reg_write(ADDRESS_REPLICA_MAP + 10'h25, 32'd0);
+    reg_expect(ADDRESS_REPLICA_MAP + 10'h25, 32'd0, "cleared");
+
     // Read-only and unmapped addresses answer with an error
     reg_write(ADDRESS_ID, 32'h0);
     reg_write(ADDRESS_DONE_COUNT, 32'h12345678);
     reg_write(ADDRESS_OUTSTANDING, 32'h1);
+    reg_write(ADDRESS_OUTSTANDING_0, 32'h1);
+    reg_write(ADDRESS_OUTSTANDING_3, 32'h7FF);
     reg_write(10'h005, 32'h1);
+    reg_write(10'h01C, 32'h1);
     reg_write(10'h0FF, 32'h1);
-    reg_write(10'h200, 32'h1);
+    reg_write(10'h300, 32'h1);
     reg_write(10'h3FF, 32'h1);
     reg_read(10'h005, value);
     reg_read(10'h00F, value);
-    reg_read(10'h018, value);
+    reg_read(10'h01C, value);
     reg_read(10'h0FF, value);
-    reg_read(10'h200, value);
+    reg_read(10'h300, value);
     reg_read(10'h3FF, value);
     reg_expect(ADDRESS_ID, ID_VALUE, "after writes to read-only registers");
     reg_expect(ADDRESS_DONE_COUNT, 32'd0, "after writes to read-only registers");
+    reg_expect(ADDRESS_OUTSTANDING_0, 32'd0, "after writes to read-only registers");
+    reg_expect(ADDRESS_OUTSTANDING_3, 32'd0, "after writes to read-only registers");
 
     // Words for the other nodes pass through with their hop decremented
     other_nodes = 7;
@@ -2056,7 +2428,10 @@
           while (offers.size() > 0 || offering || gap_cycles > 0)
             wait_cycles(1);
           wait_cycles(4);
-          reg_write(word[41:32], word[31:0]);
+          if (replica_run && word[41:32] >= ADDRESS_REPLICA_MAP && word[41:32] <= 10'h2FF)
+            map_write(word[39:32], word[3:0]);
+          else
+            reg_write(word[41:32], word[31:0]);
           if (writable(word[41:32]))
             written.push_back(word[41:32]);
         end
@@ -2206,6 +2581,671 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Run: replica
+  // ------------------------------------------------------------------------
+  // Tables 0 to 31 only, table 4n + h having home h and local table n. Time
+  // advances every 8 cycles, so a lookup times out 192 cycles after its
+  // issue and is found within one scanner pass after that. Answers are held
+  // for less than MAX_RESULT_AGE (4,088 cycles), because the generation check
+  // is exact only below it.
+
+  localparam logic [31:0] REPLICA_TIMEOUT = 32'h18;
+  localparam logic [31:0] FROZEN_TIMEOUT  = 32'h7FFF;
+
+  function automatic logic [7:0] table_of(input int home, input int number);
+    return 8'(4 * number + home);
+  endfunction
+
+  function automatic logic [31:0] quick_plan();
+    return make_plan_word(20, 0, 0, 1'b0, 1'b0);
+  endfunction
+
+  function automatic logic [7:0] status_word(input int retries, input int link, input int code);
+    return {4'(retries), 2'(link), 2'(code)};
+  endfunction
+
+  task automatic replica_settings();
+    reg_write(ADDRESS_TIME_PRESCALE, 32'h7);
+    reg_write(ADDRESS_MAX_RESULT_AGE, 32'h1FF);
+    reg_write(ADDRESS_TIMEOUT, REPLICA_TIMEOUT);
+  endtask
+
+  // From the command until 32 cycles after the answer, an issue may follow
+  // either map
+  task automatic map_write(input logic [7:0] table_id, input logic [3:0] replicas);
+    replica_map_older[table_id] = replica_map[table_id];
+    replica_map[table_id]       = replicas;
+    older_map_until = 64'h7FFFFFFFFFFFFFFF;
+    reg_write(ADDRESS_REPLICA_MAP + 10'(table_id), {28'd0, replicas});
+    older_map_until = cycle + 32;
+  endtask
+
+  task automatic map_clear();
+    for (int i = 0; i < 256; i++)
+      if (replica_map[i] != 4'd0)
+        map_write(8'(i), 4'd0);
+  endtask
+
+  task automatic send(input logic [7:0] table_id, input logic [31:0] plan, output int tag);
+    offer_t offer;
+    int     waited;
+    offer.is_wait     = 1'b0;
+    offer.wait_cycles = '0;
+    offer.key         = random_key();
+    offer.table_id    = table_id;
+    offer.tag         = free_tag();
+    offer.plan        = plan;
+    offer.loose       = 1'b0;
+    offer.from_case   = 1'b0;
+    offers.push_back(offer);
+    tag    = int'(offer.tag);
+    waited = 0;
+    while (!lookups.exists(tag) && waited < 400) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (!lookups.exists(tag))
+      fail($sformatf("request tag %h for table %h not taken within 400 cycles", tag, table_id));
+  endtask
+
+  task automatic wait_issues(input int tag, input int count, input string label);
+    int waited;
+    waited = 0;
+    while (lookups.exists(tag) && int'(lookups[tag].issues) < count && waited < 6000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (!lookups.exists(tag))
+      fail($sformatf("%s: tag %h finished before its issue %0d", label, tag, count));
+    else if (int'(lookups[tag].issues) < count)
+      fail($sformatf("%s: tag %h has %0d issues after 6000 cycles, expected %0d", label, tag, lookups[tag].issues,
+                     count));
+  endtask
+
+  task automatic wait_finished(input int limit, input string label);
+    int waited;
+    waited = 0;
+    while ((lookups.size() > 0 || offers.size() > 0 || offering) && waited < limit) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (lookups.size() > 0 || offers.size() > 0 || offering)
+      fail($sformatf("%s: %0d lookups still outstanding after %0d cycles", label, lookups.size(), limit));
+  endtask
+
+  task automatic release_all();
+    set_hold(4'b0000);
+    pulse_release_held();
+  endtask
+
+  // No timeout and no answer changes a count while the registers are read
+  task automatic freeze();
+    reg_write(ADDRESS_TIMEOUT, FROZEN_TIMEOUT);
+    wait_cycles(300);
+  endtask
+
+  task automatic thaw();
+    reg_write(ADDRESS_TIMEOUT, REPLICA_TIMEOUT);
+  endtask
+
+  task automatic check_outstanding_counts(input string label);
+    logic [31:0] total;
+    logic [31:0] value[4];
+    int          counts[4];
+    longint      sum;
+
+    reg_read(ADDRESS_OUTSTANDING, total);
+    for (int k = 0; k < 4; k++)
+      reg_read(ADDRESS_OUTSTANDING_0 + 10'(k), value[k]);
+    model_counts(counts);
+    sum = 0;
+    for (int k = 0; k < 4; k++)
+      sum += longint'(value[k]);
+    note($sformatf("%s: OUTSTANDING %0d, OUTSTANDING_0..3 %0d %0d %0d %0d, by the issue links %0d %0d %0d %0d",
+                   label, total, value[0], value[1], value[2], value[3], counts[0], counts[1], counts[2], counts[3]));
+    if (sum != longint'(total))
+      fail($sformatf("%s: OUTSTANDING_0..3 add up to %0d, OUTSTANDING is %0d", label, sum, total));
+    if (total != 32'(lookups.size()))
+      fail($sformatf("%s: OUTSTANDING %0d, %0d lookups outstanding", label, total, lookups.size()));
+    for (int k = 0; k < 4; k++)
+      if (value[k] != 32'(counts[k]))
+        fail($sformatf("%s: OUTSTANDING_%0d is %0d, %0d lookups have their last issue on link %0d", label, k,
+                       value[k], counts[k], k));
+  endtask
+
+  task automatic freeze_and_check(input string label);
+    freeze();
+    check_outstanding_counts(label);
+    thaw();
+  endtask
+
+  // Every request answered and every issue seen; exact when every failed
+  // CRC belonged to the current issue of its lookup
+  task automatic check_replica_counters(input string label, input bit exact = 1'b1, input bit drops_allowed = 1'b0);
+    logic [31:0] requests;
+    logic [31:0] done;
+    logic [31:0] abandons;
+    logic [31:0] timeouts;
+    logic [31:0] crc_errors;
+    logic [31:0] stale;
+    logic [31:0] drops;
+    longint      sent;
+    longint      bad;
+    longint      reissues;
+    longint      crc_reissues;
+
+    check_outstanding_counts(label);
+    reg_read(ADDRESS_REQUEST_COUNT, requests);
+    reg_read(ADDRESS_DONE_COUNT, done);
+    reg_read(ADDRESS_ABANDON_COUNT, abandons);
+    reg_read(ADDRESS_TIMEOUT_COUNT, timeouts);
+    reg_read(ADDRESS_CRC_ERROR_COUNT, crc_errors);
+    reg_read(ADDRESS_STALE_COUNT, stale);
+    reg_read(ADDRESS_CRC_DROP_COUNT, drops);
+
+    sent = 0;
+    bad  = 0;
+    for (int k = 0; k < 4; k++) begin
+      sent += sent_total[k];
+      bad  += sent_bad[k];
+    end
+    reissues     = longint'(issues_seen) - longint'(count_accepted);
+    crc_reissues = reissues - longint'(timeouts);
+    note($sformatf("%s: REQUEST %0d DONE %0d ABANDON %0d TIMEOUT %0d CRC_ERROR %0d STALE %0d CRC_DROP %0d; %0d results, %0d reissues, %0d moves (%0d %0d %0d %0d), %0d stale issues, choices %0d exact and %0d loose",
+                   label, requests, done, abandons, timeouts, crc_errors, stale, drops, sent, reissues, moves_seen,
+                   moves_to[0], moves_to[1], moves_to[2], moves_to[3], stale_issues, choices_exact, choices_loose));
+
+    if (requests != 32'(count_accepted))
+      fail($sformatf("%s: REQUEST_COUNT %0d, %0d requests taken", label, requests, count_accepted));
+    if (done != 32'(count_done))
+      fail($sformatf("%s: DONE_COUNT %0d, %0d done responses", label, done, count_done));
+    if (abandons != 32'(count_abandon))
+      fail($sformatf("%s: ABANDON_COUNT %0d, %0d abandon responses", label, abandons, count_abandon));
+    if (crc_errors != 32'(bad))
+      fail($sformatf("%s: CRC_ERROR_COUNT %0d, %0d bad results sent", label, crc_errors, bad));
+    if (!drops_allowed && drops != 0)
+      fail($sformatf("%s: CRC_DROP_COUNT %0d", label, drops));
+    if (crc_reissues < 0 || crc_reissues + crc_abandons + longint'(drops) > longint'(crc_errors))
+      fail($sformatf("%s: TIMEOUT_COUNT %0d of %0d reissues, with %0d CRC failures, %0d CRC abandons and %0d drops",
+                     label, timeouts, reissues, crc_errors, crc_abandons, drops));
+    if (longint'(stale) > sent - longint'(done) || longint'(stale) < sent - longint'(done) - longint'(crc_errors))
+      fail($sformatf("%s: STALE_COUNT %0d with %0d results, %0d done and %0d CRC failures", label, stale, sent, done,
+                     crc_errors));
+    if (exact) begin
+      if (crc_reissues + crc_abandons + longint'(drops) != longint'(crc_errors))
+        fail($sformatf("%s: TIMEOUT_COUNT %0d of %0d reissues, expected %0d", label, timeouts, reissues,
+                       reissues - (longint'(crc_errors) - crc_abandons - longint'(drops))));
+      if (longint'(stale) != sent - longint'(done) - longint'(crc_errors))
+        fail($sformatf("%s: STALE_COUNT %0d, expected %0d", label, stale, sent - longint'(done) - longint'(crc_errors)));
+    end
+  endtask
+
+  task automatic end_phase(input string label, input bit exact = 1'b1);
+    wait_quiet(12000);
+    wait_cycles(50);
+    check_replica_counters(label, exact);
+  endtask
+
+  // ------------------------------------------------------------------------
+  // Phases
+  // ------------------------------------------------------------------------
+
+  task automatic replica_registers();
+    logic [9:0] address;
+    reg_expect(ADDRESS_ID, ID_VALUE, "replica registers");
+    for (int k = 0; k < 4; k++)
+      reg_expect(ADDRESS_OUTSTANDING_0 + 10'(k), 32'd0, "replica registers");
+    for (int i = 0; i < 8; i++) begin
+      address = ADDRESS_REPLICA_MAP + 10'($urandom_range(255, 0));
+      reg_expect(address, 32'd0, "replica map reset value");
+    end
+    reg_write(ADDRESS_REPLICA_MAP + 10'h80, 32'hFFFFFFF6);
+    reg_expect(ADDRESS_REPLICA_MAP + 10'h80, 32'h6, "replica map bits");
+    reg_write(ADDRESS_REPLICA_MAP + 10'h80, 32'h0);
+    reg_write(ADDRESS_OUTSTANDING_0 + 10'h2, 32'h5);
+  endtask
+
+  // Coprocessor 1 holds its answers, so its lookups time out and move
+  task automatic phase_slowed();
+    int tag;
+    int tags[6];
+    int moves_before[4];
+
+    map_write(table_of(1, 0), 4'b0101);
+    map_write(table_of(1, 1), 4'b1000);
+    hold_banks[1] = 4'b1111;
+
+    // One at a time: a tie between replicas 0 and 2 goes to 0
+    for (int i = 0; i < 4; i++) begin
+      send(table_of(1, i % 2), quick_plan(), tag);
+      expected_link[tag]   = (i % 2 == 0) ? 0 : 3;
+      expected_status[tag] = status_word(1, (i % 2 == 0) ? 0 : 3, 0);
+      wait_issues(tag, 2, "slowed coprocessor");
+      wait_finished(2000, "slowed coprocessor");
+      release_all();
+      hold_banks[1] = 4'b1111;
+    end
+
+    // Six at once with every answer held: the counts decide each move
+    reg_write(ADDRESS_RETRY_LIMIT, 32'hF);
+    set_hold(4'b1111);
+    for (int k = 0; k < 4; k++)
+      moves_before[k] = moves_to[k];
+    for (int i = 0; i < 6; i++)
+      send(table_of(1, 0), quick_plan(), tags[i]);
+    for (int i = 0; i < 6; i++)
+      wait_issues(tags[i], 2, "six slowed lookups");
+    freeze_and_check("six lookups moved off coprocessor 1");
+    if (moves_to[0] == moves_before[0] || moves_to[2] == moves_before[2] || moves_to[3] != moves_before[3])
+      fail($sformatf("moves of six lookups on table %h: %0d to 0, %0d to 2, %0d to 3", table_of(1, 0),
+                     moves_to[0] - moves_before[0], moves_to[2] - moves_before[2], moves_to[3] - moves_before[3]));
+    release_all();
+    wait_finished(4000, "six slowed lookups");
+    reg_write(ADDRESS_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET));
+    map_clear();
+    end_phase("slowed coprocessor");
+  endtask
+
+  // Counts set up by held lookups on tables without replicas
+  task automatic tie_case(input string label, input int parked[4], input logic [3:0] replicas, input int expected);
+    int tag;
+    set_hold(4'b1111);
+    for (int k = 0; k < 4; k++)
+      for (int n = 0; n < parked[k]; n++)
+        send(table_of(k, 7), quick_plan(), tag);
+    wait_cycles(20);
+    map_write(table_of(2, 1), replicas);
+    send(table_of(2, 1), quick_plan(), tag);
+    expected_link[tag] = expected;
+    wait_issues(tag, 2, label);
+    freeze_and_check(label);
+    release_all();
+    wait_quiet(4000);
+    map_write(table_of(2, 1), 4'd0);
+  endtask
+
+  task automatic phase_ties();
+    reg_write(ADDRESS_RETRY_LIMIT, 32'hF);
+    tie_case("equal counts, home wins", '{1, 1, 0, 1}, 4'b1011, 2);
+    tie_case("tie between 1 and 3 below home", '{2, 1, 1, 1}, 4'b1011, 1);
+    tie_case("smallest count wins", '{1, 0, 0, 0}, 4'b0011, 1);
+    tie_case("home smallest", '{2, 2, 0, 0}, 4'b0011, 2);
+    reg_write(ADDRESS_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET));
+    end_phase("ties");
+  endtask
+
+  // The first one or two answers of a lookup fail their CRC
+  task automatic phase_crc();
+    int tag;
+    map_write(table_of(1, 2), 4'b0001);
+    send(table_of(1, 2), make_plan_word(20, 0, 1, 1'b0, 1'b0), tag);
+    expected_link[tag]   = 0;
+    expected_status[tag] = status_word(1, 0, 0);
+    wait_finished(3000, "CRC failure to a replica");
+
+    map_write(table_of(1, 3), 4'b0101);
+    send(table_of(1, 3), make_plan_word(20, 0, 2, 1'b0, 1'b0), tag);
+    expected_link[tag]   = 0;
+    expected_status[tag] = status_word(2, 1, 0);
+    wait_issues(tag, 2, "CRC failures on a replica, then home on a tie");
+    expected_link[tag] = 1;
+    wait_finished(3000, "CRC failures on a replica, then home on a tie");
+    map_clear();
+    end_phase("CRC failures to replicas");
+  endtask
+
+  task automatic phase_abandons();
+    int tag;
+
+    // CRC failure on the replica at the retry limit
+    reg_write(ADDRESS_RETRY_LIMIT, 32'h1);
+    map_write(table_of(1, 3), 4'b0100);
+    send(table_of(1, 3), make_plan_word(20, 0, 2, 1'b0, 1'b0), tag);
+    expected_link[tag]   = 2;
+    expected_status[tag] = status_word(1, 2, 2);
+    wait_finished(3000, "CRC abandon on a replica");
+
+    // Timeout on the replica at the retry limit
+    set_hold(4'b1111);
+    map_write(table_of(1, 0), 4'b0101);
+    send(table_of(1, 0), quick_plan(), tag);
+    expected_link[tag]   = 0;
+    expected_status[tag] = status_word(1, 0, 1);
+    wait_finished(6000, "timeout abandon on a replica");
+    release_all();
+
+    // Back home, then abandoned there
+    set_hold(4'b1111);
+    reg_write(ADDRESS_RETRY_LIMIT, 32'h2);
+    map_write(table_of(1, 1), 4'b1000);
+    send(table_of(1, 1), quick_plan(), tag);
+    expected_link[tag]   = 3;
+    expected_status[tag] = status_word(2, 1, 1);
+    wait_issues(tag, 2, "abandon after a move home");
+    expected_link[tag] = 1;
+    wait_finished(6000, "abandon after a move home");
+
+    release_all();
+    reg_write(ADDRESS_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET));
+    map_clear();
+    end_phase("abandons after moves");
+  endtask
+
+  // Lookups sit on replicas when their map entry is cleared
+  task automatic phase_withdrawn();
+    int tags[2];
+
+    set_hold(4'b1111);
+    map_write(table_of(1, 0), 4'b1101);
+    for (int i = 0; i < 2; i++)
+      send(table_of(1, 0), quick_plan(), tags[i]);
+    for (int i = 0; i < 2; i++)
+      wait_issues(tags[i], 2, "withdrawn replica");
+    freeze();
+    check_outstanding_counts("two lookups on replicas");
+    for (int i = 0; i < 2; i++)
+      if (lookups.exists(tags[i]) && current_target(tags[i]) == 1)
+        fail($sformatf("tag %h of table %h did not move to a replica", tags[i], table_of(1, 0)));
+
+    // Coprocessor 1 answers again, the replicas keep holding
+    map_write(table_of(1, 0), 4'b0000);
+    for (int i = 0; i < 2; i++) begin
+      expected_link[tags[i]]   = 1;
+      expected_status[tags[i]] = status_word(2, 1, 0);
+    end
+    hold_banks[1]   = 4'b0000;
+    release_held[1] = 1'b1;
+    wait_cycles(2);
+    release_held[1] = 1'b0;
+    thaw();
+    wait_finished(4000, "withdrawn replica");
+    release_all();
+    end_phase("withdrawn replica");
+  endtask
+
+  // Lost and failed answers while the map changes under the traffic
+  task automatic phase_rewrites();
+    int moves_before;
+    table_span = 32;
+    for (int i = 0; i < 32; i++)
+      map_write(8'(i), 4'($urandom_range(15, 0)));
+    delay_min      = 20;
+    delay_max      = 60;
+    lose_permille  = 150;
+    lose_min       = 1;
+    lose_max       = 1;
+    bad_permille   = 60;
+    bad_max        = 1;
+    offer_permille = 300;
+    generated      = 0;
+    generate_limit = 0;
+    moves_before   = moves_seen;
+    generator_on   = 1'b1;
+    for (int round = 0; round < 24; round++) begin
+      wait_cycles(250);
+      for (int i = 0; i < 3; i++)
+        map_write(8'($urandom_range(31, 0)), 4'($urandom_range(15, 0)));
+    end
+    generator_on = 1'b0;
+    wait_finished(12000, "map rewrites");
+    note($sformatf("%0d moves under map rewrites", moves_seen - moves_before));
+    if (moves_seen - moves_before < 20)
+      fail($sformatf("only %0d moves under map rewrites", moves_seen - moves_before));
+    lose_permille = 0;
+    bad_permille  = 0;
+    end_phase("map rewrites in traffic");
+  endtask
+
+  task automatic phase_zero_map();
+    int tag;
+    int moves_before;
+
+    map_clear();
+    for (int i = 0; i < 32; i++)
+      reg_expect(ADDRESS_REPLICA_MAP + 10'(i), 32'd0, "zero map");
+
+    // A slowed home keeps every reissue until the abandon
+    reg_write(ADDRESS_RETRY_LIMIT, 32'h2);
+    hold_banks[1] = 4'b1111;
+    send(table_of(1, 0), quick_plan(), tag);
+    expected_status[tag] = status_word(2, 1, 1);
+    for (int n = 2; n <= 3; n++) begin
+      expected_link[tag] = 1;
+      wait_issues(tag, n, "zero map");
+    end
+    wait_finished(6000, "zero map");
+    release_all();
+    reg_write(ADDRESS_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET));
+
+    moves_before   = moves_seen;
+    lose_permille  = 200;
+    bad_permille   = 100;
+    offer_permille = 300;
+    generated      = 0;
+    generator_on   = 1'b1;
+    wait_cycles(3000);
+    generator_on   = 1'b0;
+    wait_finished(12000, "zero map traffic");
+    lose_permille = 0;
+    bad_permille  = 0;
+    if (moves_seen != moves_before)
+      fail($sformatf("%0d moves with a zero replica map", moves_seen - moves_before));
+    end_phase("zero map");
+  endtask
+
+  // Coprocessor 0 takes no issue: its queue fills, its lookups move to 1,
+  // and then a CRC failure on 1 must not choose 0 for its count of zero
+  task automatic phase_full_queue();
+    int     tag;
+    int     tags[$];
+    int     stale_before;
+    logic [31:0] drops;
+    bit     saturated;
+
+    map_write(table_of(0, 0), 4'b0010);
+    map_write(table_of(1, 0), 4'b0001);
+    freeze();
+    accept_issues[0] = 1'b0;
+    saturated = 1'b0;
+    for (int i = 0; i < 16 && !saturated; i++) begin
+      send(table_of(0, 0), quick_plan(), tag);
+      tags.push_back(tag);
+      wait_cycles(16);
+      saturated = waiting_for_issue(16'(tag));
+    end
+    if (!saturated)
+      fail("coprocessor 0 kept taking issues without returning credits");
+    for (int i = 1; i < ISSUE_QUEUE_DEPTH; i++) begin
+      send(table_of(0, 0), quick_plan(), tag);
+      tags.push_back(tag);
+    end
+    wait_cycles(16);
+    queue_full[0] = 1'b1;
+    check_outstanding_counts("coprocessor 0 queue full");
+    foreach (tags[i]) begin
+      expected_link[tags[i]]   = 1;
+      expected_status[tags[i]] = status_word(1, 1, 0);
+    end
+    thaw();
+    wait_finished(8000, "lookups moved off a full queue");
+
+    // Count 0 with a full queue
+    freeze();
+    check_outstanding_counts("coprocessor 0 queue full of moved issues");
+    thaw();
+    tags.delete();
+    for (int i = 0; i < 12; i++) begin
+      send(table_of(1, 0), make_plan_word(20, 0, 1, 1'b0, 1'b0), tag);
+      expected_link[tag]   = 1;
+      expected_status[tag] = status_word(1, 1, 0);
+    end
+    wait_finished(3000, "CRC failures beside a full queue");
+    reg_read(ADDRESS_CRC_DROP_COUNT, drops);
+    if (drops != 0)
+      fail($sformatf("CRC_DROP_COUNT %0d after CRC failures beside a full queue", drops));
+
+    // The reissue FIFO still moves timeouts
+    hold_banks[2] = 4'b1111;
+    send(table_of(2, 0), quick_plan(), tag);
+    expected_link[tag] = 2;
+    wait_issues(tag, 2, "timeout after the CRC failures");
+    freeze();
+    check_outstanding_counts("one lookup held on 2, queue 0 still full");
+    thaw();
+    release_all();
+    wait_finished(2000, "timeout after the CRC failures");
+
+    // The issues left in queue 0 are answered too late for the generation
+    // check, so their answers are held until the next core reset
+    stale_before     = stale_issues;
+    queue_full[0]    = 1'b0;
+    hold_banks[0]    = 4'b1111;
+    accept_issues[0] = 1'b1;
+    wait_quiet(4000);
+    if (stale_issues - stale_before != ISSUE_QUEUE_DEPTH)
+      fail($sformatf("%0d issues left in the full queue came out, expected %0d", stale_issues - stale_before,
+                     ISSUE_QUEUE_DEPTH));
+    map_clear();
+    end_phase("full queue with the smallest count");
+  endtask
+
+  // Cases of the reference model, from the settings they were made for
+  task automatic phase_model_cases();
+    string list;
+    string name;
+    int    start;
+
+    if (!$value$plusargs("replica_cases=%s", list))
+      list = "tests/cases/final_replica_steering.mem,tests/cases/final_replica_withdrawn.mem";
+    reg_write(ADDRESS_TIME_PRESCALE, 32'h0);
+    reg_write(ADDRESS_MAX_RESULT_AGE, 32'(MAX_RESULT_AGE_RESET));
+    reg_write(ADDRESS_TIMEOUT, 32'(TIMEOUT_RESET));
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        name  = list.substr(start, i - 1);
+        start = i + 1;
+        if (name.len() > 0)
+          replay_case(name);
+      end
+    end
+    replica_settings();
+    end_phase("reference model cases");
+  endtask
+
+  task automatic phase_sustained();
+    longint start_count;
+    real    start_ns;
+    real    end_ns;
+    real    rate;
+    int     tag;
+
+    for (int i = 0; i < 32; i++)
+      map_write(8'(i), 4'($urandom_range(15, 1)));
+    delay_min           = 20;
+    delay_max           = 60;
+    long_delay_permille = 31;
+    long_delay_min      = 140;
+    long_delay_max      = 170;
+    lose_permille       = 2;
+    offer_permille      = 1000;
+    generated           = 0;
+    generate_limit      = 0;
+    generator_on        = 1'b1;
+    wait_cycles(1500);
+    start_count = accepted_total;
+    start_ns    = $realtime;
+    wait_cycles(8000);
+    end_ns = $realtime;
+    rate   = rate_per_us(accepted_total - start_count, start_ns, end_ns);
+    print_figure("replica_mlookups_per_s", longint'($floor(rate)));
+    if (rate < REQUIRED_MLOOKUPS)
+      fail($sformatf("rate with replica maps %0.2f M lookups/s, below %0.0f", rate, REQUIRED_MLOOKUPS));
+    generator_on        = 1'b0;
+    long_delay_permille = 0;
+    lose_permille       = 0;
+    wait_finished(12000, "sustained traffic with replica maps");
+    end_phase("sustained traffic with replica maps");
+
+    // Latencies, one lookup at a time, every third one lost once
+    max_request_latency = 0;
+    max_result_latency  = 0;
+    check_latency       = 1'b1;
+    for (int i = 0; i < 12; i++) begin
+      send(8'($urandom_range(31, 0)), make_plan_word(30, (i % 3 == 0) ? 1 : 0, 0, 1'b0, 1'b0), tag);
+      wait_finished(6000, "latency with replica maps");
+      wait_cycles(20);
+    end
+    check_latency = 1'b0;
+    print_figure("replica_latency_request_issue", max_request_latency);
+    print_figure("replica_latency_result_response", max_result_latency);
+    map_clear();
+    end_phase("latency with replica maps");
+  endtask
+
+  task automatic phase_core_reset();
+    int tag;
+    int parked[4];
+
+    reg_write(ADDRESS_RETRY_LIMIT, 32'hF);
+    set_hold(4'b1111);
+    map_write(table_of(1, 1), 4'b1000);
+    parked = '{2, 1, 1, 0};
+    for (int k = 0; k < 4; k++)
+      for (int n = 0; n < parked[k]; n++)
+        send(table_of(k, 7), quick_plan(), tag);
+    send(table_of(1, 1), quick_plan(), tag);
+    expected_link[tag] = 3;
+    wait_issues(tag, 2, "counts before a core reset");
+    freeze();
+    check_outstanding_counts("before a core reset");
+
+    // Held answers leave during the drain and are dropped
+    core_reset(4);
+    release_all();
+    wait_ready();
+    for (int k = 0; k < 4; k++)
+      reg_expect(ADDRESS_OUTSTANDING_0 + 10'(k), 32'd0, "after a core reset");
+    reg_expect(ADDRESS_OUTSTANDING, 32'd0, "after a core reset");
+    reg_expect(ADDRESS_REPLICA_MAP + 10'(table_of(1, 1)), 32'd0, "after a core reset");
+    reg_expect(ADDRESS_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET), "after a core reset");
+    wait_cycles(200);
+
+    // The counts start again from zero
+    replica_settings();
+    map_write(table_of(1, 1), 4'b1000);
+    hold_banks[1] = 4'b1111;
+    send(table_of(1, 1), quick_plan(), tag);
+    expected_link[tag]   = 3;
+    expected_status[tag] = status_word(1, 3, 0);
+    wait_finished(4000, "after a core reset");
+    release_all();
+    map_clear();
+    end_phase("core reset with counts");
+  endtask
+
+  task automatic test_replica();
+    replica_run = 1'b1;
+    table_span  = 32;
+    start_up();
+    replica_registers();
+    replica_settings();
+    wait_ready();
+
+    phase_slowed();
+    phase_ties();
+    phase_crc();
+    phase_abandons();
+    phase_withdrawn();
+    phase_rewrites();
+    phase_zero_map();
+    phase_model_cases();
+    phase_sustained();
+    phase_full_queue();
+    phase_core_reset();
+  endtask
+
+  // ------------------------------------------------------------------------
   // Watchdog and verdict
   // ------------------------------------------------------------------------
 
@@ -2253,6 +3293,7 @@
       "latency":         watchdog_us = 60.0;
       "cases":           watchdog_us = 250.0;
       "review":          watchdog_us = 100.0;
+      "replica":         watchdog_us = 600.0;
       default:           watchdog_us = 10.0;
     endcase
 
@@ -2267,6 +3308,7 @@
       "latency":         test_latency();
       "cases":           test_cases();
       "review":          test_review();
+      "replica":         test_replica();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/olt_tb_coprocessor.sv b/tb/olt_tb_coprocessor.sv
--- a/tb/olt_tb_coprocessor.sv
+++ b/tb/olt_tb_coprocessor.sv
@@ -69,7 +69,6 @@
 
   logic [31:0] plans       [logic [159:0]];
   int          plan_epochs [logic [159:0]];
-  int          issue_counts[logic [159:0]];
 
   answer_t     scheduled[$];
   answer_t     ready[$];
@@ -152,8 +151,8 @@
       return;
 
     plan  = plans[key];
-    count = issue_counts[key];
-    issue_counts[key] = count + 1;
+    count = olt_tb_report::key_issues[key];
+    olt_tb_report::key_issues[key] = count + 1;
     delay = (plan[15:0] == 16'd0) ? 1 : int'(plan[15:0]);
     lose  = int'(plan[19:16]);
     bad   = int'(plan[23:20]);
@@ -210,7 +209,7 @@
     if (plan_valid) begin
       plans[plan_key]        = plan_word;
       plan_epochs[plan_key]  = epoch;
-      issue_counts[plan_key] = 0;
+      olt_tb_report::key_issues[plan_key] = 0;
     end
 
     if (!rst_n) begin
diff -ruN a/tb/olt_tb_report.sv b/tb/olt_tb_report.sv
--- a/tb/olt_tb_report.sv
+++ b/tb/olt_tb_report.sv
@@ -11,6 +11,10 @@
   bit finished;
   int counts[string];
 
+  // Issues of each key over all four endpoints, so that a lookup moved to a
+  // replica keeps its place in its plan
+  int key_issues[logic [159:0]];
+
   // Numbers and hex values are masked, so repeats of one check count together
   function automatic string kind_of(input string text);
     string result;
