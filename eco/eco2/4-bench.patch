--- a/tb/batna_vrc_tb.sv
+++ b/tb/batna_vrc_tb.sv
@@ -13,6 +13,7 @@
   localparam int DISPATCH_PAIRS = 28;
   localparam int RETRY_SETTLE = 20;
   localparam int STALL_LIMIT = 2000;
+  localparam int ROUND_WORD_BOUND = 16;
   localparam int TRACKER_ENTRIES = vrc_pkg::TRACKER_ENTRIES;
 
   // The block registers rst_n twice ahead of its port flops, so its outputs
@@ -336,6 +337,7 @@
   int          bank_open [4];
   int          bank_peak [4];
   logic        select_current;
+  logic        round_current;
   int          epoch;
   longint      epoch_start;
 
@@ -391,6 +393,11 @@
   // Releases that the bench names itself
   logic [9:0]  release_tokens [$];
 
+  // Rows and acceptance cycles kept for the round sequences
+  logic        record;
+  logic [39:0] recorded_index [$];
+  longint      recorded_accept [$];
+
   task automatic clear_scoreboard();
     rows_expected.delete();
     for (int index = 0; index < 1024; index++) begin
@@ -412,6 +419,7 @@
       bank_open[bank] = 0;
     end
     select_current = 1'b0;
+    round_current = 1'b0;
   endtask
 
   function automatic string key_text(logic [31:0] key);
@@ -597,6 +605,8 @@
     end
     row = rows_expected.pop_front();
     rows_delivered++;
+    if (record)
+      recorded_index.push_back(pa_index);
     last_row_cycle = cycle;
     last_row_time = $realtime;
     last_progress = cycle;
@@ -710,6 +720,8 @@
     end
     if (reset_first_accept < 0)
       reset_first_accept = cycle;
+    if (record)
+      recorded_accept.push_back(cycle);
     if (beat.cfg) begin
       logic [31:0] word;
       word = beat.keys[31:0];
@@ -721,9 +733,11 @@
         flush_settled = -1;
       end
       select_current = word[0];
