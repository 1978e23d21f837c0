diff -ruN a/tb/tb_memory.svh b/tb/tb_memory.svh
--- a/tb/tb_memory.svh	2026-12-25 00:42:07.030535082 +0000
+++ b/tb/tb_memory.svh	2026-12-25 00:50:48.145843155 +0000
@@ -49,6 +49,22 @@
   int          memwr_index = 0;
   int          headers_matched = 0;
 
+  // Write stream of a sof storm. Frames there may write no word at all, so a header is
+  // given to the latest frame of its region that started at least STORM_HEADER_CYCLES
+  // before it. A frame's words follow its header one after another, and no more of them
+  // than its own pixels can code, so a later frame's codes cannot pass as its own.
+  localparam int STORM_HEADER_CYCLES = 14;
+  localparam int STORM_START_CYCLES = 4;
+
+  bit          storm_words = 1'b0;
+  int          storm_frame = -1;
+  int          storm_word = 0;
+  int          storm_words_limit = 0;
+  logic [19:0] storm_base = '0;
+  int          storm_region_frame [2] = '{-1, -1};
+  int          storm_headers = 0;
+  int          storm_overlong = 0;
+
   // handshakes pending from the previous cycle
   bit          write_waiting = 1'b0;
   logic [19:0] write_waiting_address = '0;
@@ -143,7 +159,9 @@
     if (mem_wr_valid && mem_wr_ready) begin
       memory_store[mem_wr_addr] = mem_wr_data;
       words_written++;
-      if (armed) begin
+      if (armed && storm_words) begin
+        storm_write(mem_wr_addr);
+      end else if (armed) begin
         accept_write(mem_wr_addr, mem_wr_data);
         word_frame[mem_wr_addr] = frame_tag(written_frame);
       end else begin
@@ -196,6 +214,9 @@
   int          region_frame [2] = '{-1, -1};
   logic [19:0] region_start_base [2] = '{20'h00000, 20'h2A800};
   longint      word_frame [logic [19:0]];
+  longint      frame_sof_cycle [int];
+  int          frame_planned_pixels [int];
+  int          next_frame_pixels = 0;
   longint      reader_tag = -1;
   int          reader_frame = -1;
   logic [19:0] reader_base = '0;
@@ -218,6 +239,8 @@
 
   function automatic void frame_tracker_reset();
     frames_started = 0;
+    frame_sof_cycle.delete();
+    frame_planned_pixels.delete();
     frame_epoch++;
     region_frame = '{-1, -1};
     reader_tag = -1;
@@ -233,6 +256,8 @@
       longest_write_lag = frames_started - written_frame;
     end
     region = frames_started % 2;
+    frame_sof_cycle[frames_started] = cycle;
+    frame_planned_pixels[frames_started] = next_frame_pixels;
     region_frame[region] = frames_started;
     region_start_base[region] = region_base[region];
     frames_started++;
@@ -252,6 +277,16 @@
         reader_frame = region_frame[r];
         reader_tag = frame_tag(reader_frame);
         reader_base = address;
+
+        // In a storm a header can be written just as later sofs of its region come in,
+        // and the decoder, still on the older frame, reads it before the starts reach it.
+        if (storm_words) begin
+          frame = storm_frame_at(r, cycle - STORM_START_CYCLES);
+          if (frame >= 0 && word_frame.exists(address) && word_frame[address] == frame_tag(frame)) begin
+            reader_frame = frame;
+            reader_tag = frame_tag(reader_frame);
+          end
+        end
       end
     end
 
@@ -368,6 +403,65 @@
     end
   endfunction
 
