diff --git a/tb/cache_model.sv b/tb/cache_model.sv
index d71efad..e90e79f 100644
--- a/tb/cache_model.sv
+++ b/tb/cache_model.sv
@@ -45,6 +45,21 @@ package cache_model;
     bit   last;
   } stream_entry_t;
 
+  // A write of one crack mask, or of all 512 when set is -1, with the times
+  // between which it reaches the predictor. The mask then holds value, or
+  // also pair_value when pair is set, or also what it held when keep is set.
+  typedef struct {
+    int         set;
+    int         way;
+    logic [7:0] value;
+    bit         pair;
+    logic [7:0] pair_value;
+    bit         keep;
+    int         id;
+    real        start;
+    real        settle;
+  } mask_write_t;
+
   // ==========================================================================
   // Error reporting
   // ==========================================================================
@@ -91,6 +106,18 @@ package cache_model;
   int           pred_used    [SETS][WAYS];
   bit           pred_clear_pending;
 
+  // mask writes not yet folded into the base, which holds the values each
+  // mask may have, one bit a value
+  localparam real OPEN = 1.0e18;
+  mask_write_t  mask_writes [$];
+  bit  [255:0]  mask_base [SETS][WAYS];
+  int           mask_write_first;
+  int           mask_write_next;
+  int           pred_user [SETS][WAYS];
+  real          mask_reset_time;
+  bit  [255:0]  mask_cut_read;
+  real          mask_cut_from;
+
   bit           outstanding  [2];
 
   // macro write intervals, for debug reads
@@ -130,6 +157,9 @@ package cache_model;
   bit           win_exact     [SLOTS];
   int           win_first_uop [SLOTS];
   int           win_done      [SLOTS];
+  int           win_mask_write [SLOTS];
+  bit           win_late_write [SLOTS];
+  logic  [7:0]  win_actual     [SLOTS];
 
   int           response_queue [$];
   stream_entry_t stream [$];
@@ -158,8 +188,10 @@ package cache_model;
   bit           dbg_error;
   bit           dbg_abort_pending;
   bit           pred_reset_pending;
+  bit           pred_reset_merged;
   real          pred_reset_time;
   real          dbg_start_time;
+  real          dbg_done_time;
 
   // ==========================================================================
   // Common functions
@@ -249,6 +281,7 @@ package cache_model;
         pred_mask[set][way]   = '0;
         pred_unsure[set][way] = 0;
         pred_used[set][way]   = -NEVER;
+        pred_user[set][way]   = -1;
       end
       plru[set]       = '0;
       plru_known[set] = '1;
@@ -257,6 +290,7 @@ package cache_model;
       set_written[set] = $realtime;
     end
     pred_clear_pending = pred_reset_pending;
+    mask_history_reset();
     outstanding[0]     = 0;
     outstanding[1]     = 0;
     packer_busy        = 0;
@@ -284,6 +318,11 @@ package cache_model;
     core_way_lock    = '0;
     walk_end_time    = 0.0;
     pred_reset_pending = 0;
+    pred_reset_merged  = 0;
+    mask_write_first = 0;
+    mask_write_next  = 0;
+    mask_reset_time  = -1.0;
+    mask_cut_from    = -1.0;
     core_reset();
     fabric_reset();
   endfunction
@@ -405,6 +444,8 @@ package cache_model;
     win_exact[index]     = 0;
     win_first_uop[index] = NEVER;
     win_done[index]      = NEVER;
+    win_mask_write[index] = -1;
+    win_late_write[index] = 0;
 
     if (outstanding[thread]) begin
       win_outcome[index] = CANCEL;
@@ -441,6 +482,10 @@ package cache_model;
         pred_mask[set][head]   = actual;
         pred_unsure[set][head] = pred_clear_pending;
         pred_used[set][head]   = cycle;
