ECO 1, testbench: the read-latency bound checked on every fetch, the read_age run in place of retry_order (whose sequence now runs in retry), the data array's own bench, and a bench of the partition's vertex ports for sign-off. Apply with patch -p1 to a copy of the sources.
--- a/tb/batna_vrc_tb.sv
+++ b/tb/batna_vrc_tb.sv
@@ -331,6 +331,8 @@
   int          key_dispatch_open [logic [31:0]];
   int          key_dispatches [logic [31:0]];
   logic [9:0]  fetch_order [4][$];
+  longint      fetch_accepted [4][$];
+  int          fetch_ahead [4][$];
   int          bank_open [4];
   int          bank_peak [4];
   logic        select_current;
@@ -351,6 +353,10 @@
   longint      last_progress;
   int          probe_count;
   int          probe_latency_max;
+  int          fetch_latency_max;
+  int          fetch_latency_ahead;
+  int          fetch_margin_min;
+  int          fetch_late;
   int          ready_rise_transfers [3];
 
   // Ready history and reset tracking
@@ -401,6 +407,8 @@
     key_dispatches.delete();
     for (int bank = 0; bank < 4; bank++) begin
       fetch_order[bank].delete();
+      fetch_accepted[bank].delete();
+      fetch_ahead[bank].delete();
       bank_open[bank] = 0;
     end
     select_current = 1'b0;
@@ -410,6 +418,26 @@
     return $sformatf("%08x (patch %0d u %03x v %03x)", key, key[31:24], key[23:12], key[11:0]);
   endfunction
 
+  // Only the first late fetch is an error of its own, so that a run with many
+  // still ends and prints its figures.
+  task automatic check_fetch_latency(logic [9:0] index, int latency, int ahead);
+    if (trace)
+      $display("trace %0d fetch %03x took %0d cycles with %0d ahead, bound %0d", cycle, index, latency, ahead,
+               fetch_latency_bound(ahead));
+    if (latency > fetch_latency_max) begin
+      fetch_latency_max = latency;
+      fetch_latency_ahead = ahead;
+    end
+    if (fetch_latency_bound(ahead) - latency < fetch_margin_min)
+      fetch_margin_min = fetch_latency_bound(ahead) - latency;
+    if (latency > fetch_latency_bound(ahead)) begin
+      fetch_late++;
+      if (fetch_late == 1)
+        fail($sformatf("fetch of index %03x took %0d cycles with %0d fetches ahead, bound %0d",
+                       index, latency, ahead, fetch_latency_bound(ahead)));
+    end
+  endtask
+
   task automatic watch_fetch();
     for (int lane = 0; lane < 2; lane++) begin
       if (fr_valid[lane] && fr_ready[lane]) begin
@@ -417,6 +445,9 @@
         index = fr_index[10 * lane +: 10];
         if (index_holds[index] == 0)
           fail($sformatf("bench fetched index %03x that it does not hold", index));
+        fetch_ahead[index[9:8]].push_back(fetch_order[0].size() + fetch_order[1].size() +
+                                          fetch_order[2].size() + fetch_order[3].size());
+        fetch_accepted[index[9:8]].push_back(cycle);
         fetch_order[index[9:8]].push_back(index);
         fetches_total++;
         last_progress = cycle;
@@ -435,9 +466,14 @@
           fail($sformatf("fetch response for index %03x with no request open in bank %0d", index, index[9:8]));
         end else begin
           logic [9:0] oldest;
+          int         latency;
+          int         ahead;
           oldest = fetch_order[index[9:8]].pop_front();
+          latency = int'(cycle - fetch_accepted[index[9:8]].pop_front());
+          ahead = fetch_ahead[index[9:8]].pop_front();
           if (oldest != index)
             fail($sformatf("bank %0d answered index %03x before the older request %03x", index[9:8], index, oldest));
+          check_fetch_latency(index, latency, ahead);
         end
         if (index_holds[index] == 0) begin
           fail($sformatf("fetch response for index %03x that assembly does not hold", index));
@@ -1663,6 +1699,89 @@
     end
   endtask
 
