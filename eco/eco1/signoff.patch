ECO 1, sign-off: the write buffer now loads, so its coverage exclusion goes. Apply with patch -p1 to a copy of the sources.
--- a/signoff/batna_vrc.toml
+++ b/signoff/batna_vrc.toml
@@ -82,11 +82,6 @@
 
 # Coverage: code that legal use never reaches
 [[coverage.exclude]]
-module = "vrc_bank_data"
-text = ["if (write_from_buffer) begin", "assign buffer_tail = buffer_valid[buffer_head]", "always_ff @(posedge buffer_gated_clk[i]) begin", "if (buffer_load[i]) begin", "end else if (buffer_pop && buffer_head == 1'(i)) begin", "if (buffer_pop) begin"]
-reason = "Write-back has strict priority over reads, so every write takes the data macros in the cycle it arrives and the two-entry write buffer never loads. The buffer is kept for the read-age select of the first ECO."
-
-[[coverage.exclude]]
 module = "vrc_bank_refcount"
 text = ["assign count_next[slot] = underflow[slot]"]
 reason = "The lookup answers retry when a count plus its references, with the two results still on their way, would pass 63, so a count never saturates. A release of a zero count is a protocol error that the assertion beside the counters reports."
--- a/signoff/vrc_bank.toml
+++ b/signoff/vrc_bank.toml
@@ -56,11 +56,6 @@
 
 # Coverage: code that the partition's legal use never reaches
 [[coverage.exclude]]
-module = "vrc_bank_data"
-text = ["if (write_from_buffer) begin", "assign buffer_tail = buffer_valid[buffer_head]", "always_ff @(posedge buffer_gated_clk[i]) begin", "if (buffer_load[i]) begin", "end else if (buffer_pop && buffer_head == 1'(i)) begin", "if (buffer_pop) begin"]
-reason = "Write-back has strict priority over reads, so every write takes the data macros in the cycle it arrives and the two-entry write buffer never loads. The buffer is kept for the read-age select of the first ECO."
-
-[[coverage.exclude]]
 module = "vrc_bank_refcount"
 text = ["assign count_next[slot] = underflow[slot]"]
 reason = "The lookup answers retry when a count plus its references, with the two results still on their way, would pass 63, so a count never saturates. A release of a zero count is a protocol error that the assertion beside the counters reports."