+        pred_user[set][head]   = id;
+        win_actual[index]      = actual;
+        win_mask_write[index]  = mask_write_next;
+        note_mask_write(set, head, actual, pred_clear_pending, 8'h00, 0, id, $realtime, OPEN);
         win_uops[index]  = total;
         win_bound[index] = 6 + ((total > 8) ? 1 : 0) + (mispredict ? 1 : 0);
 
@@ -543,6 +588,7 @@ package cache_model;
       touch(set, second, -1);
     pred_mask[set][first]   = '0;
     pred_unsure[set][first] = (cycle - pred_used[set][first]) < 16;
+    note_fill_clear(set, first);
     set_written[set]        = $realtime;
     fills_written++;
   endfunction
@@ -620,6 +666,7 @@ package cache_model;
         if (plru_writer[set][node] == id)
           plru_known[set][node] = 0;
       pred_unsure[set][win_head[index]] = 1;
+      settle_mask_writes(id, 1);
     end
   endfunction
 
@@ -726,6 +773,7 @@ package cache_model;
     index = slot(stream[position].id);
     if (win_first_uop[index] == NEVER) begin
       win_first_uop[index] = cycle;
+      settle_mask_writes(stream[position].id, 0);
       if (cycle < win_accept[index] + 3)
         report_error($sformatf("window %0d presented in cycle %0d after acceptance", stream[position].id,
                                cycle - win_accept[index]));
@@ -816,10 +864,6 @@ package cache_model;
     word  = int'(address[2:0]);
     value = '0;
     known = '0;
-    if (address[13:12] == 2'd3) begin
-      known = '1;
-      return;
-    end
     if (set_written[set] >= from || walk_active || walk_end_time >= from
         || (pending_valid && int'(pending_window.vaddr[10:5]) == set))
       return;
@@ -841,6 +885,173 @@ package cache_model;
     endcase
   endfunction
 
+  // ==========================================================================
+  // Crack mask history
+  // ==========================================================================
+
+  // Every mask write is kept from the cycle it is known until a read starts
+  // after it has surely reached the predictor. A training reaches it between
+  // its window's acceptance and its first micro-op on rename, a fill clear
+  // between the last beat and fill_ready high again, and a PRED_RESET clear
+  // between its write and its bit read as 0.
+  function automatic void mask_history_reset();
+    bit [255:0] zero;
+    zero    = '0;
+    zero[0] = 1;
+    if (dbg_busy && reg_dbg_addr[13:12] == 2'd3 && mask_reset_time < dbg_start_time) begin
+      mask_cut_read = mask_allowed_now(int'(reg_dbg_addr[8:3]), int'(reg_dbg_addr[11:9]), dbg_start_time);
+      mask_cut_from = dbg_start_time;
+    end
+    for (int set = 0; set < SETS; set++)
+      for (int way = 0; way < WAYS; way++)
+        mask_base[set][way] = zero;
+    mask_writes.delete();
+    mask_write_first = mask_write_next;
+    mask_reset_time  = $realtime;
+  endfunction
+
+  function automatic void note_mask_write(int set, int way, logic [7:0] value, bit pair, logic [7:0] pair_value,
+                                          bit keep, int id, real start, real settle);
+    mask_write_t write;
+    write.set        = set;
+    write.way        = way;
+    write.value      = value;
+    write.pair       = pair;
+    write.pair_value = pair_value;
+    write.keep       = keep;
+    write.id         = id;
+    write.start      = start;
+    write.settle     = settle;
+    mask_writes.push_back(write);
+    mask_write_next++;
+  endfunction
+
+  // A hit of the head way accepted up to the last beat but not yet on rename
+  // may train after the clear
+  function automatic void note_fill_clear(int set, int way);
+    int user;
+    user = pred_user[set][way];
+    if (user >= 0 && win_accept[slot(user)] <= pending_cycle && win_first_uop[slot(user)] > pending_cycle)
+      note_mask_write(set, way, 8'h00, 1, win_actual[slot(user)], 0, -1, pending_time, $realtime);
+    else
+      note_mask_write(set, way, 8'h00, 0, 8'h00, 0, -1, pending_time, $realtime);
+  endfunction
+
+  // The window's first micro-op is presented, or it is removed before, in
+  // which case its training may or may not have taken place
+  function automatic void settle_mask_writes(int id, bit removed);
+    int index;
+    int position;
+    index    = slot(id);
+    position = win_mask_write[index] - mask_write_first;
+    if (win_mask_write[index] >= 0 && position >= 0 && position < mask_writes.size()
+        && mask_writes[position].settle == OPEN) begin
+      mask_writes[position].settle = $realtime;
+      if (removed)
+        mask_writes[position].keep = 1;
+    end
+    if (win_late_write[index]) begin
+      foreach (mask_writes[write])
+        if (mask_writes[write].id == id && mask_writes[write].settle == OPEN)
+          mask_writes[write].settle = $realtime;
+      win_late_write[index] = 0;
+    end
+  endfunction
+
+  // PRED_RESET reads 0, or its clear is abandoned and may not have happened
+  function automatic void settle_clears(bit abandoned);
+    foreach (mask_writes[write])
+      if (mask_writes[write].set < 0 && mask_writes[write].settle == OPEN) begin
+        mask_writes[write].settle = $realtime;
+        if (abandoned)
+          mask_writes[write].keep = 1;
+      end
+  endfunction
+
+  function automatic bit [255:0] mask_apply(bit [255:0] values, mask_write_t write);
+    bit [255:0] result;
+    result = write.keep ? values : '0;
+    result[write.value] = 1;
+    if (write.pair)
+      result[write.pair_value] = 1;
+    return result;
+  endfunction
+
+  function automatic void fold_mask_writes(real limit);
+    mask_write_t write;
+    while (mask_writes.size() > 0 && mask_writes[0].settle < limit) begin
+      write = mask_writes.pop_front();
+      mask_write_first++;
+      if (write.set < 0) begin
+        for (int set = 0; set < SETS; set++)
+          for (int way = 0; way < WAYS; way++)
+            mask_base[set][way] = mask_apply(mask_base[set][way], write);
+      end else begin
+        mask_base[write.set][write.way] = mask_apply(mask_base[write.set][write.way], write);
+      end
+    end
+  endfunction
+
+  // Values a read may return when written at from and seen done at done: the
+  // mask after the last write surely seen, up to the mask after the last one
+  // that may be. newest holds the values after every write up to done.
+  function automatic void mask_range(int set, int way, real from, real done,
+                                     output bit [255:0] allowed, output bit [255:0] newest);
+    bit [255:0] values [$];
+    int         lowest;
+    int         highest;
+    values.push_back(mask_base[set][way]);
+    lowest  = 0;
+    highest = 0;
+    foreach (mask_writes[index]) begin
+      if (mask_writes[index].set >= 0 && (mask_writes[index].set != set || mask_writes[index].way != way))
+        continue;
+      values.push_back(mask_apply(values[values.size() - 1], mask_writes[index]));
+      if (mask_writes[index].settle < from)
+        lowest = values.size() - 1;
+      if (mask_writes[index].start <= done)
+        highest = values.size() - 1;
+    end
+    if (highest < lowest)
+      highest = lowest;
+    allowed = '0;
+    for (int k = lowest; k <= highest; k++)
+      allowed |= values[k];
+    newest = values[highest];
+  endfunction
+
+  function automatic bit [255:0] mask_allowed_now(int set, int way, real from);
+    bit [255:0] allowed;
+    bit [255:0] newest;
+    mask_range(set, way, from, $realtime, allowed, newest);
+    return allowed;
+  endfunction
+
+  // A read cut by a core reset that follows its acknowledge ends with done
+  // and the mask from before the reset. Returns 0 for a read that spans a
+  // reset without that record.
+  function automatic bit mask_allowed(int set, int way, real from, real done,
+                                      output bit [255:0] allowed, output bit [255:0] newest);
+    if (mask_reset_time >= from) begin
+      allowed = mask_cut_read;
+      newest  = mask_cut_read;
+      return mask_cut_from == from;
+    end
+    mask_range(set, way, from, done, allowed, newest);
+    return 1;
+  endfunction
+
+  // Set and way of the newest training still on its way to the predictor
+  function automatic bit open_training(output int set, output int way);
+    for (int index = mask_writes.size() - 1; index >= 0; index--)
+      if (mask_writes[index].id >= 0 && mask_writes[index].settle == OPEN && !mask_writes[index].keep) begin
+        set = mask_writes[index].set;
+        way = mask_writes[index].way;
+        return 1;
+      end
+    return 0;
+  endfunction
+
   // ==========================================================================
   // AHB registers
   // ==========================================================================
@@ -861,6 +1072,7 @@ package cache_model;
         for (int way = 0; way < WAYS; way++)
           pred_unsure[set][way] = 1;
       pred_clear_pending = 0;
+      settle_clears(1);
     end
     pred_reset_pending = 0;
   endfunction
@@ -892,15 +1104,25 @@ package cache_model;
   // a hold can put after the clear reaches the core, so its mask is unsure.
   function automatic void pred_clear_start();
     int index;
+    int previous;
     for (int set = 0; set < SETS; set++)
       for (int way = 0; way < WAYS; way++) begin
         pred_mask[set][way]   = '0;
-        pred_unsure[set][way] = 0;
+        pred_unsure[set][way] = pred_clear_pending && pred_unsure[set][way];
       end
+    note_mask_write(-1, 0, 8'h00, 0, 8'h00, pred_clear_pending, -1, $realtime, OPEN);
+    previous = -1;
     foreach (stream[position]) begin
       index = slot(stream[position].id);
-      if (win_first_uop[index] == NEVER && win_removed[index] == NEVER)
+      if (win_first_uop[index] == NEVER && win_removed[index] == NEVER) begin
         pred_unsure[win_set[index]][win_head[index]] = 1;
+        if (stream[position].id != previous) begin
+          win_late_write[index] = 1;
+          note_mask_write(win_set[index], win_head[index], win_actual[index], 0, 8'h00, 1,
+                          stream[position].id, $realtime, OPEN);
+        end
+      end
+      previous = stream[position].id;
     end
     pred_clear_pending = 1;
   endfunction
@@ -915,6 +1137,7 @@ package cache_model;
       ADDR_PRED_RESET: if (data[0]) begin
         if (!pred_reset_pending)
           pred_reset_time = $realtime;
+        pred_reset_merged  = pred_reset_pending;
         pred_reset_pending = 1;
         pred_clear_start();
       end
@@ -929,6 +1152,7 @@ package cache_model;
           reg_dbg_data_known = 0;
           dbg_start_time     = $realtime;
           dbg_abort_pending  = core_unsure;
+          fold_mask_writes($realtime);
         end
       end
       default: ;
@@ -947,9 +1171,11 @@ package cache_model;
           return data === 32'd0;
         if (data === 32'd1)
           return 1;
-        if (data === 32'd0 && !recent) begin
+        // a write merged with a clear under way may read 0 at once
+        if (data === 32'd0 && (!recent || pred_reset_merged)) begin
           pred_reset_pending = 0;
           pred_clear_pending = 0;
+          settle_clears(0);
           return 1;
         end
         return 0;
@@ -962,6 +1188,7 @@ package cache_model;
         if (dbg_busy && data === {29'b0, dbg_error, 2'b10}) begin
           dbg_busy          = 0;
           dbg_done          = 1;
+          dbg_done_time     = $realtime;
           dbg_abort_pending = 0;
           return 1;
         end
