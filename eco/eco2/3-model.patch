--- a/model/vrc_model_pkg.sv
+++ b/model/vrc_model_pkg.sv
@@ -14,6 +14,11 @@
     return 32'h1 << (24 + position);
   endfunction
 
+  // Key as the block looks it up: the round bit clears u[0] and v[0]
+  function automatic logic [31:0] round_key(logic round, logic [31:0] key);
+    return round ? key & ~(u_bit(0) | v_bit(0)) : key;
+  endfunction
+
   // Row r of matrix s: the key bits whose XOR gives hash bit r
   function automatic logic [31:0] hash_row(logic select, int row);
     logic [31:0] mask;
