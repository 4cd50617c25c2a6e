--- a/tests/unit/rx_host_tb.sv
+++ b/tests/unit/rx_host_tb.sv
@@ -1270,81 +1270,136 @@
     read_expect(16'h0010, 32'd1);
     write_ok(16'h0010, 32'h1);
     read_expect(16'h0010, 32'd0);
-    read_expect(16'h0014, 32'd2);
-    write_ok(16'h0014, 32'h0);
-    write_ok(16'h0018, 32'hFFFF_FFFF);
-    write_ok(16'h001C, 32'h1234);
+
+    // each read cleared its counter
     read_expect(16'h0014, 32'd0);
     read_expect(16'h0018, 32'd0);
     read_expect(16'h001C, 32'd0);
+
+    // writes of any value leave the counters alone
+    sym_start_requests = 2;
+    sym_dropped_requests = 2;
+    word_dropped_requests = 1;
+    guard = 0;
+    while ((sym_start_requests > 0 || sym_dropped_requests > 0 || word_dropped_requests > 0) && guard < 1000) begin
+      hclk_cycles(1);
+      guard++;
+    end
+    hclk_cycles(4);
+    write_ok(16'h0014, 32'h0);
+    write_ok(16'h0018, 32'hFFFF_FFFF);
+    write_ok(16'h001C, 32'h1234);
+    write_ok(16'h0010, 32'hFFFF_FFFE);
+    read_expect(16'h001C, 32'd2);
+    read_expect(16'h0018, 32'd2);
+    read_expect(16'h0014, 32'd1);
+    read_expect(16'h0010, 32'd1);
+    write_ok(16'h0010, 32'h1);
+    read_expect(16'h0010, 32'd0);
     end_test();
   endtask
 
-  // Fire events in every cycle around a clearing write: the clear must win
-  // in the cycle they meet.
+  // Fire events in every cycle around clearing reads: an event in the cycle of the read counts
+  // after it, and an overflow in the cycle of a STATUS write of 1 stays.
   int clear_meetings = 0;
   int clear_losses = 0;
+  int status_meetings = 0;
+  int status_losses = 0;
 
   always @(posedge region_clk[REGION_CONTROL]) begin
     if (!rx_rst) begin
       if (u_regs.clear_symbol_count && u_regs.symbol_event) begin
         clear_meetings++;
         #1;
