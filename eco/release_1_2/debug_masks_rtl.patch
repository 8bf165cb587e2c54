--- a/rtl/line_select.sv
+++ b/rtl/line_select.sv
@@ -22,6 +22,8 @@
   input  logic [2:0]        second_way,
   input  logic [3:0]        head_count,
   input  logic [63:0]       masks,
+  input  logic              mask_capture,
+  output logic [63:0]       stage3_masks,
 
   // data macros
   input  logic [7:0][255:0] data_read,
@@ -147,7 +149,7 @@
 
   clock_gate stage3_gate (
     .clk         (clk),
-    .enable      (stage2_advance),
+    .enable      (stage2_advance | mask_capture),
     .test_enable (scan_en),
     .gated_clk   (stage3_clk)
   );
@@ -168,6 +170,7 @@
   assign data_enable = {8{~hold & stage3_valid_q}} & (stage3_head_onehot_q | stage3_second_onehot_q);
 
   assign stage3_set         = stage3_vaddr_q[10:5];
+  assign stage3_masks       = stage3_masks_q;
   assign touch_valid        = touch_valid_q;
   assign touch_set          = stage3_vaddr_q[10:5];
   assign touch_first        = stage3_head_way_q;
--- a/rtl/lookup_stages.sv
+++ b/rtl/lookup_stages.sv
@@ -30,6 +30,7 @@
   input  logic             victim_upper,
   input  logic             victim_thread,
   input  logic [5:0]       maintenance_set,
+  input  logic             mask_set_load,
 
   // tag and metadata macros
   input  logic [7:0][27:0] tag_read,
@@ -273,7 +274,7 @@
 
   clock_gate stage2_gate (
     .clk         (clk),
-    .enable      (lookup_enable | victim_read),
+    .enable      (lookup_enable | victim_read | mask_set_load),
     .test_enable (scan_en),
     .gated_clk   (stage2_clk)
   );
@@ -292,6 +293,8 @@
       stage2_upper_q  <= fetch_upper;
       stage2_thread_q <= fetch_thread;
     end
+    if (mask_set_load)
+      stage2_vaddr_q[10:5] <= maintenance_set;
   end
 
   // ---------------------------------------------------------------------------
--- a/rtl/maintenance_control.sv
+++ b/rtl/maintenance_control.sv
@@ -36,6 +36,8 @@
   input  logic [7:0][27:0]  tag_read,
   input  logic [7:0][20:0]  meta_read,
   input  logic [255:0]      first_line,
+  input  logic [5:0]        stage2_set,
+  input  logic [7:0][7:0]   stage3_masks,
 
   // replacement state and predictor
   input  logic [6:0]        plru_bits,
@@ -46,6 +48,8 @@
 
   // macro access
   output logic              victim_read,
+  output logic              mask_set_load,
+  output logic              mask_capture,
   output logic [5:0]        maintenance_set,
   output logic [7:0]        tag_enable,
   output logic              tag_write,
@@ -80,6 +84,7 @@
   localparam logic [1:0] ARRAY_TAG  = 2'd0;
   localparam logic [1:0] ARRAY_META = 2'd1;
   localparam logic [1:0] ARRAY_DATA = 2'd2;
+  localparam logic [1:0] ARRAY_MASK = 2'd3;
 
   // ---------------------------------------------------------------------------
   // Registers
@@ -129,6 +134,7 @@
   logic       fill_read;
   logic       fill_write;
   logic       debug_issue;
+  logic       mask_set_ready;
   logic [1:0] debug_array;
   logic [7:0] debug_way;
 
@@ -148,7 +154,7 @@
   assign walk_last   = walk_step & (walk_count_q == 6'd63);
   assign fill_read   = go & fill_read_select;
   assign fill_write  = go & fill_write_select;
-  assign debug_issue = go & debug_select;
+  assign debug_issue = go & debug_select & ((debug_array != ARRAY_MASK) | mask_set_ready);
 
   assign debug_array = debug_address_q[13:12];
   assign debug_way   = 8'(1) << debug_address_q[11:9];
@@ -385,6 +391,15 @@
   assign debug_line_load = debug_issue & (debug_array == ARRAY_DATA);
   assign debug_line_way  = debug_way;
 
+  // A mask read first puts its set on stage 2's index, which addresses the
+  // predictor's read port, and issues only once the index holds it. Stage 3
+  // then takes the set's eight masks, so the way select starts from a
+  // register and stays off the lookup's mask path.
+  assign mask_set_load  = debug_pending_q & (debug_array == ARRAY_MASK) & ~walk_active_q & ~window_pending
+                        & ~fetch_ready & ~skid_valid & ~stage2_valid;
+  assign mask_set_ready = stage2_set == debug_address_q[8:3];
+  assign mask_capture   = debug_issue & (debug_array == ARRAY_MASK);
+
   logic [31:0] debug_word;
   logic        data_clk;
 
@@ -393,7 +408,7 @@
       ARRAY_TAG:  debug_word = 32'(tag_read[debug_address_q[11:9]]);
       ARRAY_META: debug_word = 32'(meta_read[debug_address_q[11:9]]);
       ARRAY_DATA: debug_word = first_line[32 * debug_address_q[2:0] +: 32];
-      default:    debug_word = 32'd0;
+      ARRAY_MASK: debug_word = 32'(stage3_masks[debug_address_q[11:9]]);
     endcase
   end
 
--- a/rtl/window_lookup.sv
+++ b/rtl/window_lookup.sv
@@ -122,6 +122,9 @@
 
   logic              victim_read;
   logic [5:0]        maintenance_set;
+  logic              mask_set_load;
+  logic              mask_capture;
+  logic [63:0]       stage3_masks;
   logic [7:0]        maintenance_tag_enable;
   logic              maintenance_tag_write;
   logic [7:0]        maintenance_meta_enable;
@@ -161,6 +164,7 @@
     .victim_upper    (window_upper),
     .victim_thread   (window_thread),
     .maintenance_set (maintenance_set),
+    .mask_set_load   (mask_set_load),
     .tag_read        (tag_read),
     .meta_read       (meta_read),
     .lookup_enable   (lookup_enable),
@@ -222,6 +226,8 @@
     .second_way         (second_way),
     .head_count         (head_count),
     .masks              (masks),
+    .mask_capture       (mask_capture),
+    .stage3_masks       (stage3_masks),
     .data_read          (data_read),
     .data_enable        (lookup_data_enable),
     .stage3_set         (stage3_set),
@@ -325,12 +331,16 @@
     .tag_read            (tag_read),
     .meta_read           (meta_read),
     .first_line          (first_line),
+    .stage2_set          (stage2_vaddr[10:5]),
+    .stage3_masks        (stage3_masks),
     .plru_bits           (plru_bits),
     .plru_load           (plru_load),
     .plru_load_bits      (plru_load_bits),
     .predictor_clear     (predictor_clear),
     .predictor_clear_way (predictor_clear_way),
     .victim_read         (victim_read),
+    .mask_set_load       (mask_set_load),
+    .mask_capture        (mask_capture),
     .maintenance_set     (maintenance_set),
     .tag_enable          (maintenance_tag_enable),
     .tag_write           (maintenance_tag_write),
