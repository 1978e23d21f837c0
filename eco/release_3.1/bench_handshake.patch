diff -ruN a/tb/tb_axi.svh b/tb/tb_axi.svh
--- a/tb/tb_axi.svh	2026-12-25 20:50:12.455350507 +0000
+++ b/tb/tb_axi.svh	2026-12-25 21:21:34.903499417 +0000
@@ -34,6 +34,11 @@
   localparam int RESP_ABORTED = -1;
 
   int axi_fixed_order = -1;
+
+  // Set while a run drives a second write into the slave as a table write waits for its
+  // slot. The slave takes it and holds it behind that write's response.
+  bit axi_write_behind_table = 1'b0;
+
   bit axi_write_busy = 1'b0;
   bit axi_read_busy = 1'b0;
   bit axi_write_taken = 1'b0;
@@ -304,9 +309,11 @@
     end
   endtask
 
-  // Protocol monitor at the aclk sample points. Outputs are checked as held in reset
-  // from the second edge that samples aresetn low, since the slave registers aresetn once.
+  // Protocol monitor at the aclk sample points. The handshake registers clear as
+  // aresetn falls and load 0 at the first edge that samples it high again, so the
+  // outputs are checked as quiet while aresetn is low and for one cycle after that edge.
   int          axi_low_edges = 0;
+  int          axi_high_edges = 0;
   logic        aresetn_sampled = 1'b0;
   int          axi_aw_count = 0;
   int          axi_w_count = 0;
@@ -331,6 +338,7 @@
 
     // aresetn as sampled by the edge that produced the current outputs
     axi_low_edges = aresetn_sampled ? 0 : axi_low_edges + 1;
+    axi_high_edges = aresetn_sampled ? axi_high_edges + 1 : 0;
     aresetn_sampled = aresetn;
 
     if (!checks_armed) begin
@@ -339,13 +347,13 @@
       return;
     end
 
-    if (axi_low_edges >= 2) begin
+    if (!aresetn || axi_high_edges < 2) begin
       if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
