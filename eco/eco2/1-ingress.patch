--- a/rtl/vrc_ingress.sv
+++ b/rtl/vrc_ingress.sv
@@ -2,7 +2,8 @@
 // queue, and the head entry feeds the hash and the duplicate merge in the next cycle. A configuration
 // word that flushes or changes the hash waits at the head until every lookup has returned and every
 // tracker entry has retired, then sweeps the banks and switches the select. While retried lookups are
-// outstanding, new beats wait and the reissues take the head's place.
+// outstanding, new beats wait and the reissues take the head's place. While the round bit is set, point
+// keys lose u[0] and v[0] at the pins, ahead of the compare and the queue.
 module vrc_ingress (
   input  logic             clk,
   input  logic             rst_n,
@@ -82,6 +83,7 @@
   logic [DEPTH-1:0][3:0][1:0] entry_leader;
   logic [3:0][1:0]         reissue_leader;
   logic [3:0][1:0]         pin_leader;
+  logic [127:0]            pin_key;
   logic [1:0]              write_pointer;
   logic [1:0]              read_pointer;
   logic [1:0]              count;
@@ -106,6 +108,10 @@
   logic                    flush_accept;
   logic                    drain_idle;
 
+  // round
+  logic                    round;
+  logic [127:0]            round_key;
+
   // rows
   logic [7:0]              next_row;
   logic [7:0]              next_row_added;
@@ -118,13 +124,36 @@
   // queue entries, loaded from the pins
   assign accept = pt_valid && pt_ready;
 
+  // A configuration word loads the round bit as it is taken, so the bit applies from the next beat on and
+  // beats already taken keep the keys they were stored with.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      round <= 1'b0;
+    end else if (accept && pt_cfg) begin
+      round <= pt_key[CFG_ROUND];
+    end
+  end
+
+  // u[0] and v[0] cleared
+  always_comb begin
+    round_key = pt_key;
+    for (int i = 0; i < 4; i++) begin
+      round_key[32*i] = pt_key[32*i] && !round;
+      round_key[32*i + 12] = pt_key[32*i + 12] && !round;
+    end
+  end
+
+  // Configuration words are stored whole. The compare takes the rounded keys of every beat, because the
+  // leaders of a configuration beat are never used, and that keeps pt_cfg off its path.
+  assign pin_key = pt_cfg ? pt_key : round_key;
+
   // Duplicate compare at the pins, the lowest equal valid lane leading. The result is stored with the
   // keys, so that only these few bits, not the keys, pass the queue's read mux on the way to the merge.
   for (genvar j = 0; j < 4; j++) begin : gen_compare
     always_comb begin
       pin_leader[j] = 2'(j);
       for (int i = j - 1; i >= 0; i--) begin
-        if (pt_lane[i] && pt_key[32*i +: 32] == pt_key[32*j +: 32]) begin
+        if (pt_lane[i] && round_key[32*i +: 32] == round_key[32*j +: 32]) begin
           pin_leader[j] = 2'(i);
         end
       end
@@ -149,7 +178,7 @@
     always_ff @(posedge entry_clk[e]) begin
       cfg_q <= pt_cfg;
       lane_q <= pt_lane;
-      key_q <= pt_key;
+      key_q <= pin_key;
       leader_q <= pin_leader;
     end
 
