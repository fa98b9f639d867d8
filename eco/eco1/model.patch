ECO 1, reference model: the read-latency bound of a fetch. Apply with patch -p1 to a copy of the sources.
--- a/model/vrc_model_pkg.sv
+++ b/model/vrc_model_pkg.sv
@@ -235,4 +235,14 @@
     return data;
   endfunction
 
+  // Fetch latency in cycles from acceptance on fr_ to the response on fd_. A
+  // fetch that finds no other fetch outstanding meets at most one head wait of
+  // the read-age select, and each fetch still outstanding adds one more.
+  localparam int FETCH_LATENCY_ALONE = 13;
+  localparam int FETCH_LATENCY_STEP = 6;
+
+  function automatic int fetch_latency_bound(int outstanding);
+    return FETCH_LATENCY_ALONE + FETCH_LATENCY_STEP * outstanding;
+  endfunction
+
 endpackage
