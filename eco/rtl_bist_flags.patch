diff -ruN a/rtl/odc_mbist.sv b/rtl/odc_mbist.sv
--- a/rtl/odc_mbist.sv
+++ b/rtl/odc_mbist.sv
@@ -2,7 +2,9 @@
 // with a solid background over the three macro groups in turn, one group's
 // bist_enable at a time, while bist_hold keeps the functional users idle. The
 // collars do the reads, writes and compares, so we only broadcast one
-// operation per cycle and collect their sticky fail flags at the end.
+// operation per cycle and collect their sticky fail flags at the end. The fail
+// flags change only while done is 0, settling a cycle before done rises and
+// clearing a cycle after it falls at the next start.
 module odc_mbist (
   input  logic        clk,
   input  logic        rst_n,
@@ -137,12 +139,14 @@
             bist_hold  <= 1'b1;
             bist_busy  <= 1'b1;
             bist_done  <= 1'b0;
-            bist_fail  <= '0;
           end
         end
 
+        // Clear the last run's flags a cycle after done has fallen, so that a
+        // reader in another clock domain never takes done with cleared flags.
         S_ENTER: begin
-          gap <= gap - 2'd1;
+          gap       <= gap - 2'd1;
+          bist_fail <= '0;
           if (gap == 2'd0) begin
             state              <= S_SETTLE;
             gap                <= GAP_LOAD;