-        if (u_regs.symbol_count != '0) begin
+        if (u_regs.symbol_count != 32'd1) begin
           clear_losses++;
         end
       end
       if (u_regs.clear_dropped_symbols && u_regs.symbol_drop_event) begin
         clear_meetings++;
         #1;
-        if (u_regs.dropped_symbols != '0) begin
+        if (u_regs.dropped_symbols != 16'd1) begin
           clear_losses++;
         end
       end
       if (u_regs.clear_dropped_words && u_regs.word_drop_event) begin
         clear_meetings++;
         #1;
-        if (u_regs.dropped_words != '0) begin
+        if (u_regs.dropped_words != 16'd1) begin
           clear_losses++;
         end
       end
+      if (u_regs.register_write && u_regs.register_word == 4'd4 && u_regs.command_wdata[0]
+          && u_regs.word_drop_event) begin
+        status_meetings++;
+        #1;
+        if (!u_regs.overflow) begin
+          status_losses++;
+        end
+      end
     end
   end
 
+  // Read each counter again and again while its events come every other cycle, write it and
+  // STATUS between the reads, and add up what the reads return.
   task automatic test_clear_wins();
     logic resp;
     logic [31:0] rdata;
-    begin_test("host clear wins over a counter event");
+    longint sums [3];
+    int issued [3];
+    logic [15:0] addresses [3];
+    begin_test("clearing read against a counter event");
+    addresses = '{16'h001C, 16'h0018, 16'h0014};
     clear_meetings = 0;
     clear_losses = 0;
+    status_meetings = 0;
+    status_losses = 0;
+    foreach (addresses[k]) read_expect(addresses[k], 32'd0);
     sym_start_spacing = 2;
     sym_start_requests = 100000;
     sym_dropped_requests = 100000;
     word_dropped_requests = 100000;
+    sums = '{0, 0, 0};
     hclk_cycles(10);
     for (int i = 0; i < 20; i++) begin
-      write_ok(16'h001C, 32'h0);
-      write_ok(16'h0018, 32'h0);
-      write_ok(16'h0014, 32'h0);
+      foreach (addresses[k]) begin
+        single(addresses[k], 1'b0, '0, resp, rdata);
+        check(!resp, "counter read answered ERROR");
+        sums[k] += 64'(rdata);
+        write_ok(addresses[k], 32'(i));
+      end
+      write_ok(16'h0010, 32'h1);
       hclk_cycles($urandom_range(3, 0));
     end
-    single(16'h001C, 1'b0, '0, resp, rdata);
-    check(!resp && rdata > 0, $sformatf("symbol count not counting after its clear (resp %0d, %0d)", resp, rdata));
+
+    // stop the events, then read what is left
+    issued = '{100000 - sym_start_requests, 100000 - sym_dropped_requests, 100000 - word_dropped_requests};
     sym_start_requests = 0;
     sym_dropped_requests = 0;
     word_dropped_requests = 0;
     hclk_cycles(4);
-    $display("  %0d of 60 clears met an event", clear_meetings);
-    check(clear_meetings > 5, "too few clears met an event");
-    check(clear_losses == 0, "an event won over a clear");
-    write_ok(16'h001C, 32'h0);
-    write_ok(16'h0018, 32'h0);
-    write_ok(16'h0014, 32'h0);
+    foreach (addresses[k]) begin
+      single(addresses[k], 1'b0, '0, resp, rdata);
+      sums[k] += 64'(rdata);
+      $display("  %04h: reads add up to %0d for %0d events", addresses[k], sums[k], issued[k]);
+      check(sums[k] == longint'(issued[k]), $sformatf("reads of %04h add up to %0d, %0d events", addresses[k],
+                                                       sums[k], issued[k]));
+    end
+    read_expect(16'h0010, 32'd1);
+    write_ok(16'h0010, 32'h1);
+    $display("  %0d of 60 counter clears met an event, %0d of 20 STATUS clears met a drop", clear_meetings,
+             status_meetings);
+    check(clear_meetings > 5, "too few counter clears met an event");
+    check(clear_losses == 0, "an event in the cycle of a counter clear was lost");
+    check(status_meetings > 0, "no STATUS clear met a drop");
+    check(status_losses == 0, "a drop in the cycle of a STATUS clear left overflow at 0");
     end_test();
   endtask
 
   task automatic test_saturation();
     int guard;
+    logic resp;
+    logic [31:0] rdata;
     begin_test("dropped counters saturate, symbol counter wraps");
     write_ok(16'h0000, 32'h1);
     sym_start_spacing = 30;
@@ -1360,9 +1415,56 @@
     hclk_cycles(4);
     read_expect(16'h0018, 32'hFFFF);
     read_expect(16'h0014, 32'hFFFF);
-    write_ok(16'h0018, 32'h0);
-    write_ok(16'h0014, 32'h0);
     read_expect(16'h0018, 32'h0);
+    read_expect(16'h0014, 32'h0);
+
+    // Read saturated counters while the events go on: the read returns 0xFFFF, and an event in its
+    // cycle is the first of the next count. Symbol starts keep the slicer region open for the drops.
+    sym_start_spacing = 30;
+    sym_start_requests = 100000;
+    sym_dropped_requests = 100000;
+    word_dropped_requests = 100000;
+    for (int i = 0; i < 12; i++) begin
+      @(negedge region_clk[REGION_CONTROL]);
+      force u_regs.dropped_symbols = 16'hFFFF;
+      force u_regs.dropped_words = 16'hFFFF;
+      @(negedge region_clk[REGION_CONTROL]);
+      release u_regs.dropped_symbols;
+      release u_regs.dropped_words;
+      hclk_cycles($urandom_range(3, 0));
+      read_expect((i % 2 == 1) ? 16'h0018 : 16'h0014, 32'hFFFF);
+    end
+    sym_dropped_requests = 0;
+    word_dropped_requests = 0;
+    sym_start_requests = 0;
+    hclk_cycles(4);
+    single(16'h0018, 1'b0, '0, resp, rdata);
+    single(16'h0014, 1'b0, '0, resp, rdata);
+    single(16'h001C, 1'b0, '0, resp, rdata);
+
+    // read at the top of the symbol count, and across its wrap
+    @(negedge region_clk[REGION_CONTROL]);
+    force u_regs.symbol_count = 32'hFFFF_FFFF;
+    @(negedge region_clk[REGION_CONTROL]);
+    release u_regs.symbol_count;
+    read_expect(16'h001C, 32'hFFFF_FFFF);
+    read_expect(16'h001C, 32'h0);
+    sym_start_spacing = 2;
+    sym_start_requests = 100000;
+    for (int i = 0; i < 12; i++) begin
+      @(negedge region_clk[REGION_CONTROL]);
+      force u_regs.symbol_count = 32'hFFFF_FFFE;
+      @(negedge region_clk[REGION_CONTROL]);
+      release u_regs.symbol_count;
+      hclk_cycles($urandom_range(3, 0));
+      single(16'h001C, 1'b0, '0, resp, rdata);
+      check(!resp && (rdata >= 32'hFFFF_FFFE || rdata < 32'd64),
+            $sformatf("symbol count read near its wrap gave %h", rdata));
+    end
+    sym_start_requests = 0;
+    hclk_cycles(4);
+    single(16'h001C, 1'b0, '0, resp, rdata);
+
     // force the counter near its top to see it wrap
     @(negedge region_clk[REGION_CONTROL]);
     force u_regs.symbol_count = 32'hFFFF_FFFE;
@@ -1554,11 +1656,13 @@
   task automatic test_last_edge_pulse();
     int guard;
     int gated_before;
+    logic resp;
+    logic [31:0] rdata;
     begin_test("drop launched at the last slicer edge");
     gated_before = enable_errors;
     quiet_enable_checks = 1'b1;
     write_ok(16'h0000, 32'h1);
-    write_ok(16'h0014, 32'h0);
+    single(16'h0014, 1'b0, '0, resp, rdata);
     write_ok(16'h0010, 32'h1);
     sym_start_spacing = 36;
     sym_start_requests = 1;
@@ -1573,15 +1677,14 @@
     check(!word_dropped, "drop pulse left high by a stopped region");
     read_expect(16'h0014, 32'd1);
     read_expect(16'h0010, 32'd1);
-    read_expect(16'h0014, 32'd1);
+    read_expect(16'h0014, 32'd0);
     // the drop waits one gated edge for its region, as expected here
     check(enable_errors - gated_before == 1,
           $sformatf("%0d gated edges under the drop, expected 1", enable_errors - gated_before));
     enable_errors = gated_before;
     quiet_enable_checks = 1'b0;
-    write_ok(16'h0014, 32'h0);
     write_ok(16'h0010, 32'h1);
-    write_ok(16'h001C, 32'h0);
+    single(16'h001C, 1'b0, '0, resp, rdata);
     write_ok(16'h0000, 32'h0);
     end_test();
   endtask
@@ -1811,6 +1914,81 @@
 
   // hresetn at each quarter cycle of a transfer; an address phase follows
   // in the first cycle after it rises
+  // acknowledges of the register unit, counted on their rising edges
+  int unit_acks = 0;
+  bit unit_ack_seen = 1'b0;
+
+  always @(posedge clk_free) begin
+    if (req_ack === 1'b1 && !unit_ack_seen) begin
+      unit_acks++;
+    end
+    unit_ack_seen = req_ack === 1'b1;
+  end
+
+  // Sweep hresetn over reads of SYMBOL_COUNT in eighths of an hclk cycle. A read that the register
+  // unit acknowledged has cleared the count even when its answer is lost; one that it did not
+  // acknowledge, never taken or withdrawn by the bridge, has left the count alone.
+  task automatic test_hresetn_over_counter_read();
+    logic resp;
+    logic [31:0] rdata;
+    logic swept_resp;
+    logic [31:0] swept_rdata;
+    bit swept_done;
+    int acks;
+    int cleared;
+    int kept;
+    begin_test("hresetn over a clearing read");
+    write_ok(16'h0000, 32'h1);
+    single(16'h001C, 1'b0, '0, resp, rdata);
+    cleared = 0;
+    kept = 0;
+    for (int step = 0; step < 64; step++) begin
+      sym_start_spacing = 36;
+      sym_start_requests = 3;
+      while (sym_start_requests > 0) begin
+        hclk_cycles(1);
+      end
+      hclk_cycles(10);
+      transfers.delete();
+      transfers.push_back(make_transfer(16'h001C, 1'b0, '0));
+      acks = unit_acks;
+      fork
+        run_transfers();
+        begin
+          @(negedge hclk);
+          #(step * AHB_PERIOD / 8 + $urandom_range(AHB_PERIOD / 8 - 1, 0));
+          hresetn = 1'b0;
+          #(RESET_HOLD);
+          release_hresetn();
+        end
+      join
+      swept_done = transfers[0].done;
+      swept_resp = transfers[0].resp;
+      swept_rdata = transfers[0].rdata;
+      hclk_cycles(10);
+      acks = unit_acks - acks;
+      single(16'h001C, 1'b0, '0, resp, rdata);
+      check(!resp, "read after hresetn answered ERROR");
+      if (acks > 0) begin
+        cleared++;
+        check(rdata == 32'd0, $sformatf("step %0d: a read acknowledged by the register unit left the count at %0d",
+                                        step, rdata));
+      end else begin
+        kept++;
+        check(rdata == 32'd3, $sformatf("step %0d: a read that the register unit did not acknowledge left %0d of 3",
+                                        step, rdata));
+      end
+      if (swept_done && !swept_resp) begin
+        check(acks > 0 && swept_rdata == 32'd3, $sformatf("step %0d: swept read answered OKAY with %0d", step,
+                                                          swept_rdata));
+      end
+    end
+    $display("  %0d swept reads acknowledged and cleared, %0d left the count", cleared, kept);
+    check(cleared > 0 && kept > 0, "the sweep did not reach both outcomes");
+    write_ok(16'h0000, 32'h0);
+    end_test();
+  endtask
+
   task automatic test_ahb_reset_sweep();
     logic [31:0] unique_data;
     logic [45:0] word;
@@ -2112,6 +2290,7 @@
     test_hresetn_idle_release();
     test_early_address_phase();
     test_ahb_reset_sweep();
+    test_hresetn_over_counter_read();
     test_rx_reset_errors();
     test_rx_reset_sweep();
     test_host_reset_sweep();
--- a/tests/unit/tb_rx_fifo_reset.sv
+++ b/tests/unit/tb_rx_fifo_reset.sv
@@ -755,6 +755,9 @@
     if (dropped !== 32'(dropped_expected)) begin
       fail("register", $sformatf("%s: DROPPED_WORDS %0d, expected %0d", when, dropped, dropped_expected));
     end
+
+    // the read cleared what it returned
+    if (!$isunknown(dropped)) dropped_expected -= int'(dropped);
   endtask
 
   // The access in the first cycle after a reset ends: a pop offered on host_clk and a
