--- a/model/rx_model_pkg.sv
+++ b/model/rx_model_pkg.sv
@@ -24,6 +24,10 @@
     int dropped_symbols;
     int symbol_count;
 
+    // events since the lane's reset, which no register access clears
+    longint symbols_started;
+    longint symbols_dropped;
+
     // per processed symbol
     longint symbol_end_bit[$];
     longint symbol_start_cycle[$];
@@ -165,6 +169,8 @@
       swap_pending = 0;
       dropped_symbols = 0;
       symbol_count = 0;
+      symbols_started = 0;
+      symbols_dropped = 0;
       sample_count = 0;
       assembling = 0;
       fill = 0;
@@ -200,6 +206,21 @@
       mu_b = (value >> 4) & 15;
     endfunction
 
+    // A read of a counter returns its count and clears it; a write leaves it alone.
+    function int read_symbol_count();
+      int value;
+      value = symbol_count;
+      symbol_count = 0;
+      return value;
+    endfunction
+
+    function int read_dropped_symbols();
+      int value;
+      value = dropped_symbols;
+      dropped_symbols = 0;
+      return value;
+    endfunction
+
     function void request_swap();
       swap_pending = 1;
     endfunction
@@ -239,11 +260,13 @@
       if (started_before && previous_start + 36 > start) start = previous_start + 36;
       if (start > completion + 28) begin
         if (dropped_symbols < 65535) dropped_symbols++;
+        symbols_dropped++;
         return -1;
       end
       started_before = 1;
       previous_start = start;
       symbol_count++;
+      symbols_started++;
       return start;
     endfunction
 
