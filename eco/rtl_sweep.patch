diff -ruN a/rtl/enc_pack.sv b/rtl/enc_pack.sv
--- a/rtl/enc_pack.sv
+++ b/rtl/enc_pack.sv
@@ -5,8 +5,9 @@
 // frame once their last word is in the rate buffer. After an overflow or an
 // abort the frame's remaining words are dropped, always whole 64-bit words, and
 // an aborted frame's remaining lines are reported invalid one every other cycle.
-// A frame is stale once the input side has started a later frame in its region,
-// and a stale frame's remaining words are dropped as well.
+// A frame is stale once the input side has started a later frame in its region.
+// A stale frame's remaining words are dropped as well, and its line and frame
+// reports, sweep included, are never sent, because the region is no longer its own.
 module enc_pack
   import odc_pkg::*;
 (
@@ -393,9 +394,12 @@
   logic [19:0] sweep_total;
   logic        sweep_line_fire;
   logic        sweep_end_fire;
+  logic        sweep_stale;
 
-  assign sweep_line_fire = sweep_on && sweep_tick && !line_complete && sweep_line != sweep_height;
-  assign sweep_end_fire  = sweep_on && (sweep_line == sweep_height || (do_abort && frame_on))
+  assign sweep_stale     = superseded[sweep_region];
+  assign sweep_line_fire = sweep_on && !sweep_stale && sweep_tick && !line_complete
+                           && sweep_line != sweep_height;
+  assign sweep_end_fire  = sweep_on && !sweep_stale && (sweep_line == sweep_height || (do_abort && frame_on))
                            && !(line_complete && pending_last);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -413,7 +417,7 @@
       if (sweep_line_fire) begin
         sweep_line <= sweep_line + 10'd1;
       end
-      if (sweep_end_fire) begin
+      if (sweep_end_fire || sweep_stale) begin
         sweep_on <= 1'b0;
       end
       if (do_abort && frame_on) begin
@@ -439,8 +443,8 @@
       frame_end_total  <= '0;
       ev_overflow      <= 1'b0;
     end else begin
-      line_done   <= !bist_hold && (line_complete || sweep_line_fire);
-      frame_end   <= !bist_hold && ((line_complete && pending_last) || sweep_end_fire);
+      line_done   <= !bist_hold && ((line_complete && !frame_stale) || sweep_line_fire);
+      frame_end   <= !bist_hold && ((line_complete && pending_last && !frame_stale) || sweep_end_fire);
       ev_overflow <= !bist_hold && overflow;
       if (line_complete) begin
         line_done_region <= frame_region;
diff -ruN a/rtl/odc_sm.sv b/rtl/odc_sm.sv
--- a/rtl/odc_sm.sv
+++ b/rtl/odc_sm.sv
@@ -106,14 +106,19 @@
   );
 
   // pointer table
+  // A line report that meets a frame start of its own region comes from an
+  // older frame, which the packer could not yet know was stale, so it is dropped.
   logic       written;
   logic       written_region;
   logic [9:0] written_lines;
+  logic       line_report;
+
+  assign line_report = line_done && !(frame_start && (frame_start_region == line_done_region));
 
   sm_pointers u_pointers (
     .clk              (gclk),
     .rst_n            (rst_n),
-    .line_done        (line_done),
+    .line_done        (line_report),
     .line_done_region (line_done_region),
     .line_done_line   (line_done_line),
     .line_done_valid  (line_done_valid),
