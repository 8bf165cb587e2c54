diff --git a/tb/macro_op_cache_tb.sv b/tb/macro_op_cache_tb.sv
index be27389..bd1b639 100644
--- a/tb/macro_op_cache_tb.sv
+++ b/tb/macro_op_cache_tb.sv
@@ -151,6 +151,12 @@ module macro_op_cache_tb;
   localparam int OP_QUIET        = 7;
   localparam int OP_EXPECT       = 8;
   localparam int OP_BUSY_CHECK   = 9;
+  localparam int OP_DEBUG_DATA   = 10;
+  localparam int OP_CLEAR_RACE   = 11;
+
+  // sets of the crack mask runs
+  localparam int PLAIN_SET = 44;
+  localparam int LONG_SET  = 45;
 
   typedef struct {
     logic [47:2] vaddr;
@@ -284,6 +290,9 @@ module macro_op_cache_tb;
     bit              fabric_reset_acted;
     int              debug_reads_checked;
     int              debug_reads_skipped;
+    int              mask_reads_checked;
+    int              mask_reads_free;
+    int              mask_reads_older;
     logic            h_hreadyout;
     logic            h_hresp;
     logic [31:0]     h_hrdata;
@@ -950,6 +959,7 @@ module macro_op_cache_tb;
             state.last_invalidate_cycle = k;
             state.ready_floor   = k + 64;
             state.ready_ceiling = k + 64 + 24;
+            state.admission_watch = 0;
           end
         end
 
@@ -1184,8 +1194,9 @@ module macro_op_cache_tb;
       if (trace)
         $display("ahb %0t: %0s %03h data %h%0s", $realtime, write ? "write" : "read ", address,
                  write ? wdata : rdata, error ? " ERROR" : "");
+      // a read whose write ends after the core reset is driven may be cut
       if (write) begin
-        register_write(address, wdata, error, state.ah_error_allowance == 2);
+        register_write(address, wdata, error, state.ah_error_allowance == 2 || drive.rst_n !== 1'b1);
         state.ahb_write_time = $realtime;
         if ({address[11:2], 2'b00} == ADDR_PRED_RESET && wdata[0])
           state.pred_write_done_time = $realtime;
@@ -1228,8 +1239,6 @@ module macro_op_cache_tb;
       bit          error;
       real         start;
       int          polls;
-      logic [31:0] expected;
-      logic [31:0] known;
       // a read still counted as busy would make the write below ambiguous
       polls = 0;
       while (dbg_busy && polls < 2000) begin
@@ -1253,10 +1262,30 @@ module macro_op_cache_tb;
       end
       if (!dbg_done)
         return;
-      debug_expect(reg_dbg_addr, start, expected, known);
+      debug_data_check(start);
+    endtask
+
+    // DBG_DATA of a read seen done, whose DBG_ADDR write ended at from
+    task debug_data_check(real from);
+      logic [31:0] rdata;
+      bit          error;
+      logic [13:0] address;
+      logic [31:0] expected;
+      logic [31:0] known;
+      bit [255:0]  allowed;
+      bit [255:0]  newest;
+      bit          decided;
+      address = reg_dbg_addr;
+      if (address[13:12] == 2'd3)
+        decided = mask_allowed(int'(address[8:3]), int'(address[11:9]), dbg_start_time, dbg_done_time,
+                               allowed, newest);
+      else
+        debug_expect(address, from, expected, known);
       forget_debug_data();
       ahb_single(0, ADDR_DBG_DATA, 32'(random64()), rdata, error);
-      if (known == 0) begin
+      if (address[13:12] == 2'd3) begin
+        check_mask_word(address, rdata, decided, allowed, newest);
+      end else if (known == 0) begin
         state.debug_reads_skipped++;
       end else begin
         state.debug_reads_checked++;
@@ -1266,6 +1295,36 @@ module macro_op_cache_tb;
       end
     endtask
 
+    // A mask read returns one of the masks the model allows, zeros above
+    function void check_mask_word(logic [13:0] address, logic [31:0] rdata, bit decided,
+                                  bit [255:0] allowed, bit [255:0] newest);
+      string values;
+      if ($isunknown(rdata) || rdata[31:8] != 24'h0) begin
+        report_error($sformatf("mask read of way %0d set %0d: DBG_DATA %h, expected zeros above bit 7",
+                               address[11:9], address[8:3], rdata));
+        return;
+      end
+      if (!decided) begin
+        state.debug_reads_skipped++;
+        return;
+      end
+      state.debug_reads_checked++;
+      state.mask_reads_checked++;
+      if ($countones(allowed) > 1) begin
+        state.mask_reads_free++;
+        if (!newest[rdata[7:0]])
+          state.mask_reads_older++;
+      end
+      if (!allowed[rdata[7:0]]) begin
+        values = "";
+        for (int value = 0; value < 256; value++)
+          if (allowed[value])
+            values = {values, (values == "") ? "" : " or ", $sformatf("%h", 8'(value))};
+        report_error($sformatf("mask read of way %0d set %0d: expected %s, got %h",
+                               address[11:9], address[8:3], values, rdata));
+      end
+    endfunction
+
     task ahb_fabric_reset(int count);
       for (int c = 0; c < count; c++) begin
         ahb_drive_reset_cycle(1);
@@ -1418,6 +1477,18 @@ module macro_op_cache_tb;
           if (rdata[0] !== 1'b1)
             report_error($sformatf("DBG_STATUS %h: the debug read no longer waits for the hold", rdata));
         end
+        OP_DEBUG_DATA:
+          if (dbg_done)
+            debug_data_check(dbg_start_time);
+          else
+            report_error("no debug read done to take DBG_DATA from");
+        // WAY_LOCK from count, then DBG_ADDR from data and PRED_RESET back to back
+        OP_CLEAR_RACE: begin
+          writes[0] = 1;  addresses[0] = ADDR_WAY_LOCK;    wdata[0] = {24'(random64()), 8'(op.count)};
+          writes[1] = 1;  addresses[1] = ADDR_DBG_ADDR;    wdata[1] = op.data;
+          writes[2] = 1;  addresses[2] = ADDR_PRED_RESET;  wdata[2] = 32'h1;
+          ahb_transfers(3, writes, addresses, wdata, result, errors);
+        end
         default: ;
       endcase
     endtask
@@ -1571,6 +1642,7 @@ module macro_op_cache_tb;
       state.reset_fall_time  = $realtime;
       state.core_up_seen     = 0;
       note_disturbance(state.cycle + 10);
+      state.admission_watch = 0;
       core_reset();
       core_reset_cuts_debug();
       drive.rst_n = 1'b0;
@@ -1666,6 +1738,9 @@ module macro_op_cache_tb;
       state.pred_write_done_time  = -1.0e9;
       state.debug_reads_checked   = 0;
       state.debug_reads_skipped   = 0;
+      state.mask_reads_checked    = 0;
+      state.mask_reads_free       = 0;
+      state.mask_reads_older      = 0;
       state.previous_rename_valid = '0;
       state.l2_out_data_previous  = '0;
       for (int i = 0; i < 4; i++) begin
@@ -1712,6 +1787,8 @@ module macro_op_cache_tb;
                cancels_accepted, 100.0 * cancels_accepted / lookups, uops_taken, fills_written, fills_dropped);
       $display("summary: %0d latency checks, largest latency %0d, %0d debug reads checked, %0d skipped",
                latency_checked, latency_max, state.debug_reads_checked, state.debug_reads_skipped);
+      $display("summary: %0d mask reads checked, %0d with the order free, %0d of these returned the older mask",
+               state.mask_reads_checked, state.mask_reads_free, state.mask_reads_older);
       $display("FIGURE cycles %0d", state.cycle);
       if (error_count == 0)
         $display("BENCH PASS");
@@ -1958,6 +2035,12 @@ module macro_op_cache_tb;
         "mispredict":      run_mispredict();
         "fill_evict":      run_fill_evict();
         "debug":           run_debug();
+        "mask_train":      run_mask_train();
+        "mask_fill":       run_mask_fill();
+        "mask_pred_reset": run_mask_pred_reset();
+        "mask_fabric_reset": run_mask_fabric_reset();
+        "mask_core_reset": run_mask_core_reset();
+        "mask_traffic":    run_mask_traffic();
         "hold_alias":      run_hold_alias();
         "miss_order":      run_miss_order();
         "passthrough":     run_passthrough();
@@ -2548,7 +2631,7 @@ module macro_op_cache_tb;
           debug_read(2, way, set, word);
         debug_read(3, way, set, way);
       end
-      ahb_expect(ADDR_DBG_DATA, 32'h0);
+      ahb_expect(ADDR_DBG_DATA, {24'b0, settled_mask(set, 7)});
 
       // register map
       $display("debug: register map, read-only and unlisted offsets");
@@ -2612,6 +2695,460 @@ module macro_op_cache_tb;
 
       // R3: debug reads and fills interleaved with hits
       run_maintenance_mix(12, 2500);
+
+      run_mask_train();
+      run_mask_fill();
+      run_mask_pred_reset();
+      run_mask_fabric_reset();
+      run_mask_core_reset();
+      run_mask_traffic();
+    endtask
+
+    // ==========================================================================
+    // Runs: crack mask reads
+    // ==========================================================================
+
+    // Mask the model holds once every write to it has settled
+    function logic [7:0] settled_mask(int set, int way);
+      bit [255:0] allowed;
+      bit [255:0] newest;
+      if (!mask_allowed(set, way, $realtime, $realtime, allowed, newest) || $countones(allowed) != 1)
+        report_error($sformatf("the model holds no settled mask for way %0d set %0d", way, set));
+      for (int value = 0; value < 256; value++)
+        if (allowed[value])
+          return 8'(value);
+      return 8'h00;
+    endfunction
+
+    // A mask read that the model must judge, and whose value the test knows
+    task read_mask(int set, int way, logic [7:0] expected, string what);
+      int checked;
+      checked = state.mask_reads_checked;
+      debug_read(3, way, set, random_below(8));
+      if (state.mask_reads_checked != checked + 1)
+        report_error($sformatf("%s: mask read of way %0d set %0d not judged", what, way, set));
+      ahb_expect(ADDR_DBG_DATA, {24'b0, expected});
+      ahb_expect(ADDR_DBG_STATUS, 32'h2);
+    endtask
+
+    task read_mask_set(int set, logic [7:0] expected [8], string what);
+      for (int way = 0; way < 8; way++)
+        read_mask(set, way, expected[way], what);
+    endtask
+
+    // Expected masks of a set: trained heads from the windows, zeros elsewhere
+    function void head_masks(window_t windows [4], int count, ref logic [7:0] expected [8]);
+      int head;
+      for (int w = 0; w < count; w++) begin
+        head = find_head(windows[w].vaddr, windows[w].upper, windows[w].thread);
+        if (head < 0)
+          report_error($sformatf("window %h thread %0d is not in the cache", {windows[w].vaddr, 2'b0}, windows[w].thread));
+        else
+          expected[head] = crack_mask(windows[w]);
+      end
+    endfunction
+
+    // Empty cache and predictor, then eight one-line windows in ways 0 to 7
+    // of one set and four two-line windows in another, each hit once. Every
+    // first hit mispredicts, so every head way is trained.
+    task mask_setup(output window_t plain [8], output window_t long_windows [4]);
+      logic [7:0] cracks [8];
+      cracks = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h0e, 8'h0d, 8'h0b, 8'h07};
+      state.decoder_on = 0;
+      request_flush(0, 1);
+      wait_cycles(4);
+      wait_fetch_ready(300, "mask invalidate");
+      predictor_reset();
+      for (int w = 0; w < 8; w++)
+        plain[w] = new_window(make_vaddr(random64(), PLAIN_SET, w), (w / 2) % 2, w % 2, 4, {8'b0, cracks[w]});
+      long_windows[0] = new_window(make_vaddr(random64(), LONG_SET, 0), 0, 0, 5, 16'h0018);
+      long_windows[1] = new_window(make_vaddr(random64(), LONG_SET, 3), 1, 1, 6, 16'h0024);
+      long_windows[2] = new_window(make_vaddr(random64(), LONG_SET, 5), 0, 1, 7, 16'h0042);
+      long_windows[3] = new_window(make_vaddr(random64(), LONG_SET, 6), 1, 0, 8, 16'h0081);
+      for (int w = 0; w < 8; w++)
+        queue_fill(plain[w], 1 + w % 2, state.cycle);
+      for (int w = 0; w < 4; w++)
+        queue_fill(long_windows[w], 1 + w % 2, state.cycle);
+      wait_idle(3000, "mask fills");
+      for (int w = 0; w < 8; w++)
+        if (find_head(plain[w].vaddr, plain[w].upper, plain[w].thread) != w)
+          report_error($sformatf("one-line window %0d not filled into way %0d", w, w));
+      for (int w = 0; w < 8; w++)
+        lookup_window(plain[w]);
+      for (int w = 0; w < 4; w++)
+        lookup_window(long_windows[w]);
+      wait_idle(3000, "mask training");
+    endtask
+
+    function void plain_masks(window_t plain [8], ref logic [7:0] expected [8]);
+      for (int w = 0; w < 8; w++)
+        expected[w] = crack_mask(plain[w]);
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Every way of a set after training
+    // ------------------------------------------------------------------------
+
+    task run_mask_train();
+      window_t    plain [8];
+      window_t    long_windows [4];
+      logic [7:0] expected [8];
+
+      $display("mask: every way of a set after training");
+      mask_setup(plain, long_windows);
+      plain_masks(plain, expected);
+      read_mask_set(PLAIN_SET, expected, "trained ways");
+
+      // two-line heads reach mask bits 7 to 4, and second lines stay 0
+      expected = '{default: 8'h00};
+      head_masks(long_windows, 4, expected);
+      read_mask_set(LONG_SET, expected, "trained two-line heads");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Fill clear of a head way
+    // ------------------------------------------------------------------------
+
+    task run_mask_fill();
+      window_t    plain [8];
+      window_t    long_windows [4];
+      window_t    fresh;
+      logic [7:0] expected_plain [8];
+      logic [7:0] expected_long [8];
+      int         head;
+      int         second;
+
+      $display("mask: a fill clears the mask of its head way only");
+      mask_setup(plain, long_windows);
+      plain_masks(plain, expected_plain);
+      expected_long = '{default: 8'h00};
+      head_masks(long_windows, 4, expected_long);
+
+      // one-line window over a trained way: 0 until its first hit
+      fresh = new_window(make_vaddr(random64(), PLAIN_SET, 2), 1, 1, 3, 16'h0005);
+      queue_fill(fresh, 1, state.cycle);
+      wait_idle(600, "fill over a trained way");
+      head = find_head(fresh.vaddr, fresh.upper, fresh.thread);
+      expected_plain[head] = 8'h00;
+      read_mask_set(PLAIN_SET, expected_plain, "one-line fill");
+      lookup_window(fresh);
+      wait_idle(300, "first hit after the fill");
+      expected_plain[head] = 8'h05;
+      read_mask(PLAIN_SET, head, expected_plain[head], "trained after the fill");
+
+      // two-line window: the head's mask is cleared, the second line's way
+      // keeps the mask it had as the head of an evicted window
+      fresh = new_window(make_vaddr(random64(), LONG_SET, 4), 0, 1, 6, 16'h0030);
+      queue_fill(fresh, 2, state.cycle);
+      wait_idle(600, "two-line fill over trained ways");
+      head   = find_head(fresh.vaddr, fresh.upper, fresh.thread);
+      second = int'(line_pointer[LONG_SET][head]);
+      if (expected_long[second] == 8'h00)
+        report_error($sformatf("two-line fill: second line in way %0d, which held no trained mask", second));
+      expected_long[head] = 8'h00;
+      read_mask_set(LONG_SET, expected_long, "two-line fill");
+      lookup_window(fresh);
+      wait_idle(300, "first hit after the two-line fill");
+      expected_long[head] = 8'h30;
+      read_mask(LONG_SET, head, expected_long[head], "trained after the two-line fill");
+      read_mask(LONG_SET, second, expected_long[second], "second line after the first hit");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // PRED_RESET
+    // ------------------------------------------------------------------------
+
+    // A read that waits in the core behind the hold of a full queue
+    task hold_rename(output window_t heavy [4]);
+      make_heavy(heavy, 56);
+      for (int w = 0; w < 4; w++)
+        queue_fill(heavy[w], 2, state.cycle);
+      wait_idle(1000, "heavy fills");
+      state.rename_mode = RENAME_NEVER;
+      for (int n = 0; n < 12; n++)
+        lookup_window(heavy[n % 4]);
+      wait_cycles(60);
+    endtask
+
+    task run_mask_pred_reset();
+      window_t    plain [8];
+      window_t    long_windows [4];
+      window_t    heavy [4];
+      logic [7:0] expected [8];
+      logic [7:0] zeros [8];
+      int         way;
+      int         checked;
+
+      $display("mask: every mask reads 0 after PRED_RESET");
+      mask_setup(plain, long_windows);
+      plain_masks(plain, expected);
+      zeros = '{default: 8'h00};
+      for (int way = 0; way < 8; way += 3)
+        read_mask(PLAIN_SET, way, expected[way], "before PRED_RESET");
+      predictor_reset();
+      read_mask_set(PLAIN_SET, zeros, "after PRED_RESET");
+      read_mask_set(LONG_SET, zeros, "after PRED_RESET");
+      for (int w = 0; w < 8; w++)
+        lookup_window(plain[w]);
+      wait_idle(600, "training after PRED_RESET");
+      read_mask_set(PLAIN_SET, expected, "trained again after PRED_RESET");
+
+      // Written while the read is busy the clear may go first or second, and
+      // the model takes both. Once the read has crossed and waits for the
+      // hold, and again with a configuration still in flight ahead of it.
+      $display("mask: PRED_RESET written while a read waits for the hold");
+      way = random_below(8);
+      hold_rename(heavy);
+      ahb_call(OP_QUIET, 0, 0, 0);
+      ahb_write(ADDR_DBG_ADDR, {18'(random64()), 2'd3, 3'(way), 6'(PLAIN_SET), 3'(random64())});
+      ahb_call(OP_IDLE, 0, 0, 12);
+      ahb_call(OP_BUSY_CHECK, 0, 0, 0);
+      ahb_write(ADDR_PRED_RESET, 32'h1);
+      ahb_call(OP_IDLE, 0, 0, 12);
+      ahb_call(OP_BUSY_CHECK, 0, 0, 0);
+      state.rename_mode = RENAME_ALWAYS;
+      ahb_call(OP_QUIET, 0, 0, 0);
+      checked = state.mask_reads_checked;
+      ahb_call(OP_DEBUG_DATA, 0, 0, 0);
+      if (state.mask_reads_checked != checked + 1)
+        report_error("mask read with a PRED_RESET written behind it not judged");
+      ahb_expect(ADDR_DBG_STATUS, 32'h2);
+      wait_idle(2000, "after the held read");
+      read_mask(PLAIN_SET, way, 8'h00, "after the clear behind a read");
+
+      $display("mask: PRED_RESET written while a read waits for the handshake");
+      for (int w = 0; w < 8; w++)
+        lookup_window(plain[w]);
+      wait_idle(600, "training before the race");
+      way = random_below(8);
+      read_mask(PLAIN_SET, way, expected[way], "trained before the race");
+      ahb_call(OP_CLEAR_RACE, 0, {18'(random64()), 2'd3, 3'(way), 6'(PLAIN_SET), 3'(random64())}, 8'h80);
+      ahb_call(OP_QUIET, 0, 0, 0);
+      checked = state.mask_reads_checked;
+      ahb_call(OP_DEBUG_DATA, 0, 0, 0);
+      if (state.mask_reads_checked != checked + 1)
+        report_error("mask read raced by PRED_RESET not judged");
+      ahb_expect(ADDR_DBG_STATUS, 32'h2);
+      apply_config(1'b1, 8'h00);
+      read_mask(PLAIN_SET, way, 8'h00, "after the clear raced with a read");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Fabric reset
+    // ------------------------------------------------------------------------
+
+    // The core finishes the abandoned read on its own and then takes the
+    // reset configuration. WAY_LOCK 0xff is in force before the reset, so a
+    // fill after it is written only if that configuration has arrived.
+    task run_mask_fabric_reset();
+      window_t    plain [8];
+      window_t    long_windows [4];
+      window_t    heavy [4];
+      window_t    fresh;
+      logic [7:0] expected [8];
+      int         way;
+
+      $display("mask: a read abandoned by a fabric reset");
+      mask_setup(plain, long_windows);
+      plain_masks(plain, expected);
+      way = random_below(8);
+      read_mask(PLAIN_SET, way, expected[way], "before the fabric reset");
+      hold_rename(heavy);
+      ahb_call(OP_QUIET, 0, 0, 0);
+      ahb_write(ADDR_WAY_LOCK, 32'hff);
+      wait_until_time(state.ahb_write_time + 8.0 * HCLK_NS + 3.0 * period_ns);
+      set_core_config(1'b1, 8'hff);
+      ahb_write(ADDR_DBG_ADDR, {18'(random64()), 2'd3, 3'(way), 6'(PLAIN_SET), 3'(random64())});
+      ahb_call(OP_IDLE, 0, 0, 12);
+      ahb_call(OP_BUSY_CHECK, 0, 0, 0);
+      ahb_call(OP_FABRIC_RESET, 12'h0, 32'h1, 3);
+      ahb_expect(ADDR_DBG_STATUS, 32'h0);
+      ahb_expect(ADDR_DBG_DATA, 32'h0);
+      state.rename_mode = RENAME_ALWAYS;
+      wait_idle(2000, "after the abandoned read");
+      wait_until_time($realtime + 30.0 * HCLK_NS);
+      set_core_config(1'b1, 8'h00);
+      ahb_expect(ADDR_DBG_DATA, 32'h0);
+      ahb_expect(ADDR_WAY_LOCK, 32'h0);
+      fresh = new_window(make_vaddr(random64(), PLAIN_SET, 3), 0, 0, 2, 16'h0002);
+      queue_fill(fresh, 1, state.cycle);
+      wait_idle(600, "fill after the abandoned read");
+      lookup_window(fresh);
+      wait_idle(300, "hit after the abandoned read");
+      read_mask(PLAIN_SET, find_head(fresh.vaddr, fresh.upper, fresh.thread), 8'h02, "first read after fabric reset");
+      for (int w = 0; w < 8; w++)
+        if (find_head(plain[w].vaddr, plain[w].upper, plain[w].thread) < 0)
+          expected[w] = 8'h02;
+      read_mask_set(PLAIN_SET, expected, "after fabric reset");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Core reset
+    // ------------------------------------------------------------------------
+
+    task run_mask_core_reset();
+      window_t    plain [8];
+      window_t    long_windows [4];
+      window_t    heavy [4];
+      logic [7:0] expected [8];
+      logic [7:0] zeros [8];
+      int         start;
+
+      $display("mask: a read cut by a core reset, then every mask reads 0");
+      mask_setup(plain, long_windows);
+      plain_masks(plain, expected);
+      read_mask(PLAIN_SET, 4, expected[4], "before core reset");
+      hold_rename(heavy);
+      ahb_ops.push_back('{OP_DEBUG, 12'h0, {18'b0, 2'd3, 3'd4, 6'(PLAIN_SET), 3'd0}, 0});
+      state.ahb_ops_pushed++;
+      start = state.cycle;
+      while (!dbg_busy && state.cycle - start < 200)
+        step();
+      wait_cycles(10);
+      assert_core_reset();
+      wait_cycles(20);
+      while (state.ahb_ops_done < state.ahb_ops_pushed)
+        step();
+      if (!dbg_error || dbg_busy || dbg_done)
+        report_error($sformatf("mask read cut by core reset: busy %0d done %0d error %0d, expected error only",
+                               dbg_busy, dbg_done, dbg_error));
+      ahb_expect(ADDR_DBG_STATUS, 32'h4);
+      release_core_reset();
+      wait_fetch_ready(400, "mask core reset");
+      state.rename_mode = RENAME_ALWAYS;
+
+      // the fabric sees the core ready a few hclk cycles after fetch_ready
+      wait_cycles(20);
+      zeros = '{default: 8'h00};
+      read_mask(PLAIN_SET, 4, 8'h00, "first read after core reset");
+      read_mask_set(PLAIN_SET, zeros, "after core reset");
+      read_mask_set(LONG_SET, zeros, "after core reset");
+
+      // the predictor trains again
+      for (int w = 0; w < 8; w++)
+        queue_fill(plain[w], 1, state.cycle);
+      wait_idle(2000, "fills after core reset");
+      for (int w = 0; w < 8; w++)
+        lookup_window(plain[w]);
+      wait_idle(600, "training after core reset");
+      read_mask_set(PLAIN_SET, expected, "trained after core reset");
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Reads in mid-traffic
+    // ------------------------------------------------------------------------
+
+    // Hits, misses, fills and training go on in both sets while masks are
+    // read. Most reads aim at a way whose training is still on its way, some
+    // while rename stalls hold windows short of dispatch, and a PRED_RESET
+    // now and then makes every head train again.
+    task run_mask_traffic();
+      window_t plain [8];
+      window_t long_windows [4];
+      window_t heavy [4];
+      window_t filler;
+      window_t first;
+      window_t second;
+      int      accepted;
+      int      checked;
+      int      free_order;
+      int      start;
+      int      set;
+      int      way;
+      bit      stalled;
+
+      $display("mask: reads in mid-traffic, lookups going on");
+      mask_setup(plain, long_windows);
+
+      // The read's set goes into stage 2 only once stage 2 and the skid
+      // register are empty. With rename stalled, 24 micro-ops fill the queue
+      // up to the hold limit, so the next hit raises the hold, and the gap
+      // after it walks the last lookup over stage 2 and the skid register.
+      $display("mask: reads waiting behind the hold with windows in stage 2 and the skid register");
+      make_heavy(heavy, 56);
+      filler = new_window(make_vaddr(random64(), 38, 3), 1, 0, 4, 16'h000f);
+      first  = new_window(make_vaddr(random64(), 36, 1), 0, 0, 4, 16'h0001);
+      second = new_window(make_vaddr(random64(), 37, 2), 0, 1, 4, 16'h0002);
+      queue_fill(heavy[0], 1, state.cycle);
+      queue_fill(filler, 1, state.cycle);
+      queue_fill(first, 1, state.cycle);
+      queue_fill(second, 1, state.cycle);
+      wait_idle(1000, "held window fills");
+      lookup_window(heavy[0]);
+      lookup_window(filler);
+      lookup_window(first);
+      lookup_window(second);
+      wait_idle(600, "held window training");
+      for (int gap = 0; gap < 12; gap++) begin
+        state.rename_mode = RENAME_NEVER;
+        lookup_window(heavy[0]);
+        lookup_window(filler);
+        wait_cycles(30);
+        lookup_window(first);
+        wait_cycles(gap);
+        lookup_window(second);
+        wait_cycles(20);
+        ahb_ops.push_back('{OP_DEBUG, 12'h0, {18'b0, 2'd3, 3'(gap), 6'(PLAIN_SET), 3'd0}, 0});
+        state.ahb_ops_pushed++;
+        start = state.cycle;
+        while (!dbg_busy && state.cycle - start < 200)
+          step();
+        wait_cycles(30);
+        state.rename_mode = RENAME_ALWAYS;
+        while (state.ahb_ops_done < state.ahb_ops_pushed)
+          step();
+        wait_idle(600, "lookups behind the held read");
+      end
+
+      pool.delete();
+      for (int w = 0; w < 8; w++)
+        pool.push_back('{plain[w].vaddr, plain[w].upper, plain[w].thread});
+      for (int w = 0; w < 4; w++)
+        pool.push_back('{long_windows[w].vaddr, long_windows[w].upper, long_windows[w].thread});
+      for (int n = 0; n < 4; n++)
+        pool.push_back('{make_vaddr(random64(), (n % 2) ? LONG_SET : PLAIN_SET, n + 2), 1'(n / 2), 1'(n)});
+      checked    = state.mask_reads_checked;
+      free_order = state.mask_reads_free;
+      state.decoder_on             = 1;
+      state.decoder_delay          = 3;
+      state.random_traffic         = 1;
+      state.random_fetch_percent   = 90;
+      state.random_flush_per_mille = 0;
+      state.rename_mode            = RENAME_RANDOM;
+      state.rename_percent         = 75;
+      for (int round = 0; round < 32; round++) begin
+        wait_cycles(10 + random_below(60));
+        if (round % 8 == 4)
+          predictor_reset();
+        stalled = (round % 3 == 1);
+        if (stalled) begin
+          state.rename_mode = RENAME_NEVER;
+          wait_cycles(20 + random_below(40));
+        end
+        if (!(chance(75) && open_training(set, way))) begin
+          set = chance(50) ? PLAIN_SET : LONG_SET;
+          way = random_below(8);
+        end
+        ahb_ops.push_back('{OP_DEBUG, 12'h0, {18'b0, 2'd3, 3'(way), 6'(set), 3'(random64())}, 0});
+        state.ahb_ops_pushed++;
+        if (stalled) begin
+          wait_cycles(random_below(24));
+          state.rename_mode = RENAME_RANDOM;
+        end
+        while (state.ahb_ops_done < state.ahb_ops_pushed)
+          step();
+        ahb_expect(ADDR_DBG_STATUS, 32'h2);
+        accepted = state.accepted_count;
+        wait_cycles(40);
+        if (state.accepted_count == accepted)
+          report_error("no window accepted in the 40 cycles after a mask read");
+      end
+      state.random_traffic = 0;
+      drain("mask traffic");
+      $display("mask: %0d reads in traffic judged, %0d of them with the order free",
+               state.mask_reads_checked - checked, state.mask_reads_free - free_order);
+      if (state.mask_reads_checked - checked < 16)
+        report_error($sformatf("only %0d of 32 mask reads in traffic could be judged", state.mask_reads_checked - checked));
     endtask
 
     // ==========================================================================
