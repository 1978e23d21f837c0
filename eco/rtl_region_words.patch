diff -ruN a/rtl/enc_pack.sv b/rtl/enc_pack.sv
--- a/rtl/enc_pack.sv
+++ b/rtl/enc_pack.sv
@@ -5,6 +5,8 @@
 // frame once their last word is in the rate buffer. After an overflow or an
 // abort the frame's remaining words are dropped, always whole 64-bit words, and
 // an aborted frame's remaining lines are reported invalid one every other cycle.
+// A frame is stale once the input side has started a later frame in its region,
+// and a stale frame's remaining words are dropped as well.
 module enc_pack
   import odc_pkg::*;
 (
@@ -25,6 +27,10 @@
 
   input  logic [9:0]  region_height [2],
 
+  // frame starts accepted on the input side
+  input  logic        frame_start,
+  input  logic        frame_start_region,
+
   // rate buffer port A and the reader's position
   output logic        buf_write,
   output logic [8:0]  buf_addr,
@@ -179,6 +185,38 @@
 
   assign queue_pop = do_group || do_start || (do_abort && !head_start);
 
+  // A start counts per region from the input side until the packer takes it or
+  // loses it from a full queue. A region with a start on its way already holds
+  // a later frame than the one the packer is on or sweeping there. Six starts of
+  // a region fit in the eleven cycles from the framing to here and four more in
+  // the queue, so four bits hold the count.
+  logic [3:0] starts_ahead [2];
+  logic       superseded [2];
+
+  for (genvar r = 0; r < 2; r++) begin : g_ahead
+    logic arrives;
+    logic leaves;
+
+    assign arrives = frame_start && frame_start_region == 1'(r);
+    assign leaves  = (do_start && head_region == 1'(r))
+                     || (item_valid && item_start && !queue_push && item_region == 1'(r));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        starts_ahead[r] <= '0;
+      end else if (bist_hold) begin
+        starts_ahead[r] <= '0;
+      end else begin
+        starts_ahead[r] <= starts_ahead[r] + 4'(arrives) - 4'(leaves);
+      end
+    end
+
+    assign superseded[r] = arrives || starts_ahead[r] != 4'd0;
+  end
+
+  logic frame_stale;
+  assign frame_stale = superseded[frame_region];
+
   // emission of the top 32 bits
   logic        emit;
   logic        first_half;
@@ -192,10 +230,10 @@
   assign first_half = !half;
   assign used       = write_pointer - read_pointer;
   assign room       = used <= 10'd510;
-  assign keep_first = !dead && !do_abort && !lost && room && word_index < REGION_WORDS
+  assign keep_first = !dead && !do_abort && !lost && !frame_stale && room && word_index < REGION_WORDS
                       && !(header_next && mark_full);
   assign keep       = first_half ? keep_first : half_keep;
-  assign overflow   = emit && first_half && !keep_first && !dead && !do_abort && frame_on;
+  assign overflow   = emit && first_half && !keep_first && !dead && !do_abort && !frame_stale && frame_on;
 
   logic line_complete;
   assign line_complete = emit && pending == 3'd1;
diff -ruN a/rtl/odc.sv b/rtl/odc.sv
--- a/rtl/odc.sv
+++ b/rtl/odc.sv
@@ -104,6 +104,7 @@
   logic [1:0]  frame_start_tag;
   logic [10:0] frame_start_width;
   logic [9:0]  frame_start_height;
+  logic        header_queued;
   logic        frame_end;
   logic        frame_end_region;
   logic [19:0] frame_end_total;
@@ -212,6 +213,7 @@
     .frame_start_tag    (frame_start_tag),
     .frame_start_width  (frame_start_width),
     .frame_start_height (frame_start_height),
+    .header_queued      (header_queued),
     .frame_end          (frame_end),
     .frame_end_region   (frame_end_region),
     .frame_end_total    (frame_end_total),
@@ -350,6 +352,7 @@
     .frame_start_tag    (frame_start_tag),
     .frame_start_width  (frame_start_width),
     .frame_start_height (frame_start_height),
+    .header_queued      (header_queued),
     .frame_end          (frame_end),
     .frame_end_region   (frame_end_region),
     .frame_end_total    (frame_end_total),
diff -ruN a/rtl/odc_enc.sv b/rtl/odc_enc.sv
--- a/rtl/odc_enc.sv
+++ b/rtl/odc_enc.sv
@@ -30,6 +30,7 @@
   output logic [1:0]  frame_start_tag,
   output logic [10:0] frame_start_width,
   output logic [9:0]  frame_start_height,
+  output logic        header_queued,
   output logic        frame_end,
   output logic        frame_end_region,
   output logic [19:0] frame_end_total,
@@ -345,41 +346,45 @@
   logic        mark_full;
 
   enc_pack u_pack (
-    .clk              (gclk),
-    .rst_n            (rst_n),
-    .bist_hold        (bist_hold),
-    .item_valid       (item_valid),
-    .item_group       (item_group),
-    .item_start       (item_start),
-    .item_abort       (item_abort),
-    .item_code        (item_code),
-    .item_length      (item_length),
-    .item_pad         (item_pad),
-    .item_line_end    (item_line_end),
-    .item_frame_end   (item_frame_end),
-    .item_region      (item_region),
-    .region_height    (region_height),
-    .buf_write        (buf_write),
-    .buf_addr         (buf_write_addr),
-    .buf_data         (buf_write_data),
-    .write_pointer    (write_pointer),
-    .read_pointer     (read_pointer),
-    .mark_push        (mark_push),
-    .mark_addr        (mark_addr),
-    .mark_region      (mark_region),
-    .mark_full        (mark_full),
-    .line_done        (line_done),
-    .line_done_region (line_done_region),
-    .line_done_line   (line_done_line),
-    .line_done_valid  (line_done_valid),
-    .line_done_start  (line_done_start),
-    .frame_end        (frame_end),
-    .frame_end_region (frame_end_region),
-    .frame_end_total  (frame_end_total),
-    .ev_overflow      (ev_overflow),
-    .active           (pack_active)
+    .clk                (gclk),
+    .rst_n              (rst_n),
+    .bist_hold          (bist_hold),
+    .item_valid         (item_valid),
+    .item_group         (item_group),
+    .item_start         (item_start),
+    .item_abort         (item_abort),
+    .item_code          (item_code),
+    .item_length        (item_length),
+    .item_pad           (item_pad),
+    .item_line_end      (item_line_end),
+    .item_frame_end     (item_frame_end),
+    .item_region        (item_region),
+    .region_height      (region_height),
+    .frame_start        (frame_start),
+    .frame_start_region (frame_start_region),
+    .buf_write          (buf_write),
+    .buf_addr           (buf_write_addr),
+    .buf_data           (buf_write_data),
+    .write_pointer      (write_pointer),
+    .read_pointer       (read_pointer),
+    .mark_push          (mark_push),
+    .mark_addr          (mark_addr),
+    .mark_region        (mark_region),
+    .mark_full          (mark_full),
+    .line_done          (line_done),
+    .line_done_region   (line_done_region),
+    .line_done_line     (line_done_line),
+    .line_done_valid    (line_done_valid),
+    .line_done_start    (line_done_start),
+    .frame_end          (frame_end),
+    .frame_end_region   (frame_end_region),
+    .frame_end_total    (frame_end_total),
+    .ev_overflow        (ev_overflow),
+    .active             (pack_active)
   );
 
+  assign header_queued = mark_push;
+
   // rate buffer
   sram_2p_512x32 u_ratebuf (
     .clk         (gclk),
diff -ruN a/rtl/odc_sm.sv b/rtl/odc_sm.sv
--- a/rtl/odc_sm.sv
+++ b/rtl/odc_sm.sv
@@ -1,7 +1,10 @@
 // Store manager. Encoder words go out on the memory write port at the base of
 // their frame region plus the word index, and the state of both regions (tag,
 // geometry, words accepted, lines with pointers, frame end) is kept for the
-// decoder. Line start pointers of both regions live in one 512x64 table.
+// decoder. A region counts words from its own frame's header, which is the
+// first header that the encoder queued after the frame started, because older
+// frames' words can still be on their way then. Line start pointers of both
+// regions live in one 512x64 table.
 module odc_sm (
   input  logic             clk,
   input  logic             rst_n,
@@ -23,6 +26,7 @@
   input  logic [1:0]       frame_start_tag,
   input  logic [10:0]      frame_start_width,
   input  logic [9:0]       frame_start_height,
+  input  logic             header_queued,
   input  logic             frame_end,
   input  logic             frame_end_region,
   input  logic [19:0]      frame_end_total,
@@ -135,22 +139,58 @@
     .bist_fail        (bist_fail)
   );
 
+  // headers between the encoder's rate buffer and the memory
+  // At most four wait in the rate buffer, one per frame start mark, and six
+  // more fit in the stream registers between it and the memory.
+  logic       header_accepted;
+  logic [3:0] headers_pending;
+  logic [3:0] headers_pending_next;
+
+  assign header_accepted      = accepted && accepted_first;
+  assign headers_pending_next = headers_pending + 4'(header_queued) - 4'(header_accepted);
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      headers_pending <= '0;
+    end else if (bist_hold) begin
+      headers_pending <= '0;
+    end else begin
+      headers_pending <= headers_pending_next;
+    end
+  end
+
   // region state
   // The base is latched at frame start so that a register write in mid-frame
-  // moves only later frames.
+  // moves only later frames. Every header pending at a start belongs to an
+  // older frame, and the region skips that many before its own. The packer
+  // queues no header for a frame that a later start has already made stale.
   for (genvar r = 0; r < 2; r++) begin : g_region
-    logic starts;
-    logic ends;
-    logic counts;
-    logic lines_written;
+    logic       starts;
+    logic       ends;
+    logic       counts;
+    logic       lines_written;
+    logic [3:0] headers_ahead;
 
     assign starts        = frame_start && (frame_start_region == 1'(r));
     assign ends          = frame_end && (frame_end_region == 1'(r));
-    assign counts        = accepted && (accepted_region == 1'(r));
+    assign counts        = accepted && (accepted_region == 1'(r))
+                           && (accepted_first ? (headers_ahead == 4'd0) : (region_words[r] != '0));
     assign lines_written = written && (written_region == 1'(r));
 
     always_ff @(posedge gclk or negedge rst_n) begin
       if (!rst_n) begin
+        headers_ahead <= '0;
+      end else if (bist_hold) begin
+        headers_ahead <= '0;
+      end else if (starts) begin
+        headers_ahead <= headers_pending_next;
+      end else if (header_accepted && headers_ahead != 4'd0) begin
+        headers_ahead <= headers_ahead - 4'd1;
+      end
+    end
+
+    always_ff @(posedge gclk or negedge rst_n) begin
+      if (!rst_n) begin
         region_tag[r]    <= '0;
         region_width[r]  <= '0;
         region_height[r] <= '0;
@@ -210,7 +250,7 @@
     end
   end
 
-  assign clock_enable = stream_busy || pointers_busy || frame_start || frame_end
+  assign clock_enable = stream_busy || pointers_busy || frame_start || frame_end || header_queued
                         || bist_hold || bist_enable || bist_enable_q || bist_valid || bist_clear;
 
 endmodule
diff -ruN a/tests/unit/sm/sm_tb.sv b/tests/unit/sm/sm_tb.sv
--- a/tests/unit/sm/sm_tb.sv
+++ b/tests/unit/sm/sm_tb.sv
@@ -22,6 +22,7 @@
   logic [1:0]       frame_start_tag;
   logic [10:0]      frame_start_width;
   logic [9:0]       frame_start_height;
+  logic             header_queued;
   logic             frame_end;
   logic             frame_end_region;
   logic [19:0]      frame_end_total;
@@ -68,6 +69,7 @@
     .frame_start_tag    (frame_start_tag),
     .frame_start_width  (frame_start_width),
     .frame_start_height (frame_start_height),
+    .header_queued      (header_queued),
     .frame_end          (frame_end),
     .frame_end_region   (frame_end_region),
     .frame_end_total    (frame_end_total),
@@ -134,6 +136,7 @@
   int     written_words = 0;
   int     accepted [2];
   bit     stall_seen;
+  int     headers_to_queue = 0;
 
   task automatic queue_frame_words(input logic region, input logic [19:0] base, input int count);
     word_t w;
@@ -143,6 +146,9 @@
       w.first = (i == 0);
       w.region = region;
       send.push_back(w);
+      if (i == 0) begin
+        headers_to_queue++;
+      end
       if (i < 32'h2A800) begin
         e.addr = base + 20'(i);
         e.data = w.data;
@@ -172,6 +178,19 @@
     end
   end
 
+  // one header_queued pulse for each header put in the queue, as the encoder's rate buffer would give
+  always @(negedge clk) begin
+    if (!rst_n) begin
+      header_queued = 1'b0;
+      headers_to_queue = 0;
+    end else begin
+      header_queued = headers_to_queue != 0;
+      if (header_queued) begin
+        headers_to_queue--;
+      end
+    end
+  end
+
   // memory side: one write per accepted cycle, valid and data held while not ready
   logic        held_valid;
   logic [19:0] held_addr;
@@ -307,6 +326,9 @@
     repeat (4) @(negedge clk);
   endtask
 
+  int older_accepted;
+  int own_accepted;
+
   initial begin
     rst_n = 1'b0;
     wr_valid = 1'b0;
@@ -335,6 +357,8 @@
     mem_wr_ready = 1'b0;
     stall_seen = 1'b0;
     void'($urandom(3));
+    older_accepted = 0;
+    own_accepted = 0;
 
     repeat (4) @(negedge clk);
     rst_n = 1'b1;
@@ -470,6 +494,30 @@
     read_pointer(1'b1, 0);
     drain();
 
+    // an older frame's words still queued at a start of their region are not counted
+    ready_percent = 0;
+    pulse_frame_start(1'b0, 2'd1, 480, 2);
+    queue_frame_words(1'b0, 20'h11111, 30);
+    repeat (10) @(negedge clk);
+    older_accepted = accepted[0];
+    pulse_frame_start(1'b0, 2'd3, 480, 2);
+    if (region_words[0] !== 20'd0) begin
+      fail("region 0 words not cleared with an older frame queued");
+    end
+    queue_frame_words(1'b0, 20'h11111, 20);
+    ready_percent = 70;
+    while (send.size() != 0 || writes.size() != 0) begin
+      @(negedge clk);
+      own_accepted = accepted[0] - older_accepted - 30;
+      if (region_words[0] !== 20'((own_accepted > 0) ? own_accepted : 0)) begin
+        fail($sformatf("region_words %0d with %0d words of the frame accepted", region_words[0], own_accepted));
+      end
+    end
+    drain();
+    if (region_words[0] !== 20'd20) begin
+      fail($sformatf("region_words %0d after the frame, expected 20", region_words[0]));
+    end
+
     $display("words written %0d, pointer reads %0d, stalls seen %0d", written_words, reads_done, stall_seen);
     if (errors != 0 || reads_done < 250 || written_words < 170000 || !stall_seen) begin
       $display("TEST FAIL");
