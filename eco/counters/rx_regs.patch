--- a/rtl/rx_regs.sv
+++ b/rtl/rx_regs.sv
@@ -78,6 +78,7 @@
   logic [3:0] register_word;
 
   logic register_write;
+  logic register_read;
   logic [31:0] register_rdata;
   logic swap_pending;
   logic active_page;
@@ -130,6 +131,9 @@
 
   assign register_write = (state == DECODE) & in_registers & command_write;
 
+  // A read takes effect only in the cycle of its answer, and not when the bridge has withdrawn it
+  assign register_read = (state == DECODE) & in_registers & ~command_write & command_live & req_valid;
+
   // read the registers
   always_comb begin
     register_rdata = '0;
@@ -327,40 +331,47 @@
     end
   end
 
-  // status and counters; a host clear wins over an event
-  assign clear_dropped_words = register_write & (register_word == DROPPED_WORDS_WORD);
-  assign clear_dropped_symbols = register_write & (register_word == DROPPED_SYMBOLS_WORD);
-  assign clear_symbol_count = register_write & (register_word == SYMBOL_COUNT_WORD);
+  // Clear each counter in the cycle that answers its read. An event in that cycle counts into the
+  // next interval, and an overflow wins over a clear of STATUS, so that no event is lost.
+  assign clear_dropped_words = register_read & (register_word == DROPPED_WORDS_WORD);
+  assign clear_dropped_symbols = register_read & (register_word == DROPPED_SYMBOLS_WORD);
+  assign clear_symbol_count = register_read & (register_word == SYMBOL_COUNT_WORD);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       overflow <= 1'b0;
-    end else if (register_write && register_word == STATUS_WORD && command_wdata[0]) begin
-      overflow <= 1'b0;
     end else if (word_drop_event) begin
       overflow <= 1'b1;
+    end else if (register_write && register_word == STATUS_WORD && command_wdata[0]) begin
+      overflow <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || clear_dropped_words) begin
+    if (rst) begin
       dropped_words <= '0;
+    end else if (clear_dropped_words) begin
+      dropped_words <= 16'(word_drop_event);
     end else if (word_drop_event && dropped_words != '1) begin
       dropped_words <= dropped_words + 1'b1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || clear_dropped_symbols) begin
+    if (rst) begin
       dropped_symbols <= '0;
+    end else if (clear_dropped_symbols) begin
+      dropped_symbols <= 16'(symbol_drop_event);
     end else if (symbol_drop_event && dropped_symbols != '1) begin
       dropped_symbols <= dropped_symbols + 1'b1;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || clear_symbol_count) begin
+    if (rst) begin
       symbol_count <= '0;
+    end else if (clear_symbol_count) begin
+      symbol_count <= 32'(symbol_event);
     end else if (symbol_event) begin
       symbol_count <= symbol_count + 1'b1;
     end