+      round_current = word[2];
     end else if (beat.lanes != 4'b0000) begin
       row.lanes = beat.lanes;
-      row.keys = beat.keys;
+      for (int lane = 0; lane < 4; lane++)
+        row.keys[32 * lane +: 32] = round_key(round_current, beat.keys[32 * lane +: 32]);
       row.select = select_current;
       row.epoch = epoch;
       row.epoch_start = epoch_start;
@@ -1055,6 +1069,9 @@
     int     peak;
     int     busiest;
     friendly_knobs();
+
+    // Integer spacing puts every point on a multiple of 128 codes, so the round bit changes no key here.
+    push_config(32'h0000_0004);
     for (int patch = 0; patch < patches; patch++)
       push_patch(patch, 16, 8'd0);
     drain();
@@ -1189,6 +1206,210 @@
     drain();
   endtask
 
+  // An even point and its neighbours one code away in v, in u and in both
+  function automatic logic [31:0] neighbour(logic [31:0] key, int number);
+    return key | (number[0] ? v_bit(0) : 32'h0) | (number[1] ? u_bit(0) : 32'h0);
+  endfunction
+
+  function automatic void push_neighbours(logic [31:0] key);
+    push_points(4'b1111, neighbour(key, 1), neighbour(key, 2), neighbour(key, 3), neighbour(key, 0));
+  endfunction
+
+  function automatic int distinct_indices(logic [39:0] index);
+    int count;
+    count = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      logic seen;
+      seen = 1'b0;
+      for (int other = 0; other < lane; other++) begin
+        if (index[10 * other +: 10] == index[10 * lane +: 10])
+          seen = 1'b1;
+      end
+      if (!seen)
+        count++;
+    end
+    return count;
+  endfunction
+
+  function automatic int dispatches_of(logic [31:0] key);
+    return key_dispatches.exists(key) ? key_dispatches[key] : 0;
+  endfunction
+
+  // Even points whose neighbour groups take sets of their own, so that no group evicts another
+  task automatic choose_even_points(int first_patch, output logic [31:0] even [8]);
+    logic [7:0] place [8];
+    for (int number = 0; number < 8; number++) begin
+      even[number] = grid_key(first_patch + number, 3 * number % 16, 5 * number % 16);
+      place[number] = index_place(1'b0, even[number]);
+      for (int other = 0; other < number; other++) begin
+        if (place[other] == place[number])
+          fail($sformatf("even points %0d and %0d share bank and set", other, number));
+      end
+    end
+  endtask
+
+  // Each of the four lanes of a beat holds one of the neighbours of an even point. With the round bit
+  // clear they are four keys, and with it set they merge into the even point's.
+  task automatic test_round_merge();
+    logic [31:0] even [8];
+    int          clear_indices;
+    int          set_indices;
+    int          again_indices;
+    int          clear_dispatches;
+    int          set_dispatches;
+    int          again_dispatches;
+    friendly_knobs();
+    choose_even_points(30, even);
+    recorded_index.delete();
+    record = 1'b1;
+
+    // bit clear: rows 0 to 3
+    for (int number = 0; number < 4; number++)
+      push_neighbours(even[number]);
+    drain();
+    clear_indices = 0;
+    clear_dispatches = 0;
+    for (int number = 0; number < 4; number++) begin
+      clear_indices += distinct_indices(recorded_index[number]);
+      for (int lane = 0; lane < 4; lane++)
+        clear_dispatches += dispatches_of(neighbour(even[number], lane));
+    end
+    if (clear_indices != 16 || clear_dispatches != 16)
+      fail($sformatf("16 neighbours with the round bit clear got %0d indices and %0d dispatches",
+                     clear_indices, clear_dispatches));
+
+    // bit set: fresh groups in rows 4 to 7, the same groups mixed over one beat in row 8, and an old group
+    // in row 9
+    push_config(32'h0000_0004);
+    for (int number = 4; number < 8; number++)
+      push_neighbours(even[number]);
+    push_points(4'b1111, neighbour(even[4], 3), neighbour(even[5], 1), neighbour(even[6], 2), even[7]);
+    push_neighbours(even[0]);
+    drain();
+    set_indices = 0;
+    set_dispatches = 0;
+    for (int number = 4; number < 8; number++) begin
+      set_indices += distinct_indices(recorded_index[number]);
+      for (int lane = 0; lane < 4; lane++)
+        set_dispatches += dispatches_of(neighbour(even[number], lane));
+      if (dispatches_of(even[number]) != 1)
+        fail($sformatf("even point %s dispatched %0d times", key_text(even[number]), dispatches_of(even[number])));
+      if (recorded_index[8][10 * (number - 4) +: 10] != recorded_index[number][9:0])
+        fail($sformatf("a neighbour of %s in a later beat got index %03x, not %03x", key_text(even[number]),
+                       recorded_index[8][10 * (number - 4) +: 10], recorded_index[number][9:0]));
+    end
+    if (set_indices != 4 || set_dispatches != 4)
+      fail($sformatf("16 neighbours with the round bit set got %0d indices and %0d dispatches",
+                     set_indices, set_dispatches));
+    if (recorded_index[9] != {4{recorded_index[0][39:30]}})
+      fail($sformatf("the neighbours of %s, cached apart, got indices %010x with the round bit set, not all %03x",
+                     key_text(even[0]), recorded_index[9], recorded_index[0][39:30]));
+
+    // bit clear again: the even point keeps its index and its neighbours are shaded
+    push_config(32'h0000_0000);
+    push_neighbours(even[4]);
+    drain();
+    again_indices = distinct_indices(recorded_index[10]);
+    again_dispatches = 0;
+    for (int lane = 0; lane < 4; lane++)
+      again_dispatches += dispatches_of(neighbour(even[4], lane));
+    if (again_indices != 4 || again_dispatches != 4 || recorded_index[10][39:30] != recorded_index[4][9:0])
+      fail($sformatf("the neighbours of %s with the round bit cleared again got %0d indices and %0d dispatches",
+                     key_text(even[4]), again_indices, again_dispatches));
+    record = 1'b0;
+
+    $display("FIGURE round_clear_indices %0d", clear_indices);
+    $display("FIGURE round_clear_dispatches %0d", clear_dispatches);
+    $display("FIGURE round_set_indices %0d", set_indices);
+    $display("FIGURE round_set_dispatches %0d", set_dispatches);
+    $display("FIGURE round_again_indices %0d", again_indices);
+    $display("FIGURE round_again_dispatches %0d", again_dispatches - 1);
+  endtask
+
+  // The round bit changes while earlier beats are still in the block, with no flush. Each beat keeps the
+  // bit that was in force when it was taken.
+  task automatic test_round_change();
+    logic [31:0] even [8];
+    logic [31:0] lane_key [4];
+    int          span;
+    int          changes;
+    logic        select_next;
+    friendly_knobs();
+    choose_even_points(40, even);
+
+    // one group, clear, set and clear again in back-to-back beats
+    recorded_index.delete();
+    recorded_accept.delete();
+    record = 1'b1;
+    push_neighbours(even[0]);
+    push_config(32'h0000_0004);
+    push_neighbours(even[0]);
+    push_config(32'h0000_0000);
+    push_neighbours(even[0]);
+    drain();
+    record = 1'b0;
+    span = int'(recorded_accept[4] - recorded_accept[0]);
+    if (span > ROUND_WORD_BOUND)
+      fail($sformatf("five beats around two round words took %0d cycles to enter, bound %0d", span,
+                     ROUND_WORD_BOUND));
+    if (distinct_indices(recorded_index[0]) != 4)
+      fail($sformatf("a beat taken before the round bit was set got indices %010x", recorded_index[0]));
+    if (recorded_index[1] != {4{recorded_index[0][39:30]}})
+      fail($sformatf("a beat taken after the round bit was set got indices %010x, not all %03x",
+                     recorded_index[1], recorded_index[0][39:30]));
+    if (recorded_index[2] != recorded_index[0])
+      fail($sformatf("a beat taken after the round bit was cleared got indices %010x, not %010x",
+                     recorded_index[2], recorded_index[0]));
+    for (int lane = 0; lane < 4; lane++) begin
+      if (dispatches_of(neighbour(even[0], lane)) != 1)
+        fail($sformatf("key %s dispatched %0d times", key_text(neighbour(even[0], lane)),
+                       dispatches_of(neighbour(even[0], lane))));
+    end
+
+    // Random traffic over the neighbour groups with back-pressure, and a word every few beats. Most words
+    // set or clear the round bit alone. Now and then one flushes and picks a matrix, so that words with
+    // bit 0 set also arrive while the round bit is set.
+    stress_knobs();
+    changes = 0;
+    select_next = 1'b0;
+    for (int beat = 0; beat < 800; beat++) begin
+      if (chance(8)) begin
+        if (chance(15)) begin
+          select_next = 1'(random_next());
+          push_config({29'h0, chance(50), 1'b1, select_next});
+        end else begin
+          push_config({29'h0, chance(50), 1'b0, select_next});
+        end
+        changes++;
+        continue;
+      end
+      for (int lane = 0; lane < 4; lane++)
+        lane_key[lane] = neighbour(even[random_below(8)], random_below(4));
+      push_points(4'(random_next() | 1), lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
+    end
+    drain();
+
+    // reset in mid-traffic with the bit set, after which the bit is clear
+    push_config(32'h0000_0004);
+    for (int number = 2; number < 8; number++)
+      push_neighbours(even[number]);
+    wait_source_below(2);
+    apply_reset(RESET_CYCLES);
+    wait_ready();
+    friendly_knobs();
+    record = 1'b1;
+    recorded_index.delete();
+    push_neighbours(even[1]);
+    drain();
+    record = 1'b0;
+    if (distinct_indices(recorded_index[0]) != 4)
+      fail($sformatf("a beat taken after reset got indices %010x, as if the round bit were still set",
+                     recorded_index[0]));
+
+    $display("FIGURE round_change_span %0d", span);
+    $display("FIGURE round_change_words %0d", changes);
+  endtask
+
   task automatic test_miss_storm();
     logic [31:0] lane_key [4];
     int          count;
@@ -2052,6 +2273,7 @@
     stray_active = 1'b0;
     stray_valid = '0;
     stray_index = '0;
+    record = 1'b0;
     direct_valid = '0;
     direct_index = '0;
     flush_pending = 1'b0;
@@ -2130,6 +2352,8 @@
       "flush": begin
         test_flush();
         test_slot_wrap();
+        test_round_merge();
+        test_round_change();
       end
       "miss_storm": test_miss_storm();
       "retry": begin
--- a/mk/bench.mk
+++ b/mk/bench.mk
@@ -203,3 +203,6 @@
 	    exit 1; \
 	  fi; \
 	done
+
+# Fault cases of the round bit (ECO 2), whose sequences run in the flush run
+BENCH_FAULTS += eco2_round_ignored:flush eco2_round_config:flush eco2_round_reset:flush