+  // Write-backs reach one bank on every second cycle while primitive assembly
+  // has fetches of that bank waiting. In one of the first two rounds the writes
+  // take every cycle of the bank's read turn. In the third they come in pairs
+  // of cycles, as the credits allow when both lanes name the bank. The written
+  // slots held other vertices before and are fetched as soon as their rows
+  // leave, while later writes still wait. Each bank gets its three rounds in
+  // turn, and its own figures.
+  task automatic test_read_age();
+    logic [31:0] warm [$];
+    logic [31:0] resident [$];
+    logic [31:0] fresh [$];
+    longint      rows_goal;
+    int          latency_max;
+    int          latency_ahead;
+    int          margin_min;
+    friendly_knobs();
+    shader_latency_min = 1;
+    shader_latency_max = 1;
+    release_min = 4;
+    release_max = 4;
+    latency_max = fetch_latency_max;
+    latency_ahead = fetch_latency_ahead;
+    margin_min = fetch_margin_min;
+
+    for (int bank = 0; bank < 4; bank++) begin
+      fetch_latency_max = 0;
+      fetch_latency_ahead = 0;
+      fetch_margin_min = 1000000;
+      shader_spread = 1'b1;
+      warm.delete();
+      resident.delete();
+      for (int number = 0; number < 16; number++) begin
+        warm.push_back(key_at(1'b0, 2'(bank), 6'(8 + number / 4), 24'h0a1000 + 24'(number)));
+        resident.push_back(key_at(1'b0, 2'(bank), 6'(number / 4), 24'h0b1000 + 24'(number)));
+      end
+      push_references(warm);
+      push_references(resident);
+      drain();
+
+      for (int round = 0; round < 3; round++) begin
+        fresh.delete();
+        for (int number = 0; number < 16; number++)
+          fresh.push_back(key_at(1'b0, 2'(bank), 6'(number / 4), 24'h0c1000 + 24'(round * 16 + number)));
+
+        // fetches of the warm keys wait in assembly, misses at the shader
+        assembly_fetch_percent = 0;
+        shader_hold = 1'b1;
+        rows_goal = rows_delivered + 4;
+        push_references(warm);
+        push_references(fresh);
+        wait_rows_delivered(rows_goal);
+        while (shader_outstanding < 16)
+          @(negedge clk);
+        wait_cycles(4);
+
+        // Banks 2 and 3 read on odd cycles, so their rounds start on the
+        // other parity to meet the writes as banks 0 and 1 do.
+        while (cycle % 2 != longint'((round + bank / 2) % 2))
+          @(negedge clk);
+
+        assembly_fetch_percent = 100;
+        shader_spread = round < 2;
+        shader_hold = 1'b0;
+        drain();
+      end
+
+      $display("read_age bank %0d: longest fetch %0d cycles with %0d fetches ahead, least margin %0d cycles",
+               bank, fetch_latency_max, fetch_latency_ahead, fetch_margin_min);
+      if (fetch_latency_max > latency_max) begin
+        latency_max = fetch_latency_max;
+        latency_ahead = fetch_latency_ahead;
+      end
+      if (fetch_margin_min < margin_min)
+        margin_min = fetch_margin_min;
+    end
+
+    fetch_latency_max = latency_max;
+    fetch_latency_ahead = latency_ahead;
+    fetch_margin_min = margin_min;
+    $display("FIGURE fetch_latency_max %0d", fetch_latency_max);
+    $display("FIGURE fetch_margin_min %0d", fetch_margin_min);
+  endtask
+
   // One cycle of releases named by the bench
   task automatic release_lanes(logic [3:0] valid, logic [39:0] index);
     direct_valid = valid;
@@ -1965,6 +2084,10 @@
     last_progress = 0;
     probe_count = 0;
     probe_latency_max = 0;
+    fetch_latency_max = 0;
+    fetch_latency_ahead = 0;
+    fetch_margin_min = 1000000;
+    fetch_late = 0;
     ready_rise_transfers = '{0, 0, 0};
     pa_ready_d1 = 1'b0;
     pa_ready_d2 = 1'b0;
@@ -2009,11 +2132,14 @@
         test_slot_wrap();
       end
       "miss_storm": test_miss_storm();
-      "retry": test_retry();
+      "retry": begin
+        test_retry();
+        test_retry_order();
+      end
       "reuse": test_reuse();
       "wb_spread": test_wb_spread();
       "backlog": test_backlog();
-      "retry_order": test_retry_order();
+      "read_age": test_read_age();
       "every_slot": test_every_slot();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2028,6 +2154,11 @@
     if (flush_count > 0)
       $display("flushes %0d, longest wait for pt_ready after the last row and write-back %0d cycles",
                flush_count, flush_wait_max);
+    if (fetches_total > 0)
+      $display("longest fetch %0d cycles with %0d fetches ahead, least margin to the bound %0d cycles",
+               fetch_latency_max, fetch_latency_ahead, fetch_margin_min);
+    if (fetch_late > 1)
+      fail($sformatf("%0d fetches took longer than the bound", fetch_late));
     if (flush_pending)
       fail("a flush word was accepted and pt_ready never rose again");
     if (release_errors > 0)
--- /dev/null
+++ b/tests/bank_data/bank_data_test.sv
@@ -0,0 +1,343 @@
+// Data array of one bank against a model of its slots, under the partition's credit and turn rules
+module bank_data_test;
+
+  localparam int CYCLES = 40000;
+  localparam int RESET_CYCLES = 8;
+  localparam int MODE_CYCLES = 500;
+
+  // Cycles from vd_valid or rr_valid to the next write or read on that credit. The top takes three and
+  // four, and the bench also reuses credits sooner, as the partition ports allow.
+  localparam int WRITE_CREDIT_DELAY = 3;
+  localparam int READ_CREDIT_DELAY = 4;
+
+  // Partition timing: a write is reported at most two cycles after it reaches the bank, and a read that
+  // finds the queue empty is answered within eight, each read still open adding six
+  localparam int WRITE_BOUND = 2;
+  localparam int READ_BOUND_ALONE = 8;
+  localparam int READ_BOUND_STEP = 6;
+
+  // A read reaches the head of the queue in the cycle after it arrives at the earliest, and after four
+  // cycles there it may go ahead of a pending write, so never before the fifth cycle
+  localparam int READ_FIRST_WAIT = 5;
+
+  logic         clk;
+  logic         reset_n;
+  logic         write_valid;
+  logic [7:0]   write_slot;
+  logic [255:0] write_vertex;
+  logic         read_valid;
+  logic [7:0]   read_slot;
+  logic         read_turn;
+  logic         data_write;
+  logic [7:0]   data_slot;
+  logic         vd_valid;
+  logic [7:0]   vd_slot;
+  logic         rr_valid;
+  logic [7:0]   rr_slot;
+  logic [255:0] rr_data;
+
+  vrc_bank_data dut (
+    .clk(clk),
+    .reset_n(reset_n),
+    .scan_en(1'b0),
+    .write_valid(write_valid),
+    .write_slot(write_slot),
+    .write_vertex(write_vertex),
+    .read_valid(read_valid),
+    .read_slot(read_slot),
+    .read_turn(read_turn),
+    .data_write(data_write),
+    .data_slot(data_slot),
+    .vd_valid(vd_valid),
+    .vd_slot(vd_slot),
+    .rr_valid(rr_valid),
+    .rr_slot(rr_slot),
+    .rr_data(rr_data)
+  );
+
+  typedef struct {
+    logic [7:0]   slot;
+    logic [255:0] data;
+    longint       cycle;
+    int           ahead;
+  } request_t;
+
+  // Write timing against the read turn
+  typedef enum int {
+    MODE_RANDOM,
+    MODE_ON_TURN,
+    MODE_FAST,
+    MODE_OFF_TURN
+  } mode_t;
+
+  request_t     writes_open [$];
+  request_t     reads_open [$];
+  request_t     reads_queued [$];
+  longint       write_credit [$];
+  longint       read_credit [$];
+  logic [255:0] slot_data [256];
+  logic         slot_known [256];
+  logic         slot_writing [256];
+  int           slot_reads [256];
+  logic [7:0]   last_written;
+  logic         last_written_valid;
+
+  mode_t        mode;
+  longint       cycle;
+  int           errors;
+  int           seed;
+  bit           stopping;
+  longint       write_count;
+  longint       read_count;
+  longint       waited_writes;
+  longint       behind_buffered;
+  longint       reads_first;
+  int           write_latency_max;
+  int           read_latency_max;
+  int           read_margin_min;
+
+  initial begin
+    clk = 1'b0;
+    forever #0.5 clk = ~clk;
+  end
+
+  task automatic fail(input string message);
+    errors++;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    if (errors >= 8) begin
+      $display("BENCH FAIL bank_data: stopped after %0d errors", errors);
+      $finish;
+    end
+  endtask
+
+  function automatic logic [255:0] random_vertex();
+    logic [255:0] data;
+    for (int word = 0; word < 8; word++)
+      data[32 * word +: 32] = $urandom();
+    return data;
+  endfunction
+
+  // A slot with no write open and no read open, or -1
+  function automatic int write_target();
+    int slot;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      slot = $urandom_range(255);
+      if (!slot_writing[slot] && slot_reads[slot] == 0)
+        return slot;
+    end
+    return -1;
+  endfunction
+
+  // A written slot with no write open, often the one reported last, or -1
+  function automatic int read_target();
+    int slot;
+    if (last_written_valid && !slot_writing[last_written] && $urandom_range(1) == 0)
+      return int'(last_written);
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      slot = $urandom_range(255);
+      if (slot_known[slot] && !slot_writing[slot])
+        return slot;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit credit_ready(ref longint credits [$]);
+    return credits.size() > 0 && credits[0] <= cycle;
+  endfunction
+
+  // Outputs of the cycle
+  task automatic check_outputs();
+    if (vd_valid) begin
+      if (writes_open.size() == 0) begin
+        fail($sformatf("vd_valid for slot %02x with no write open", vd_slot));
+      end else begin
+        request_t oldest;
+        int       latency;
+        oldest = writes_open.pop_front();
+        latency = int'(cycle - oldest.cycle);
+        if (vd_slot != oldest.slot)
+          fail($sformatf("vd_slot %02x, but the oldest open write is to slot %02x", vd_slot, oldest.slot));
+        if (dut.u_low.u_macro.mem[oldest.slot] !== oldest.data[127:0] ||
+            dut.u_high.u_macro.mem[oldest.slot] !== oldest.data[255:128])
+          fail($sformatf("vd_valid for slot %02x before the macros hold its vertex", oldest.slot));
+        if (latency > write_latency_max)
+          write_latency_max = latency;
+        if (latency > WRITE_BOUND)
+          fail($sformatf("write to slot %02x reported %0d cycles after it arrived", oldest.slot, latency));
+        slot_data[oldest.slot] = oldest.data;
+        slot_known[oldest.slot] = 1'b1;
+        slot_writing[oldest.slot] = 1'b0;
+        last_written = oldest.slot;
+        last_written_valid = 1'b1;
+        write_credit.push_back(cycle + $urandom_range(WRITE_CREDIT_DELAY, 1));
+      end
+    end
+
+    if (rr_valid) begin
+      if (reads_open.size() == 0) begin
+        fail($sformatf("rr_valid for slot %02x with no read open", rr_slot));
+      end else begin
+        request_t oldest;
+        int       latency;
+        int       bound;
+        oldest = reads_open.pop_front();
+        latency = int'(cycle - oldest.cycle);
+        bound = READ_BOUND_ALONE + READ_BOUND_STEP * oldest.ahead;
+        if (rr_slot != oldest.slot)
+          fail($sformatf("rr_slot %02x, but the oldest open read is of slot %02x", rr_slot, oldest.slot));
+        else if (rr_data !== oldest.data)
+          fail($sformatf("read of slot %02x returned data other than its last reported write", oldest.slot));
+        if (latency > read_latency_max)
+          read_latency_max = latency;
+        if (bound - latency < read_margin_min)
+          read_margin_min = bound - latency;
+        if (latency > bound)
+          fail($sformatf("read of slot %02x took %0d cycles with %0d reads ahead, bound %0d", oldest.slot,
+                         latency, oldest.ahead, bound));
+        slot_reads[oldest.slot]--;
+        read_credit.push_back(cycle + $urandom_range(READ_CREDIT_DELAY, 1));
+      end
+    end
+  endtask
+
+  // Inputs of the next cycle, whose read turn is the opposite of this one's
+  task automatic drive_inputs();
+    logic turn;
+    logic write_wanted;
+    int   slot;
+    turn = !read_turn;
+    read_turn <= turn;
+    write_valid <= 1'b0;
+    read_valid <= 1'b0;
+
+    case (mode)
+      MODE_RANDOM: write_wanted = $urandom_range(1) == 0;
+      MODE_ON_TURN: write_wanted = turn;
+      MODE_FAST: write_wanted = 1'b1;
+      default: write_wanted = !turn;
+    endcase
+    if (!stopping && write_wanted && credit_ready(write_credit)) begin
+      slot = write_target();
+      if (slot >= 0) begin
+        request_t write;
+        void'(write_credit.pop_front());
+        write.slot = 8'(slot);
+        write.data = random_vertex();
+        write.cycle = cycle;
+        write.ahead = 0;
+        writes_open.push_back(write);
+        slot_writing[slot] = 1'b1;
+        write_valid <= 1'b1;
+        write_slot <= write.slot;
+        write_vertex <= write.data;
+        write_count++;
+      end
+    end
+
+    if (!stopping && credit_ready(read_credit) && (mode != MODE_RANDOM || $urandom_range(1) == 0)) begin
+      slot = read_target();
+      if (slot >= 0) begin
+        request_t read;
+        void'(read_credit.pop_front());
+        read.slot = 8'(slot);
+        read.data = slot_data[slot];
+        read.cycle = cycle;
+        read.ahead = reads_open.size();
+        reads_open.push_back(read);
+        reads_queued.push_back(read);
+        slot_reads[slot]++;
+        read_valid <= 1'b1;
+        read_slot <= read.slot;
+        read_count++;
+      end
+    end
+  endtask
+
+  always @(negedge clk) begin
+    cycle++;
+    if (reset_n) begin
+      check_outputs();
+      if (cycle % MODE_CYCLES == 0)
+        mode = mode_t'($urandom_range(3));
+      drive_inputs();
+    end
+  end
+
+  // The select, seen once the inputs of the cycle have settled
+  always @(negedge clk) begin
+    #0.25;
+    if (reset_n && write_valid && !(data_write && data_slot == write_slot))
+      waited_writes++;
+    if (reset_n && dut.buffer_push && dut.buffer_valid != 2'b00)
+      behind_buffered++;
+    if (reset_n && dut.read_select) begin
+      request_t read;
+      read = reads_queued.pop_front();
+      if (dut.write_pending) begin
+        reads_first++;
+        if (cycle - read.cycle < READ_FIRST_WAIT)
+          fail($sformatf("read of slot %02x went ahead of a write %0d cycles after it arrived", read.slot,
+                         cycle - read.cycle));
+      end
+    end
+  end
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+    cycle = 0;
+    errors = 0;
+    stopping = 1'b0;
+    mode = MODE_ON_TURN;
+    write_count = 0;
+    read_count = 0;
+    waited_writes = 0;
+    behind_buffered = 0;
+    reads_first = 0;
+    write_latency_max = 0;
+    read_latency_max = 0;
+    read_margin_min = 1000;
+    last_written = '0;
+    last_written_valid = 1'b0;
+    for (int slot = 0; slot < 256; slot++) begin
+      slot_known[slot] = 1'b0;
+      slot_writing[slot] = 1'b0;
+      slot_reads[slot] = 0;
+    end
+    write_credit = '{0, 0};
+    read_credit = '{0, 0, 0, 0};
+    reset_n = 1'b0;
+    write_valid = 1'b0;
+    write_slot = '0;
+    write_vertex = '0;
+    read_valid = 1'b0;
+    read_slot = '0;
+    read_turn = 1'b0;
+
+    repeat (RESET_CYCLES) @(negedge clk);
+    reset_n <= 1'b1;
+    repeat (CYCLES) @(negedge clk);
+    stopping = 1'b1;
+    repeat (100) @(negedge clk);
+
+    if (writes_open.size() != 0)
+      fail($sformatf("%0d writes never reported", writes_open.size()));
+    if (reads_open.size() != 0)
+      fail($sformatf("%0d reads never answered", reads_open.size()));
+    if (waited_writes == 0 || behind_buffered == 0)
+      fail($sformatf("%0d writes waited and %0d went into the buffer behind another, the select went untested",
+                     waited_writes, behind_buffered));
+    $display("bank_data: %0d writes, %0d of them waited, %0d behind another in the buffer", write_count,
+             waited_writes, behind_buffered);
+    $display("bank_data: %0d reads went ahead of a pending write", reads_first);
+    $display("bank_data: %0d reads, longest %0d cycles, least margin to the bound %0d; longest write %0d cycles",
+             read_count, read_latency_max, read_margin_min, write_latency_max);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL bank_data: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tests/bank_vertex/bank_vertex_test.sv
@@ -0,0 +1,526 @@
+// Vertex ports of one bank partition against the partition's cycle timing and the read-age rule
+module bank_vertex_test;
+
+  import vrc_pkg::*;
+
+  localparam int CYCLES = 6000;
+  localparam int RESET_CYCLES = 16;
+  localparam int MODE_CYCLES = 300;
+  localparam int DRAIN_CYCLES = 300;
+  localparam int WATCHDOG_CYCLES = 20000;
+
+  // Partition timing, in cycles after the one in which an input is driven
+  localparam int LOOKUP_RESULT = 3;
+  localparam int WRITE_DONE_FIRST = 2;
+  localparam int WRITE_DONE_LAST = 3;
+  localparam int READ_QUEUED = 2;
+  localparam int READ_RETURN = 2;
+  localparam int READ_BOUND_ALONE = 9;
+  localparam int READ_BOUND_STEP = 6;
+  localparam int READ_AGE_LIMIT = 4;
+
+  // A release must reach the counters after the lookup's own reference
+  localparam int RELEASE_AFTER_RESULT = 8;
+  localparam int RELEASE_SETTLE = 6;
+
+  real          period_ns;
+  logic         clk;
+  logic         rst_n;
+
+  logic         lk_valid;
+  logic [1:0]   lk_lane;
+  logic [5:0]   lk_set;
+  logic [23:0]  lk_tag;
+  logic [2:0]   lk_refs;
+  logic         lk_reissue;
+  logic         lk_flush;
+  logic         lk_retire;
+  logic         lk_sweep;
+  logic         lr_valid;
+  logic [1:0]   lr_lane;
+  logic [1:0]   lr_kind;
+  logic [7:0]   lr_slot;
+  logic         vw_valid;
+  logic [7:0]   vw_slot;
+  logic [255:0] vw_data;
+  logic         vd_valid;
+  logic [7:0]   vd_slot;
+  logic         vr_valid;
+  logic [7:0]   vr_slot;
+  logic         vr_turn;
+  logic         rr_valid;
+  logic [7:0]   rr_slot;
+  logic [255:0] rr_data;
+  logic [3:0]   rl_valid;
+  logic [31:0]  rl_slot;
+  logic [3:0]   scan_out;
+
+  vrc_bank dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .lk_valid(lk_valid),
+    .lk_lane(lk_lane),
+    .lk_set(lk_set),
+    .lk_tag(lk_tag),
+    .lk_refs(lk_refs),
+    .lk_reissue(lk_reissue),
+    .lk_flush(lk_flush),
+    .lk_retire(lk_retire),
+    .lk_sweep(lk_sweep),
+    .lr_valid(lr_valid),
+    .lr_lane(lr_lane),
+    .lr_kind(lr_kind),
+    .lr_slot(lr_slot),
+    .vw_valid(vw_valid),
+    .vw_slot(vw_slot),
+    .vw_data(vw_data),
+    .vd_valid(vd_valid),
+    .vd_slot(vd_slot),
+    .vr_valid(vr_valid),
+    .vr_slot(vr_slot),
+    .vr_turn(vr_turn),
+    .rr_valid(rr_valid),
+    .rr_slot(rr_slot),
+    .rr_data(rr_data),
+    .rl_valid(rl_valid),
+    .rl_slot(rl_slot),
+    .scan_en(1'b0),
+    .scan_in(4'd0),
+    .scan_out(scan_out)
+  );
+
+  typedef struct {
+    logic [7:0]   slot;
+    logic [5:0]   set;
+    logic [1:0]   lane;
+    logic [255:0] data;
+    longint       cycle;
+    longint       reported;
+    int           ahead;
+  } request_t;
+
+  // Write and read timing against the read turn
+  typedef enum int {
+    MODE_RANDOM,
+    MODE_ON_TURN,
+    MODE_FAST,
+    MODE_SPARSE_READS
+  } mode_t;
+
+  request_t     lookups_open [$];
+  request_t     writes_wanted [$];
+  request_t     writes_open [$];
+  request_t     writes_seen [$];
+  request_t     reads_open [$];
+  logic [255:0] slot_data [256];
+  logic         slot_readable [256];
+  int           slot_reads [256];
+  longint       slot_since [256];
+  int           set_busy [64];
+  longint       set_released [64];
+  longint       write_credit [$];
+  longint       read_credit [$];
+  int           lookup_credits;
+  logic [23:0]  next_tag;
+
+  mode_t        mode;
+  longint       cycle;
+  longint       last_select;
+  int           errors;
+  int           seed;
+  bit           traffic;
+  longint       lookups;
+  longint       misses;
+  longint       retires;
+  longint       write_count;
+  longint       read_count;
+  longint       reads_waited;
+  longint       reads_aged;
+  int           read_latency_max;
+
+  initial begin
+    period_ns = 1.0;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    clk = 1'b0;
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  task automatic fail(input string message);
+    errors++;
+    $display("BENCH FAIL cycle %0d: %s", cycle, message);
+    if (errors >= 8) begin
+      $display("BENCH FAIL bank_vertex: stopped after %0d errors", errors);
+      $finish;
+    end
+  endtask
+
+  function automatic logic [255:0] random_vertex();
+    logic [255:0] data;
+    for (int word = 0; word < 8; word++)
+      data[32 * word +: 32] = $urandom();
+    return data;
+  endfunction
+
+  function automatic bit credit_ready(ref longint credits [$]);
+    return credits.size() > 0 && credits[0] <= cycle;
+  endfunction
+
+  // The bank captures vr_turn at the end of the cycle that drives it
+  function automatic bit turn_in(longint at);
+    return ((at - 1) % 2) == 1;
+  endfunction
+
+  // Writes in the bank's input register or buffer during a cycle, each until the cycle before its vd_valid
+  function automatic int writes_pending(longint at);
+    int count;
+    count = 0;
+    foreach (writes_seen[i])
+      if (writes_seen[i].cycle + 1 <= at && (writes_seen[i].reported < 0 || writes_seen[i].reported > at))
+        count++;
+    return count;
+  endfunction
+
+  // First cycle from head in which the read may take the array. The age counts from the cycle in which the
+  // read reaches the head of the queue.
+  function automatic longint read_expected(longint head, output bit waited);
+    waited = 1'b0;
+    for (longint at = head; at < head + 64; at++) begin
+      if (turn_in(at)) begin
+        if (writes_pending(at) == 0 || at - head >= READ_AGE_LIMIT)
+          return at;
+        waited = 1'b1;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A set with a way free of tracker entries and references
+  function automatic int lookup_target();
+    int set;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      set = $urandom_range(63);
+      if (set_busy[set] < 3 && cycle - set_released[set] > RELEASE_SETTLE)
+        return set;
+    end
+    return -1;
+  endfunction
+
+  // A written slot, not yet released
+  function automatic int read_target();
+    int slot;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      slot = $urandom_range(255);
+      if (slot_readable[slot])
+        return slot;
+    end
+    return -1;
+  endfunction
+
+  task automatic check_lookup();
+    if (lr_valid) begin
+      if (lookups_open.size() == 0) begin
+        fail("lr_valid with no lookup open");
+      end else begin
+        request_t lookup;
+        lookup = lookups_open.pop_front();
+        if (cycle != lookup.cycle + LOOKUP_RESULT)
+          fail($sformatf("lookup of set %0d answered %0d cycles after it was sent", lookup.set,
+                         cycle - lookup.cycle));
+        if (lr_lane != lookup.lane)
+          fail($sformatf("lr_lane %0d for a lookup on lane %0d", lr_lane, lookup.lane));
+        if (lr_kind != KIND_MISS) begin
+          fail($sformatf("lookup of a new tag in set %0d with a free way got kind %0d", lookup.set, lr_kind));
+          lookup_credits++;
+          set_busy[lookup.set]--;
+        end else if (lr_slot[7:2] != lookup.set) begin
+          fail($sformatf("miss in set %0d got slot %02x", lookup.set, lr_slot));
+        end else begin
+          request_t write;
+          misses++;
+          write.slot = lr_slot;
+          write.set = lookup.set;
+          write.data = random_vertex();
+          writes_wanted.push_back(write);
+          slot_since[lr_slot] = cycle;
+        end
+      end
+    end
+    if (lk_retire) begin
+      retires++;
+      lookup_credits++;
+      if (retires > misses)
+        fail("lk_retire with no tracker entry allocated");
+    end
+  endtask
+
+  task automatic check_write();
+    if (vd_valid) begin
+      if (writes_open.size() == 0) begin
+        fail($sformatf("vd_valid for slot %02x with no write open", vd_slot));
+      end else begin
+        request_t oldest;
+        oldest = writes_open.pop_front();
+        if (vd_slot != oldest.slot)
+          fail($sformatf("vd_slot %02x, but the oldest open write is to slot %02x", vd_slot, oldest.slot));
+        if (cycle < oldest.cycle + WRITE_DONE_FIRST || cycle > oldest.cycle + WRITE_DONE_LAST)
+          fail($sformatf("write to slot %02x reported %0d cycles after it was sent", oldest.slot,
+                         cycle - oldest.cycle));
+        foreach (writes_seen[i])
+          if (writes_seen[i].reported < 0) begin
+            writes_seen[i].reported = cycle;
+            break;
+          end
+        slot_data[oldest.slot] = oldest.data;
+        slot_readable[oldest.slot] = 1'b1;
+        write_credit.push_back(cycle + $urandom_range(3, 1));
+      end
+    end
+    while (writes_seen.size() > 0 && writes_seen[0].reported >= 0 && writes_seen[0].reported < cycle - 100)
+      void'(writes_seen.pop_front());
+  endtask
+
+  // A read's select is two cycles ahead of its rr_valid. It must be the first cycle of its turn, from the
+  // cycle in which it heads the queue, in which no write is pending or it has waited four cycles.
+  task automatic check_read();
+    if (rr_valid) begin
+      if (reads_open.size() == 0) begin
+        fail($sformatf("rr_valid for slot %02x with no read open", rr_slot));
+      end else begin
+        request_t oldest;
+        longint   select;
+        longint   head;
+        longint   expected;
+        bit       waited;
+        int       latency;
+        int       bound;
+        oldest = reads_open.pop_front();
+        select = cycle - READ_RETURN;
+        head = oldest.cycle + READ_QUEUED;
+        if (last_select + 1 > head)
+          head = last_select + 1;
+        expected = read_expected(head, waited);
+        if (select < expected && writes_pending(select) > 0)
+          fail($sformatf("read of slot %02x went ahead of a waiting write %0d cycles after it was sent", oldest.slot,
+                         select - oldest.cycle));
+        else if (select != expected)
+          fail($sformatf("read of slot %02x took the array in cycle %0d, its turn was cycle %0d", oldest.slot,
+                         select, expected));
+        if (waited && head == oldest.cycle + READ_QUEUED)
+          reads_waited++;
+        if (writes_pending(select) > 0)
+          reads_aged++;
+        last_select = select;
+
+        latency = int'(cycle - oldest.cycle);
+        bound = READ_BOUND_ALONE + READ_BOUND_STEP * oldest.ahead;
+        if (latency > read_latency_max)
+          read_latency_max = latency;
+        if (latency > bound)
+          fail($sformatf("read of slot %02x took %0d cycles with %0d reads ahead, bound %0d", oldest.slot, latency,
+                         oldest.ahead, bound));
+        if (rr_slot != oldest.slot)
+          fail($sformatf("rr_slot %02x, but the oldest open read is of slot %02x", rr_slot, oldest.slot));
+        else if (rr_data !== slot_data[oldest.slot])
+          fail($sformatf("read of slot %02x returned data other than its last write", oldest.slot));
+        slot_reads[oldest.slot]--;
+        read_credit.push_back(cycle + $urandom_range(4, 1));
+      end
+    end
+  endtask
+
+  task automatic drive_inputs();
+    int  set;
+    int  slot;
+    int  lookup_percent;
+    int  read_percent;
+    bit  write_wanted;
+
+    vr_turn <= cycle % 2 == 1;
+    lk_valid <= 1'b0;
+    vw_valid <= 1'b0;
+    vr_valid <= 1'b0;
+    rl_valid <= 4'd0;
+
+    case (mode)
+      MODE_RANDOM: begin
+        write_wanted = $urandom_range(1) == 0;
+        read_percent = 50;
+      end
+      MODE_ON_TURN: begin
+        write_wanted = turn_in(cycle + 1);
+        read_percent = 30;
+      end
+      MODE_FAST: begin
+        write_wanted = 1'b1;
+        read_percent = 100;
+      end
+      default: begin
+        write_wanted = turn_in(cycle + 1) || $urandom_range(3) == 0;
+        read_percent = 8;
+      end
+    endcase
+    lookup_percent = writes_wanted.size() < 4 ? 90 : 30;
+
+    if (traffic && !lk_sweep && lookup_credits > 0 && $urandom_range(99) < lookup_percent) begin
+      set = lookup_target();
+      if (set >= 0) begin
+        request_t lookup;
+        lookup.set = 6'(set);
+        lookup.lane = 2'($urandom_range(3));
+        lookup.cycle = cycle;
+        lookups_open.push_back(lookup);
+        lookup_credits--;
+        set_busy[set]++;
+        lk_valid <= 1'b1;
+        lk_lane <= lookup.lane;
+        lk_set <= lookup.set;
+        lk_tag <= next_tag;
+        lk_refs <= 3'd1;
+        next_tag++;
+        lookups++;
+      end
+    end
+
+    if (write_wanted && writes_wanted.size() > 0 && credit_ready(write_credit)) begin
+      request_t write;
+      void'(write_credit.pop_front());
+      write = writes_wanted.pop_front();
+      write.cycle = cycle;
+      write.reported = -1;
+      writes_open.push_back(write);
+      writes_seen.push_back(write);
+      vw_valid <= 1'b1;
+      vw_slot <= write.slot;
+      vw_data <= write.data;
+      write_count++;
+    end
+
+    if (traffic && credit_ready(read_credit) && $urandom_range(99) < read_percent) begin
+      slot = read_target();
+      if (slot >= 0) begin
+        request_t read;
+        void'(read_credit.pop_front());
+        read.slot = 8'(slot);
+        read.cycle = cycle;
+        read.ahead = reads_open.size();
+        reads_open.push_back(read);
+        slot_reads[slot]++;
+        vr_valid <= 1'b1;
+        vr_slot <= read.slot;
+        read_count++;
+      end
+    end
+
+    // Releases of written slots with no read open
+    for (int lane = 0; lane < 4; lane++) begin
+      slot = $urandom_range(255);
+      if (slot_readable[slot] && slot_reads[slot] == 0 && cycle - slot_since[slot] > RELEASE_AFTER_RESULT) begin
+        slot_readable[slot] = 1'b0;
+        set_busy[slot / 4]--;
+        set_released[slot / 4] = cycle;
+        rl_valid[lane] <= 1'b1;
+        rl_slot[8 * lane +: 8] <= 8'(slot);
+      end
+    end
+  endtask
+
+  always @(negedge clk) begin
+    cycle++;
+    if (rst_n) begin
+      check_lookup();
+      check_write();
+      check_read();
+      if (cycle % MODE_CYCLES == 0)
+        mode = mode_t'($urandom_range(3));
+      drive_inputs();
+    end else begin
+      vr_turn <= cycle % 2 == 1;
+    end
+    if (cycle > WATCHDOG_CYCLES) begin
+      $display("BENCH FAIL bank_vertex: timed out");
+      $finish;
+    end
+  end
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+    cycle = 0;
+    last_select = -1000;
+    errors = 0;
+    traffic = 1'b0;
+    mode = MODE_SPARSE_READS;
+    lookups = 0;
+    misses = 0;
+    retires = 0;
+    write_count = 0;
+    read_count = 0;
+    reads_waited = 0;
+    reads_aged = 0;
+    read_latency_max = 0;
+    lookup_credits = TRACKER_ENTRIES;
+    next_tag = 24'h000100;
+    for (int slot = 0; slot < 256; slot++) begin
+      slot_readable[slot] = 1'b0;
+      slot_reads[slot] = 0;
+      slot_since[slot] = 0;
+    end
+    for (int set = 0; set < 64; set++) begin
+      set_busy[set] = 0;
+      set_released[set] = -1000;
+    end
+    write_credit = '{0, 0};
+    read_credit = '{0, 0, 0, 0};
+    rst_n = 1'b0;
+    lk_valid = 1'b0;
+    lk_lane = '0;
+    lk_set = '0;
+    lk_tag = '0;
+    lk_refs = '0;
+    lk_reissue = 1'b0;
+    lk_flush = 1'b0;
+    vw_valid = 1'b0;
+    vw_slot = '0;
+    vw_data = '0;
+    vr_valid = 1'b0;
+    vr_slot = '0;
+    vr_turn = 1'b0;
+    rl_valid = '0;
+    rl_slot = '0;
+
+    repeat (RESET_CYCLES) @(negedge clk);
+    rst_n <= 1'b1;
+    @(negedge clk);
+    while (lk_sweep)
+      @(negedge clk);
+    traffic = 1'b1;
+    repeat (CYCLES) @(negedge clk);
+    traffic = 1'b0;
+    repeat (DRAIN_CYCLES) @(negedge clk);
+
+    if (lookups_open.size() != 0 || writes_wanted.size() != 0 || writes_open.size() != 0)
+      fail($sformatf("%0d lookups, %0d writes to send and %0d writes open at the end", lookups_open.size(),
+                     writes_wanted.size(), writes_open.size()));
+    if (reads_open.size() != 0)
+      fail($sformatf("%0d reads never answered", reads_open.size()));
+    if (lookup_credits != TRACKER_ENTRIES)
+      fail($sformatf("%0d of %0d tracker credits home at the end", lookup_credits, TRACKER_ENTRIES));
+    if (reads_waited == 0 || reads_aged == 0)
+      fail($sformatf("%0d reads waited behind a write and %0d went ahead of one, the read age went untested",
+                     reads_waited, reads_aged));
+    $display("bank_vertex: %0d lookups, %0d misses, %0d retired, %0d writes", lookups, misses, retires,
+             write_count);
+    $display("bank_vertex: %0d reads, longest %0d cycles, %0d waited behind a write on arrival, %0d went ahead",
+             read_count, read_latency_max, reads_waited, reads_aged);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL bank_vertex: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
--- a/mk/bench.mk
+++ b/mk/bench.mk
@@ -8,7 +8,7 @@
 BENCH_SOURCES := model/vrc_model_pkg.sv $(filter-out tb/batna_vrc_tb.sv,$(wildcard tb/*.sv)) tb/batna_vrc_tb.sv
 
 # A run is a test name, with the seed after a colon
-BENCH_RUNS := workload random:1 random:2 reset flush miss_storm retry reuse wb_spread backlog retry_order every_slot
+BENCH_RUNS := workload random:1 random:2 reset flush miss_storm retry reuse wb_spread backlog read_age every_slot
 RUN ?= $(BENCH_RUNS)
 
 BENCH_BINARY := $(BENCH_DIR)/obj/Vbatna_vrc_tb
@@ -74,3 +74,132 @@
 	    exit 1; \
 	  fi; \
 	done
+
+# Data array of one bank alone, against a model of its slots: 'make bank-data-test'
+BANK_DATA_DIR ?= build/bank_data
+BANK_DATA_SEEDS := 1 2 3
+BANK_DATA_RTL ?= rtl/vrc_clock_gate.sv rtl/vrc_data_ram.sv rtl/vrc_bank_data.sv sim/macros/fakeram_256x128.sv
+BANK_DATA_BENCH ?= tests/bank_data/bank_data_test.sv
+
+.PHONY: bank-data-test bank-data-fault
+
+$(BANK_DATA_DIR)/obj/Vbank_data_test: $(BANK_DATA_RTL) $(BANK_DATA_BENCH) mk/bench.mk
+	@mkdir -p $(BANK_DATA_DIR)
+	verilator --binary --timing -j $(BENCH_JOBS) --top-module bank_data_test \
+	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+	  -Mdir $(BANK_DATA_DIR)/obj -o Vbank_data_test \
+	  $(BANK_DATA_RTL) -v $(BENCH_CELLS) $(BANK_DATA_BENCH) > $(BANK_DATA_DIR)/build.log 2>&1 \
+	  || { tail -40 $(BANK_DATA_DIR)/build.log; exit 1; }
+
+bank-data-test: $(BANK_DATA_DIR)/obj/Vbank_data_test
+	@for seed in $(BANK_DATA_SEEDS); do \
+	  log=$(BANK_DATA_DIR)/seed=$$seed.log; \
+	  $< +seed=$$seed > $$log 2>&1; \
+	  last=$$(grep -v '^- ' $$log | tail -n 1); \
+	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
+	    echo "bank_data seed=$$seed pass"; \
+	    grep '^bank_data:' $$log | sed 's/^/    /'; \
+	  else \
+	    echo "bank_data seed=$$seed FAIL"; \
+	    grep -m 8 "BENCH FAIL\|Error\|Assertion" $$log | sed 's/^/    /'; \
+	    exit 1; \
+	  fi; \
+	done
+
+# Fault cases of the data array bench: each patch breaks a copy of the RTL or feeds the bench a bad input,
+# and the run must fail with the message after the colon, spaces written as +
+BANK_DATA_FAULT_DIR := $(BANK_DATA_DIR)/fault
+BANK_DATA_FAULTS := eco1_report_on_arrival:before+the+macros+hold \
+  eco1_input_first:but+the+oldest+open+write \
+  eco1_read_waiting_slot:Assertion+failed+in+bank_data_test.dut \
+  eco1_age_ignored:reads+ahead,+bound \
+  eco1_age_while_empty:went+ahead+of+a+write
+
+bank-data-fault:
+	@for fault in $(BANK_DATA_FAULTS); do \
+	  case=$${fault%%:*}; \
+	  message=$$(echo $${fault#*:} | tr '+' ' '); \
+	  dir=$(BANK_DATA_FAULT_DIR)/$$case; \
+	  rm -rf $$dir; \
+	  mkdir -p $$dir/rtl $$dir/tests/bank_data; \
+	  cp rtl/*.sv $$dir/rtl/; \
+	  cp $(BANK_DATA_BENCH) $$dir/tests/bank_data/; \
+	  patch -s -d $$dir -p0 < tests/cases/$$case.patch || exit 1; \
+	  $(MAKE) -s -f mk/bench.mk $$dir/obj/Vbank_data_test BANK_DATA_DIR=$$dir \
+	    BANK_DATA_RTL="$(patsubst rtl/%,$$dir/rtl/%,$(BANK_DATA_RTL))" \
+	    BANK_DATA_BENCH=$$dir/$(BANK_DATA_BENCH) || exit 1; \
+	  $$dir/obj/Vbank_data_test +seed=1 > $$dir/run.log 2>&1; \
+	  if grep -v '^- ' $$dir/run.log | tail -n 1 | grep -q "^BENCH PASS"; then \
+	    echo "$$case not caught"; \
+	    exit 1; \
+	  elif grep -q "$$message" $$dir/run.log; then \
+	    echo "$$case caught: $$(grep -m 1 "$$message" $$dir/run.log)"; \
+	  else \
+	    echo "$$case failed, but not with '$$message'"; \
+	    grep -m 4 "BENCH FAIL\|Error" $$dir/run.log | sed 's/^/    /'; \
+	    exit 1; \
+	  fi; \
+	done
+
+# Vertex ports of one bank partition, with the read-age rule: 'make bank-vertex-test'
+BANK_VERTEX_DIR ?= build/bank_vertex
+BANK_VERTEX_SEEDS := 1 2
+BANK_VERTEX_RTL ?= rtl/vrc_pkg.sv rtl/vrc_clock_gate.sv rtl/vrc_tag_ram.sv rtl/vrc_data_ram.sv \
+  rtl/vrc_bank_sweep.sv rtl/vrc_bank_refcount.sv rtl/vrc_bank_tracker.sv rtl/vrc_bank_lookup.sv \
+  rtl/vrc_bank_data.sv rtl/vrc_bank.sv sim/macros/fakeram7_64x28.sv sim/macros/fakeram_256x128.sv
+BANK_VERTEX_BENCH := tests/bank_vertex/bank_vertex_test.sv
+
+.PHONY: bank-vertex-test bank-vertex-fault
+
+$(BANK_VERTEX_DIR)/obj/Vbank_vertex_test: $(BANK_VERTEX_RTL) $(BANK_VERTEX_BENCH) mk/bench.mk
+	@mkdir -p $(BANK_VERTEX_DIR)
+	verilator --binary --timing -j $(BENCH_JOBS) --top-module bank_vertex_test \
+	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+	  -Mdir $(BANK_VERTEX_DIR)/obj -o Vbank_vertex_test \
+	  $(BANK_VERTEX_RTL) -v $(BENCH_CELLS) $(BANK_VERTEX_BENCH) > $(BANK_VERTEX_DIR)/build.log 2>&1 \
+	  || { tail -40 $(BANK_VERTEX_DIR)/build.log; exit 1; }
+
+bank-vertex-test: $(BANK_VERTEX_DIR)/obj/Vbank_vertex_test
+	@for seed in $(BANK_VERTEX_SEEDS); do \
+	  log=$(BANK_VERTEX_DIR)/seed=$$seed.log; \
+	  $< +seed=$$seed > $$log 2>&1; \
+	  last=$$(grep -v '^- ' $$log | tail -n 1); \
+	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
+	    echo "bank_vertex seed=$$seed pass"; \
+	    grep '^bank_vertex:' $$log | sed 's/^/    /'; \
+	  else \
+	    echo "bank_vertex seed=$$seed FAIL"; \
+	    grep -m 8 "BENCH FAIL\|Error\|Assertion" $$log | sed 's/^/    /'; \
+	    exit 1; \
+	  fi; \
+	done
+
+# Fault cases of the data array that the partition's ports must show, each with the message after the colon
+BANK_VERTEX_FAULT_DIR := $(BANK_VERTEX_DIR)/fault
+BANK_VERTEX_FAULTS := eco1_age_while_empty:went+ahead+of+a+waiting+write \
+  eco1_age_ignored:its+turn+was \
+  eco1_input_first:but+the+oldest+open+write
+
+bank-vertex-fault:
+	@for fault in $(BANK_VERTEX_FAULTS); do \
+	  case=$${fault%%:*}; \
+	  message=$$(echo $${fault#*:} | tr '+' ' '); \
+	  dir=$(BANK_VERTEX_FAULT_DIR)/$$case; \
+	  rm -rf $$dir; \
+	  mkdir -p $$dir/rtl; \
+	  cp rtl/*.sv $$dir/rtl/; \
+	  patch -s -d $$dir -p0 < tests/cases/$$case.patch || exit 1; \
+	  $(MAKE) -s -f mk/bench.mk $$dir/obj/Vbank_vertex_test BANK_VERTEX_DIR=$$dir \
+	    BANK_VERTEX_RTL="$(patsubst rtl/%,$$dir/rtl/%,$(BANK_VERTEX_RTL))" || exit 1; \
+	  $$dir/obj/Vbank_vertex_test +seed=1 > $$dir/run.log 2>&1; \
+	  if grep -v '^- ' $$dir/run.log | tail -n 1 | grep -q "^BENCH PASS"; then \
+	    echo "$$case not caught"; \
+	    exit 1; \
+	  elif grep -q "$$message" $$dir/run.log; then \
+	    echo "$$case caught: $$(grep -m 1 "$$message" $$dir/run.log)"; \
+	  else \
+	    echo "$$case failed, but not with '$$message'"; \
+	    grep -m 4 "BENCH FAIL\|Error" $$dir/run.log | sed 's/^/    /'; \
+	    exit 1; \
+	  fi; \
+	done
--- a/designs/batna_vrc.json
+++ b/designs/batna_vrc.json
@@ -62,7 +62,7 @@
       "+test=reuse",
       "+test=wb_spread",
       "+test=backlog",
-      "+test=retry_order",
+      "+test=read_age",
       "+test=every_slot"
     ],
     "timescale": "1ns/1ps"
--- a/designs/vrc_bank.json
+++ b/designs/vrc_bank.json
@@ -63,7 +63,7 @@
       "+test=reuse",
       "+test=wb_spread",
       "+test=backlog",
-      "+test=retry_order",
+      "+test=read_age",
       "+test=every_slot"
     ],
     "timescale": "1ns/1ps"
