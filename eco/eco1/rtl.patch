ECO 1, RTL: a read that has waited four cycles at the head of a bank's queue takes its turn of the data array ahead of write-back. Apply with patch -p1 to a copy of the sources.
--- a/rtl/vrc_bank_data.sv
+++ b/rtl/vrc_bank_data.sv
@@ -1,7 +1,8 @@
 // Vertex array of one bank, two 256x128 macros side by side that take one write or one
 // read a cycle. A write-back goes from the input register to the macros, or through a
 // two-entry buffer when it cannot go at once. Reads wait in a four-entry queue and use
-// the cycles of their turn that no write takes. Both report completion from registers.
+// the cycles of their turn that no write takes, and once the head read has waited four
+// cycles it takes its next turn ahead of the writes. Both report completion from registers.
 module vrc_bank_data (
   input  logic         clk,
   input  logic         reset_n,
@@ -63,7 +64,9 @@
   // array select
   logic                write_select;
   logic                write_from_buffer;
+  logic                write_pending;
   logic                read_select;
+  logic [2:0]          read_age;
 
   logic [7:0]          array_slot;
   logic [255:0]        array_vertex;
@@ -76,13 +79,25 @@
 
   assign queue_ready = queue_count != 3'd0;
 
-  // Data array select. Write-back has strict priority, so a pending write always takes
-  // the macros and a read goes in its turn only when no write is pending. With this
-  // select the write buffer stays empty. It serves a select that lets a read go first.
+  // Data array select. A read goes in its turn when no write is pending, or when the
+  // head read has waited four cycles (read_age[2]). A write that loses to a read waits
+  // in the buffer and takes the next cycle, which is never a turn of this bank.
   always_comb begin
     write_from_buffer = |buffer_valid;
-    write_select = write_from_buffer || write_valid;
-    read_select = !write_select && read_turn && queue_ready;
+    write_pending = write_from_buffer || write_valid;
+    read_select = read_turn && queue_ready && (read_age[2] || !write_pending);
+    write_select = write_pending && !read_select;
+  end
+
+  // Cycles the head read has waited, held at four
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      read_age <= 3'd0;
+    end else if (read_select || !queue_ready) begin
+      read_age <= 3'd0;
+    end else if (!read_age[2]) begin
+      read_age <= read_age + 3'd1;
+    end
   end
 
   // write source, oldest first
@@ -241,6 +256,12 @@
     if (reset_n && checks_on) begin
       assert (!(buffer_push && (&buffer_valid)));
       assert (!(read_valid && queue_count == 3'd4 && !read_select));
+
+      // A slot whose write still waits is never read, because the top marks it ready only on vd_valid
+      assert (!(read_select && write_valid && write_slot == queue_slot[queue_head]));
+      for (int i = 0; i < 2; i++) begin
+        assert (!(read_select && buffer_valid[i] && buffer_slot[i] == queue_slot[queue_head]));
+      end
     end
   end
 