+  // the header, then at most 79 bits a group and a line's padding
+  function automatic int frame_word_limit(input int pixels);
+    int groups;
+    groups = (pixels + 2) / 3;
+    return 1 + (groups * 79 + 63 + 63) / 64;
+  endfunction
+
+  // the latest frame of a region that started at or before a cycle
+  function automatic int storm_frame_at(input int region, input longint when);
+    int frame;
+    frame = -1;
+    foreach (frame_sof_cycle[f]) begin
+      if (f % 2 == region && frame_sof_cycle[f] <= when) begin
+        frame = f;
+      end
+    end
+    return frame;
+  endfunction
+
+  function automatic void storm_write(input logic [19:0] address);
+    int region;
+    int frame;
+
+    region = -1;
+    for (int r = 0; r < 2; r++) begin
+      if (address == region_base[r]) begin
+        region = r;
+      end
+    end
+
+    if (region >= 0) begin
+      frame = storm_frame_at(region, cycle - STORM_HEADER_CYCLES);
+      if (frame < 0 || frame <= storm_region_frame[region]) begin
+        fail($sformatf("header at %05h: no frame of region %0d without a header started %0d cycles before",
+                       address, region, STORM_HEADER_CYCLES));
+        storm_frame = -1;
+        return;
+      end
+      storm_region_frame[region] = frame;
+      storm_frame = frame;
+      storm_base = address;
+      storm_word = 0;
+      storm_words_limit = frame_word_limit(frame_planned_pixels[frame]);
+      storm_headers++;
+    end else if (storm_frame < 0 || address != storm_base + 20'(storm_word + 1)) begin
+      fail($sformatf("write at %05h: neither a region base nor the next word of a frame", address));
+      storm_frame = -1;
+      return;
+    end else begin
+      storm_word++;
+      if (storm_word == storm_words_limit) begin
+        storm_overlong++;
+        fail($sformatf("frame %0d of %0d pixels: word %0d at %05h is more than its pixels can code (%0d words)",
+                       storm_frame, frame_planned_pixels[storm_frame], storm_word, address, storm_words_limit));
+      end
+    end
+    word_frame[address] = frame_tag(storm_frame);
+  endfunction
+
   function automatic void check_frame_words();
     int expected;
     expected = case_frame_word[memwr_case_frame + 1] - case_frame_word[memwr_case_frame];
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh	2026-12-25 00:42:07.030679516 +0000
+++ b/tb/tb_runs.svh	2026-12-25 00:50:48.144962159 +0000
@@ -490,6 +490,92 @@
       fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
     end
     check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted");
+
+    run_sof_storm();
+  endtask
+
+  // Bursts of sofs one to twelve pixels apart overflow the packer's item queue. Each burst
+  // ends in a longer frame, cut by the next burst in the first half of the storm and whole
+  // (one line) in the second, where a start then follows a complete frame. No frame may
+  // write more words than its own pixels code to, and STATUS.overflow must tell of the
+  // loss. The sizes are drawn before the storm, so the storm does not depend on the block.
+  // Flat patches keep the codec lossless. The last storm frame may write nothing, and the
+  // decoder then waits on it until the second sof after it, so the third frame after the
+  // storm is the first that must be overdriven.
+  localparam int STORM_WIDTH = 480;
+  localparam int STORM_BURSTS = 64;
+
+  task automatic send_storm_frame(input int pixels, input int pattern);
+    next_frame_pixels = pixels;
+    for (int x = 0; x < pixels; x++) begin
+      drive_pixel(patch_pixel(pattern, x, 0), x == 0, x == 0, -1, x, -1);
+    end
+  endtask
+
+  task automatic run_sof_storm();
+    int sizes[$];
+    int whole;
+    int first;
+
+    pulse_core_reset(4);
+    wait_clk(4);
+    watchdog_cycles = cycle + STORM_BURSTS * 600 + 20000;
+    write_mode = WRITE_ALWAYS;
+    memwr_check = 1'b0;
+    storm_words = 1'b1;
+    storm_region_frame = '{-1, -1};
+    storm_frame = -1;
+    storm_headers = 0;
+    storm_overlong = 0;
+    write_register(REG_FRAME_WIDTH, STORM_WIDTH);
+    write_register(REG_FRAME_HEIGHT, 1);
+    set_tables();
+    drive_idle(16);
+
+    whole = 0;
+    for (int burst = 0; burst < STORM_BURSTS; burst++) begin
+      repeat (random_range(2, 6)) begin
+        sizes.push_back(random_range(1, 12));
+      end
+      repeat (random_range(0, 4)) begin
+        sizes.push_back(random_range(1, 2));
+      end
+      if (burst < STORM_BURSTS / 2) begin
+        sizes.push_back(random_range(240, STORM_WIDTH - 12));
+      end else begin
+        sizes.push_back(STORM_WIDTH);
+        whole++;
+      end
+    end
+    sizes.push_back(6);
+
+    foreach (sizes[f]) begin
+      send_storm_frame(sizes[f], f);
+    end
+    drive_idle(1000);
+
+    // three whole frames after the storm, the last overdriven from the one before
+    first = frames_sent;
+    for (int f = 0; f < 3; f++) begin
+      next_frame_pixels = STORM_WIDTH;
+      send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, (f < 2) ? MODE_ANY : MODE_EXACT, f + 1, f);
+      drive_idle(1000);
+    end
+    wait_pixels_out();
+
+    note($sformatf("sof storm: %0d frames, %0d of them whole, %0d frame headers written",
+                   sizes.size() + 3, whole, storm_headers));
+    if (frame_matches[first + 2] != STORM_WIDTH) begin
+      fail($sformatf("third frame after the storm: %0d of %0d pixels overdriven from the frame before (%0d equal the input)",
+                     frame_matches[first + 2], STORM_WIDTH, frame_as_input[first + 2]));
+    end
+    if (storm_overlong != 0) begin
+      fail($sformatf("sof storm: %0d frames wrote codes beyond their own pixels", storm_overlong));
+    end
+    check_register(REG_STATUS, (32'h1 << ST_OVERFLOW) | (32'h1 << ST_FRAMING) | (32'h1 << ST_TABLES), 32'h33F,
+                   "status after the sof storm");
+    check_register(REG_FRAME_COUNT, sizes.size() + 3, 32'hFFFF, "frames accepted in the sof storm");
+    storm_words = 1'b0;
   endtask
 
   // A long read latency in frame 1 starves the decoder
