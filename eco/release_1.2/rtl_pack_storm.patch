diff -ruN a/rtl/enc_pack.sv b/rtl/enc_pack.sv
--- a/rtl/enc_pack.sv	2026-12-25 00:42:07.029986688 +0000
+++ b/rtl/enc_pack.sv	2026-12-25 00:49:44.949174916 +0000
@@ -8,6 +8,8 @@
 // A frame is stale once the input side has started a later frame in its region.
 // A stale frame's remaining words are dropped as well, and its line and frame
 // reports, sweep included, are never sent, because the region is no longer its own.
+// When the item queue overflows, the frame being packed is cut as if aborted, and
+// items are dropped until a start that was queued after the lost item.
 module enc_pack
   import odc_pkg::*;
 (
@@ -75,6 +77,8 @@
   logic        queue_pop;
   logic        queue_push;
   logic        lost;
+  logic [2:0]  lost_ahead;
+  logic        lost_start [2];
 
   assign queue_push = item_valid && (queue_count != 3'(DEPTH) || queue_pop);
   assign queue_slot = queue_count - 3'(queue_pop);
@@ -175,16 +179,22 @@
   assign drained = count == 8'd0 && !half && pending == 3'd0;
 
   // what the head item does this cycle
+  logic resume;
+  logic drop;
+  logic cut;
   logic do_group;
   logic do_abort;
   logic do_start;
 
-  assign do_group = head_valid && head_group && count < 8'd64
+  assign resume   = head_valid && head_start && lost_ahead == 3'd0;
+  assign drop     = lost && head_valid && !resume;
+  assign cut      = lost && frame_on;
+  assign do_group = head_valid && head_group && !lost && count < 8'd64
                     && (!head_line_end || pending == 3'd0);
-  assign do_abort = head_valid && head_abort && !abort_done && pending == 3'd0;
-  assign do_start = head_valid && head_start && (abort_done || !head_abort) && drained;
+  assign do_abort = pending == 3'd0 && (cut || (head_valid && head_abort && !abort_done && !drop));
+  assign do_start = head_valid && head_start && !drop && !cut && (abort_done || !head_abort) && drained;
 
-  assign queue_pop = do_group || do_start || (do_abort && !head_start);
+  assign queue_pop = do_group || do_start || (do_abort && !cut && !head_start) || drop;
 
   // A start counts per region from the input side until the packer takes it or
   // loses it from a full queue. A region with a start on its way already holds
@@ -199,7 +209,7 @@
     logic leaves;
 
     assign arrives = frame_start && frame_start_region == 1'(r);
-    assign leaves  = (do_start && head_region == 1'(r))
+    assign leaves  = (queue_pop && head_start && head_region == 1'(r))
                      || (item_valid && item_start && !queue_push && item_region == 1'(r));
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -212,7 +222,20 @@
       end
     end
 
-    assign superseded[r] = arrives || starts_ahead[r] != 4'd0;
+    // a lost start holds its region until the packer resumes after the loss
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        lost_start[r] <= 1'b0;
+      end else if (bist_hold) begin
+        lost_start[r] <= 1'b0;
+      end else if (item_valid && item_start && !queue_push && item_region == 1'(r)) begin
+        lost_start[r] <= 1'b1;
+      end else if (do_start) begin
+        lost_start[r] <= 1'b0;
+      end
+    end
+
+    assign superseded[r] = arrives || starts_ahead[r] != 4'd0 || lost_start[r];
   end
 
   logic frame_stale;
@@ -231,7 +254,7 @@
   assign first_half = !half;
   assign used       = write_pointer - read_pointer;
   assign room       = used <= 10'd510;
-  assign keep_first = !dead && !do_abort && !lost && !frame_stale && room && word_index < REGION_WORDS
+  assign keep_first = !dead && !do_abort && !frame_stale && room && word_index < REGION_WORDS
                       && !(header_next && mark_full);
   assign keep       = first_half ? keep_first : half_keep;
   assign overflow   = emit && first_half && !keep_first && !dead && !do_abort && !frame_stale && frame_on;
@@ -365,14 +388,15 @@
         word_index   <= '0;
         written      <= '0;
         line_start   <= 20'd1;
-        dead         <= lost;
+        dead         <= 1'b0;
         abort_done   <= 1'b0;
       end
     end
   end
 
-  // a queue overflow can only come from a storm of frame starts; the packer then
-  // drops the frame it is on rather than mixing codes of two frames
+  // A queue overflow can only come from a storm of frame starts. The four items
+  // queued at the loss came before it, so a start among them cannot end the loss;
+  // lost_ahead counts them out.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost <= 1'b0;
@@ -385,6 +409,16 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_ahead <= '0;
+    end else if (item_valid && !queue_push) begin
+      lost_ahead <= 3'(DEPTH);
+    end else if (queue_pop && lost_ahead != 3'd0) begin
+      lost_ahead <= lost_ahead - 3'd1;
+    end
+  end
+
   // invalid lines of an aborted frame
   logic        sweep_on;
   logic        sweep_tick;
@@ -445,7 +479,7 @@
     end else begin
       line_done   <= !bist_hold && ((line_complete && !frame_stale) || sweep_line_fire);
       frame_end   <= !bist_hold && ((line_complete && pending_last && !frame_stale) || sweep_end_fire);
-      ev_overflow <= !bist_hold && overflow;
+      ev_overflow <= !bist_hold && (overflow || (item_valid && !queue_push));
       if (line_complete) begin
         line_done_region <= frame_region;
         line_done_line   <= line;
@@ -468,6 +502,6 @@
   end
 
   assign active = head_valid || count != 8'd0 || half || sweep_on || line_done || frame_end
-                  || ev_overflow;
+                  || ev_overflow || cut;
 
 endmodule