-        fail_once("AXI quiet in reset", $sformatf("AXI slave active in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
+        fail_once("AXI quiet in reset", $sformatf("AXI slave active in reset or in the cycle after its release edge (awready %b wready %b arready %b bvalid %b rvalid %b)",
                        s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
       end
     end
-    if (axi_low_edges > 0) begin
+    if (!aresetn || axi_low_edges > 0) begin
       axi_aw_count = 0;
       axi_w_count = 0;
       axi_b_count = 0;
@@ -384,7 +392,7 @@
       fail_once("awready with wready", $sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
     end
     if (((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
-        && (axi_b_count < written || axi_r_count < axi_ar_count)) begin
+        && (axi_b_count < written || axi_r_count < axi_ar_count) && !axi_write_behind_table) begin
       fail_once("one transaction at a time", "a transaction taken while a response is pending");
     end
 
diff -ruN a/tb/tb_memory.svh b/tb/tb_memory.svh
--- a/tb/tb_memory.svh	2026-12-25 20:50:12.455610848 +0000
+++ b/tb/tb_memory.svh	2026-12-25 21:21:34.903698322 +0000
@@ -51,13 +51,16 @@
 
   // Write stream of a sof storm. Frames there may write no word at all, so a header is
   // given to the latest frame of its region that started at least STORM_HEADER_CYCLES
-  // before it. We code every frame from its own pixels, and its header and words must
-  // match that stream from the start, so a word of any other frame fails.
+  // before it. After a long write stall the headers wait in order, and storm_in_order
+  // gives each to the oldest such frame without one. We code every frame from its own
+  // pixels, and its header and words must match that stream from the start, so a word
+  // of any other frame fails.
   localparam int STORM_HEADER_CYCLES = 14;
   localparam int STORM_START_CYCLES = 4;
   localparam int STORM_WIDTH = 480;
 
   bit          storm_words = 1'b0;
+  bit          storm_in_order = 1'b0;
   int          storm_frame = -1;
   int          storm_word = 0;
   logic [19:0] storm_base = '0;
@@ -600,6 +603,15 @@
     return frame;
   endfunction
 
+  function automatic int storm_next_frame(input int region, input longint when);
+    foreach (frame_sof_cycle[f]) begin
+      if (f % 2 == region && f > storm_region_frame[region] && frame_sof_cycle[f] <= when) begin
+        return f;
+      end
+    end
+    return -1;
+  endfunction
+
   function automatic void storm_write(input logic [19:0] address, input logic [63:0] data);
     int region;
     int frame;
@@ -613,7 +625,11 @@
     end
 
     if (region >= 0) begin
-      frame = storm_frame_at(region, cycle - STORM_HEADER_CYCLES);
+      if (storm_in_order) begin
+        frame = storm_next_frame(region, cycle - STORM_HEADER_CYCLES);
+      end else begin
+        frame = storm_frame_at(region, cycle - STORM_HEADER_CYCLES);
+      end
       if (frame < 0 || frame <= storm_region_frame[region]) begin
         fail($sformatf("header at %05h: no frame of region %0d without a header started %0d cycles before",
                        address, region, STORM_HEADER_CYCLES));
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh	2026-12-25 20:50:12.454405135 +0000
+++ b/tb/tb_runs.svh	2026-12-25 21:21:34.903019572 +0000
@@ -602,9 +602,72 @@
     check_register(REG_STATUS, (32'h1 << ST_OVERFLOW) | (32'h1 << ST_FRAMING) | (32'h1 << ST_TABLES), 32'h33F,
                    "status after the sof storm");
     check_register(REG_FRAME_COUNT, sizes.size() + 3, 32'hFFFF, "frames accepted in the sof storm");
+
+    storm_header_lag(sizes.size() + 3);
+    storm_in_order = 1'b0;
     storm_words = 1'b0;
   endtask
 
+  // A write stall after a whole frame in region 0, with three frames cut after 64 pixels
+  // and a whole frame sent behind it, leaves the three cut frames' headers waiting when
+  // that whole frame starts in region 0. The frame after it must still be overdriven
+  // from it.
+  localparam int LAG_STALL_CYCLES = 400;
+  localparam int LAG_CUT_PIXELS = 64;
+
+  task automatic storm_header_lag(input int first);
+    int frame;
+    int pattern;
+    int checked;
+    int overlong;
+    int foreign;
+
+    overlong = storm_overlong;
+    foreign = storm_foreign;
+    frame = first;
+    pattern = 100;
+    repeat (1 + frame % 2) begin
+      storm_code_frame(frame, STORM_WIDTH, pattern);
+      send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, MODE_ANY, pattern, -1);
+      drive_idle(1000);
+      frame++;
+      pattern++;
+    end
+
+    storm_in_order = 1'b1;
+    write_stall_from = cycle;
+    write_stall_until = cycle + LAG_STALL_CYCLES;
+    repeat (3) begin
+      storm_code_frame(frame, LAG_CUT_PIXELS, pattern);
+      send_own_frame(STORM_WIDTH, 1, LAG_CUT_PIXELS, MODE_ANY, pattern, -1);
+      frame++;
+      pattern++;
+    end
+    storm_code_frame(frame, STORM_WIDTH, pattern);
+    send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, MODE_ANY, pattern, -1);
+    drive_idle(1500);
+    storm_code_frame(frame + 1, STORM_WIDTH, pattern + 1);
+    checked = frames_sent;
+    send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, MODE_EXACT, pattern + 1, pattern);
+    drive_idle(1000);
+    wait_pixels_out();
+
+    for (int f = frame; f <= frame + 1; f++) begin
+      if (storm_written[f] != storm_stream[f].size() + 1 || storm_cut[f]) begin
+        fail($sformatf("frame %0d after the write stall: %0d words written, its own codes take %0d",
+                       f - frame, storm_written[f], storm_stream[f].size() + 1));
+      end
+    end
+    if (frame_matches[checked] != STORM_WIDTH) begin
+      fail($sformatf("frame after the write stall and three cut frames: %0d of %0d pixels overdriven (%0d equal the input)",
+                     frame_matches[checked], STORM_WIDTH, frame_as_input[checked]));
+    end
+    if (storm_overlong != overlong || storm_foreign != foreign) begin
+      fail($sformatf("write stall: %0d frames wrote more words than their own codes, %0d a word not their own",
+                     storm_overlong - overlong, storm_foreign - foreign));
+    end
+  endtask
+
   // A long read latency in frame 1 starves the decoder
   task automatic run_starve();
     start_run("frames", 4, 4, 160000);
@@ -658,6 +721,58 @@
     if (headers_matched != 4) begin
       fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
     end
+
+    late_third_pixel();
+  endtask
+
+  // After a core reset and a line of flat patches the fullness is low and the packer
+  // empty, so a group of noise codes to more than a word. With enable at 0 the encoder
+  // runs on its own activity, and when the group's third pixel comes LATE_PIXEL_CYCLES
+  // after the other two, its first word must follow within GROUP_WORD_CYCLES.
+  localparam int LATE_WIDTH = 480;
+  localparam int LATE_PIXEL_CYCLES = 300;
+  localparam int GROUP_WORD_CYCLES = 200;
+
+  task automatic late_third_pixel();
+    int     words;
+    longint sent;
+
+    pulse_core_reset(4);
+    wait_clk(4);
+    memwr_check = 1'b0;
+    write_register(REG_FRAME_WIDTH, LATE_WIDTH);
+    write_register(REG_FRAME_HEIGHT, 2);
+    write_register(REG_CTRL, 32'h1);
+    drive_idle(16);
+
+    for (int x = 0; x < LATE_WIDTH; x++) begin
+      drive_pixel(patch_pixel(0, x, 0), x == 0, x == 0, -1, x, -1);
+    end
+    drive_idle(1);
+    write_register(REG_CTRL, 32'h0);
+    drive_idle(1000);
+
+    drive_pixel(24'(random_word()), 1'b0, 1'b1, -1, LATE_WIDTH, -1);
+    drive_pixel(24'(random_word()), 1'b0, 1'b0, -1, LATE_WIDTH + 1, -1);
+    drive_idle(LATE_PIXEL_CYCLES);
+    words = words_written;
+    drive_pixel(24'(random_word()), 1'b0, 1'b0, -1, LATE_WIDTH + 2, -1);
+    sent = cycle;
+    while (words_written == words && cycle - sent < GROUP_WORD_CYCLES) begin
+      drive_idle(1);
+    end
+    if (words_written == words) begin
+      fail($sformatf("no word written within %0d cycles of a group's third pixel, sent %0d cycles after the other two with enable at 0",
+                     GROUP_WORD_CYCLES, LATE_PIXEL_CYCLES));
+    end else begin
+      note($sformatf("late third pixel: first word %0d cycles after it", cycle - sent));
+    end
+
+    for (int x = 3; x < LATE_WIDTH; x++) begin
+      drive_pixel(24'(random_word()), 1'b0, 1'b0, -1, LATE_WIDTH + x, -1);
+    end
+    drive_idle(1000);
+    wait_pixels_out();
   endtask
 
   // rst_n, aresetn and trst_n alone, each in mid-traffic
@@ -788,6 +903,16 @@
           end
         end
         write_table_word(11, tables_typical[11][31:0], RESP_OKAY);
+
+        // aresetn between clock edges with each handshake output up, and a write held
+        // behind a table write, which must never act
+        held_write_across_axi_reset(REG_BIST_CTRL, 32'h1, "BIST start held behind a table write");
+        handshake_across_axi_reset();
+        response_across_axi_reset();
+        wait_clk(20);
+        check_register(REG_BIST_STATUS, 0, 32'h3_3FFF, "BIST_STATUS after a held BIST start and aresetn");
+        check_register(REG_STATUS, (32'h1 << ST_DISPLACED) | (32'h1 << ST_TABLES), 32'h33F,
+                       "status after a W1C cut by aresetn");
       end
     join
     wait_pixels_out();
@@ -798,14 +923,226 @@
     note($sformatf("%0d pixels lost at rst_n", pixels_lost));
   endtask
 
+  // aresetn falls 2.3 ns after a drive point, between clock edges, and the five
+  // handshake outputs must be 0 before the next edge
+  task automatic axi_reset_between_edges(input string what);
+    #2.3;
+    assert_axi_reset();
+    #0.5;
+    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
+      fail($sformatf("%s: in the first cycle of aresetn awready %b wready %b arready %b bvalid %b rvalid %b",
+                     what, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
+    end
+  endtask
+
+  // Release after the minimum length, with a write and a read of FRAME_HEIGHT presented in
+  // the last cycle of the reset and held across its release. The slave must raise no ready
+  // and no valid in the cycle after the first edge that samples aresetn high, then serve
+  // the write first.
+  task automatic release_axi_reset_with_valids(input string what);
+    logic [9:0]  height;
+    logic [31:0] data;
+    int          write_response;
+    int          read_response;
+    bit          write_taken;
+    bit          read_taken;
+    int          count;
+
+    height = 10'(random_range(1, 719));
+    aclk_point();
+    aclk_point();
+    s_axi_awaddr = REG_FRAME_HEIGHT;
+    s_axi_wdata = {22'h0, height};
+    s_axi_wstrb = 4'hF;
+    s_axi_araddr = REG_FRAME_HEIGHT;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = 1'b1;
+    aclk_point();
+    aresetn = 1'b1;
+    aclk_point();
+    #1;
+    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
+      fail($sformatf("%s: in the cycle after the release edge awready %b wready %b arready %b bvalid %b rvalid %b",
+                     what, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
+    end
+
+    write_taken = 1'b0;
+    read_taken = 1'b0;
+    write_response = RESP_ABORTED;
+    read_response = RESP_ABORTED;
+    data = '0;
+    count = 0;
+    while ((write_response == RESP_ABORTED || read_response == RESP_ABORTED) && count < 40) begin
+      write_taken |= s_axi_awvalid && s_axi_awready;
+      read_taken |= s_axi_arvalid && s_axi_arready;
+      if (s_axi_bvalid && s_axi_bready) begin
+        write_response = int'(s_axi_bresp);
+      end
+      if (s_axi_rvalid && s_axi_rready) begin
+        read_response = int'(s_axi_rresp);
+        data = s_axi_rdata;
+      end
+      aclk_point();
+      s_axi_awvalid = !write_taken;
+      s_axi_wvalid = !write_taken;
+      s_axi_arvalid = !read_taken;
+      s_axi_bready = write_taken && write_response == RESP_ABORTED;
+      s_axi_rready = read_taken && read_response == RESP_ABORTED;
+      #1;
+      count++;
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != {22'h0, height}) begin
+      fail($sformatf("%s: write and read held across the release answered %0d and %0d, read %08h, expected %08h",
+                     what, write_response, read_response, data, {22'h0, height}));
+    end
+  endtask
+
+  // A table write waits for its slot, and a second write is taken behind it and held
+  // while the table write's response waits. aresetn then falls with that response up.
+  task automatic held_write_across_axi_reset(input logic [11:0] address, input logic [31:0] data,
+                                             input string what);
+    int word;
+    int count;
+
+    word = random_range(0, 767);
+    axi_write_behind_table = 1'b1;
+    aclk_point();
+    s_axi_awaddr = table_address(word);
+    s_axi_wdata = tables_typical[word][31:0];
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    #1;
+    count = 0;
+    while (!s_axi_awready && count < 20) begin
+      aclk_point();
+      #1;
+      count++;
+    end
+    if (!s_axi_awready) begin
+      fail($sformatf("%s: table write %0d not taken", what, word));
+    end
+
+    // the second write, presented from the cycle after the table write was taken
+    aclk_point();
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    #1;
+    count = 0;
+    while (!s_axi_awready && count < 20) begin
+      aclk_point();
+      #1;
+      count++;
+    end
+    if (!s_axi_awready) begin
+      fail($sformatf("%s: the second write was not taken while the table write waited", what));
+    end
+    aclk_point();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_awaddr = 12'(random_word());
+    s_axi_wdata = random_word();
+
+    // the table write's response, left waiting
+    #1;
+    count = 0;
+    while (!s_axi_bvalid && count < 100) begin
+      aclk_point();
+      #1;
+      count++;
+    end
+    if (!s_axi_bvalid) begin
+      fail($sformatf("%s: no response to the table write", what));
+    end
+    aclk_point();
+    axi_reset_between_edges(what);
+    axi_write_behind_table = 1'b0;
+    release_axi_reset_with_valids(what);
+  endtask
+
+  // A W1C of STATUS.displaced and a read of STATUS presented together; aresetn falls
+  // while their readies are up, so neither is taken
+  task automatic handshake_across_axi_reset();
+    int count;
+
+    aclk_point();
+    s_axi_awaddr = REG_STATUS;
+    s_axi_wdata = 32'h1 << ST_DISPLACED;
+    s_axi_wstrb = 4'hF;
+    s_axi_araddr = REG_STATUS;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = 1'b1;
+    #1;
+    count = 0;
+    while (!(s_axi_awready && s_axi_arready) && count < 20) begin
+      aclk_point();
+      #1;
+      count++;
+    end
+    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
+      fail("the readies of a write and a read presented together did not rise together");
+    end
+    axi_reset_between_edges("W1C and read with their readies up");
+    release_axi_reset_with_valids("W1C and read with their readies up");
+  endtask
+
+  // A read of ID whose data waits with rready low. A second read presented meanwhile
+  // must not be taken, and aresetn falls with rvalid up and that read in flight.
+  task automatic response_across_axi_reset();
+    int count;
+    bit taken;
+
+    aclk_point();
+    s_axi_araddr = REG_ID;
+    s_axi_arvalid = 1'b1;
+    #1;
+    count = 0;
+    while (!s_axi_rvalid && count < 20) begin
+      taken = s_axi_arvalid && s_axi_arready;
+      aclk_point();
+      if (taken) begin
+        s_axi_arvalid = 1'b0;
+      end
+      #1;
+      count++;
+    end
+    if (!s_axi_rvalid) begin
+      fail("no read data for ID");
+    end
+    s_axi_araddr = REG_STATUS;
+    s_axi_arvalid = 1'b1;
+    repeat (3) begin
+      aclk_point();
+      #1;
+      if (s_axi_arready) begin
+        fail("arready while read data waits for rready");
+      end
+    end
+    axi_reset_between_edges("read data waiting");
+    release_axi_reset_with_valids("read data waiting");
+  endtask
+
   // All three resets together at their minimum lengths
   task automatic reset_all_with_access();
     fork
       reset_all_minimum();
       begin
-        // first cycle after aresetn ends
-        wait (!aresetn);
-        wait (aresetn);
+        // First cycle after aresetn ends. aresetn is polled on clk, because a wait on it
+        // shares its trigger with the slave's asynchronous clear in the simulator, which
+        // then misses the clear.
+        do begin
+          @(negedge clk);
+        end while (aresetn);
+        do begin
+          @(negedge clk);
+        end while (!aresetn);
         check_id_now();
       end
       begin
