diff -ruN a/tb/tb_memory.svh b/tb/tb_memory.svh
--- a/tb/tb_memory.svh	2026-12-24 10:24:13.954019593 +0000
+++ b/tb/tb_memory.svh	2026-12-24 10:28:32.179085748 +0000
@@ -5,6 +5,7 @@
   localparam int WRITE_ALWAYS = 0;
   localparam int WRITE_RANDOM = 1;
   localparam int WRITE_BURSTY = 2;
+  localparam int WRITE_SLOWEST = 3;
 
   // behaviour
   int          write_mode = WRITE_ALWAYS;
@@ -29,6 +30,7 @@
   } read_t;
 
   read_t       read_queue[$];
+  int          read_requests = 0;
   bit          response_taken = 1'b0;
   int          reads_answered = 0;
   int          words_written = 0;
@@ -88,6 +90,7 @@
     case (write_mode)
       WRITE_RANDOM: ready = random_percent(write_percent);
       WRITE_BURSTY: ready = ((cycle + write_phase) % 32) < 4;
+      WRITE_SLOWEST: ready = ((cycle + write_phase) % 8) == 0;
       default: ready = 1'b1;
     endcase
     if (in_window(write_stall_from, write_stall_until)) begin
@@ -142,6 +145,9 @@
       words_written++;
       if (armed) begin
         accept_write(mem_wr_addr, mem_wr_data);
+        word_frame[mem_wr_addr] = frame_tag(written_frame);
+      end else begin
+        word_frame.delete(mem_wr_addr);
       end
     end
 
@@ -158,9 +164,18 @@
       if (armed && !in_region(mem_rd_req_addr)) begin
         fail($sformatf("read request for word %05h, outside both frame regions", mem_rd_req_addr));
       end
+      if (armed) begin
+        check_read_order(mem_rd_req_addr);
+      end
+      read_requests++;
       read_queue.push_back('{mem_rd_req_addr, data, cycle + read_latency + random_range(0, read_jitter)});
     end
 
+    // a sof taken at the coming edge acts on later requests only
+    if (pix_in_valid && pix_in_sof) begin
+      note_frame_start();
+    end
+
     // read response
     if (mem_rd_valid && mem_rd_ready) begin
       if (read_queue.size() > 0) begin
@@ -171,6 +186,110 @@
     end
   endfunction
 
+  // Frame starts as the block takes them, counted from the last core reset or BIST.
+  // CTRL.enable is followed on the AXI port, and BIST runs are marked by the run.
+  bit          enable_written = 1'b0;
+  bit          bist_running = 1'b0;
+  int          frames_started = 0;
+  int          longest_write_lag = 0;
+  int          frame_epoch = 0;
+  int          region_frame [2] = '{-1, -1};
+  logic [19:0] region_start_base [2] = '{20'h00000, 20'h2A800};
+  longint      word_frame [logic [19:0]];
+  longint      reader_tag = -1;
+  int          reader_frame = -1;
+  logic [19:0] reader_base = '0;
+
+  always @(negedge clk) begin
+    if (aclk) begin
+      #1;
+      if (!aresetn) begin
+        enable_written = 1'b0;
+      end else if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
+                   && s_axi_awaddr[11:2] == REG_CTRL[11:2] && s_axi_wstrb[0]) begin
+        enable_written = s_axi_wdata[0];
+      end
+    end
+  end
+
+  function automatic longint frame_tag(input int frame);
+    return (frame < 0) ? -1 : (longint'(frame_epoch) << 32) | longint'(frame);
+  endfunction
+
+  function automatic void frame_tracker_reset();
+    frames_started = 0;
+    frame_epoch++;
+    region_frame = '{-1, -1};
+    reader_tag = -1;
+    reader_frame = -1;
+  endfunction
+
+  function automatic void note_frame_start();
+    int region;
+    if (!checks_armed || !rst_n || core_held(cycle) || core_held(cycle + 1) || !enable_written || bist_running) begin
+      return;
+    end
+    if (frames_started - written_frame > longest_write_lag) begin
+      longest_write_lag = frames_started - written_frame;
+    end
+    region = frames_started % 2;
+    region_frame[region] = frames_started;
+    region_start_base[region] = region_base[region];
+    frames_started++;
+  endfunction
+
+  // A word may be read only after the write of that word by the frame being read was
+  // accepted. When a region is reused, the word that an older frame left at the address
+  // does not count. A read of a region's base is the header of the latest frame started
+  // there, and the reads after it belong to that frame.
+  function automatic void check_read_order(input logic [19:0] address);
+    longint expected;
+    int     frame;
+    logic [19:0] base;
+
+    for (int r = 0; r < 2; r++) begin
+      if (region_frame[r] >= 0 && address == region_start_base[r]) begin
+        reader_frame = region_frame[r];
+        reader_tag = frame_tag(reader_frame);
+        reader_base = address;
+      end
+    end
+
+    frame = -1;
+    if (reader_tag >= 0 && address >= reader_base && 21'(address) < 21'(reader_base) + 21'(REGION_WORDS)) begin
+      frame = reader_frame;
+      base = reader_base;
+    end else begin
+      for (int r = 0; r < 2; r++) begin
+        if (region_frame[r] >= 0 && address >= region_start_base[r]
+            && 21'(address) < 21'(region_start_base[r]) + 21'(REGION_WORDS)) begin
+          frame = region_frame[r];
+          base = region_start_base[r];
+        end
+      end
+    end
+    if (frame < 0) begin
+      fail_once("read after its write", $sformatf("read request for word %05h, in no region where a frame has started", address));
+      return;
+    end
+
+    expected = frame_tag(frame);
+    if (!word_frame.exists(address) || word_frame[address] != expected) begin
+      fail_once("read after its write",
+                $sformatf("read request for word %05h, index %0d of frame %0d, before its write was accepted (%s)",
+                          address, address - base, frame, written_by(address)));
+    end
+  endfunction
+
+  function automatic string written_by(input logic [19:0] address);
+    if (!word_frame.exists(address) || word_frame[address] < 0) begin
+      return "no frame since the last reset wrote it";
+    end else if ((word_frame[address] >> 32) != longint'(frame_epoch)) begin
+      return "last written before a reset or BIST";
+    end
+    return $sformatf("last written by frame %0d", int'(word_frame[address] & 64'hFFFF_FFFF));
+  endfunction
+
   // a read may fall in a region as the registers set it, or as the last frame written there had it
   logic [19:0] frame_base [2] = '{20'h00000, 20'h2A800};
 
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh	2026-12-24 10:24:13.954089592 +0000
+++ b/tb/tb_runs.svh	2026-12-24 10:28:32.175140712 +0000
@@ -380,6 +380,69 @@
     end
     check_register(REG_STATUS, (32'h1 << ST_TABLES) | (32'h1 << ST_FRAMING), 32'h33F,
                    "status after a frame decoded from an aborted one");
+
+    run_single_line_frames();
+  endtask
+
+  // Noise frames of one 480-pixel line without blanking, with the write port taking one
+  // word every 8 cycles. The rate buffer then holds more than a frame, so a region is
+  // reused while the last words of its previous frame still wait to be written. A frame's
+  // only line is complete just as the next frame starts, so no frame can be overdriven.
+  localparam int SINGLE_LINE_FRAMES = 16;
+
+  task automatic run_single_line_frames();
+    int     first;
+    int     requests;
+    int     idle;
+    longint start;
+
+    pulse_core_reset(4);
+    wait_clk(4);
+    write_mode = WRITE_SLOWEST;
+    write_phase = random_range(0, 7);
+    memwr_check = 1'b0;
+    write_register(REG_FRAME_WIDTH, 480);
+    write_register(REG_FRAME_HEIGHT, 1);
+    set_tables();
+    drive_idle(16);
+
+    first = frames_sent;
+    requests = read_requests;
+    longest_write_lag = 0;
+    for (int f = 0; f < SINGLE_LINE_FRAMES; f++) begin
+      send_own_frame(480, 1, 480, MODE_BYPASS, -1, -1);
+    end
+    drive_idle(1);
+    wait_pixels_out();
+
+    // the words still queued drain at one per 8 cycles
+    idle = 0;
+    start = cycle;
+    while (idle < 64 && cycle - start < 8000) begin
+      @(negedge clk);
+      idle = mem_wr_valid ? 0 : idle + 1;
+    end
+
+    note($sformatf("single-line frames: %0d read requests, a frame started up to %0d frames ahead of the write stream",
+                   read_requests - requests, longest_write_lag));
+    if (longest_write_lag < 2) begin
+      fail($sformatf("single-line frames: a frame started at most %0d frames ahead of the write stream, so no region was reused with words of its previous frame queued",
+                     longest_write_lag));
+    end
+    if (read_requests == requests) begin
+      fail("single-line frames: no read request, so the read order went unchecked");
+    end
+    if (written_frame != SINGLE_LINE_FRAMES - 1) begin
+      fail($sformatf("single-line frames: %0d frame headers written for %0d frames", written_frame + 1,
+                     SINGLE_LINE_FRAMES));
+    end
+    for (int f = first; f < frames_sent; f++) begin
+      if (frame_as_input[f] != 480) begin
+        fail($sformatf("single-line frame %0d: %0d of 480 pixels equal the input", f - first, frame_as_input[f]));
+      end
+    end
+    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after single-line frames");
+    check_register(REG_FRAME_COUNT, SINGLE_LINE_FRAMES, 32'hFFFF, "single-line frames accepted");
   endtask
 
   // A long mem_wr stall in frame 1 overflows the rate buffer
@@ -768,6 +831,7 @@
         wait_position(1, 3000);
         memwr_check = 1'b0;
         start = cycle;
+        bist_running = 1'b1;
         write_register(REG_BIST_CTRL, 32'h1);
         wait_clk(16);
         force_bypass_pixels = 1'b1;
@@ -784,6 +848,8 @@
         wait_clk(2000);
         write_register(REG_BIST_CTRL, 32'h1);
         poll_register(REG_BIST_STATUS, 32'h1 << 16, 32'h1 << 16, 40000, "BIST done");
+        bist_running = 1'b0;
+        frame_tracker_reset();
         bist_cycles = cycle - start;
         note($sformatf("BIST took %0d cycles", bist_cycles));
         check_register(REG_BIST_STATUS, 32'h1 << 16, 32'h3_3FFF, "BIST_STATUS: done, every macro passed");
@@ -1272,4 +1338,47 @@
     check_register(REG_STATUS, 0, 32'h33F, "status after rst_n");
     check_register(REG_FRAME_COUNT, 0, 32'hFFFF, "FRAME_COUNT after rst_n");
     check_irq(1'b0, "irq after rst_n");
+
+    run_three_starts();
+  endtask
+
+  // 720-line frames with a sof at t0, t0 + 100 and t0 + 200, then two whole frames. Neither
+  // cut frame has a complete line, so the frames after them go out in bypass. The third
+  // start finds the decoder still on frame 0, which it drops, so it decodes frame 2 and
+  // frame 3 is overdriven from it. Lines of 480 pixels keep the run short.
+  localparam int SWEEP_WIDTH = 480;
+  localparam int SWEEP_LINES = 720;
+
+  task automatic run_three_starts();
+    int first;
+    int pixels;
+
+    pixels = SWEEP_WIDTH * SWEEP_LINES;
+    watchdog_cycles = cycle + 2 * pixels + 40000;
+    load_tables(1'b0);
+    set_tables();
+    write_register(REG_FRAME_WIDTH, SWEEP_WIDTH);
+    write_register(REG_FRAME_HEIGHT, SWEEP_LINES);
+    write_register(REG_CTRL, 32'h1);
+    drive_idle(16);
+
+    first = frames_sent;
+    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, 100, MODE_BYPASS, 1, -1);
+    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, 100, MODE_BYPASS, 2, -1);
+    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, pixels, MODE_BYPASS, 3, -1);
+    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, pixels, MODE_EXACT, 4, 3);
+    drive_idle(1);
+    wait_pixels_out();
+    wait_clk(64);
+
+    if (frame_matches[first + 3] != pixels) begin
+      fail($sformatf("frame 3 after three starts: %0d of %0d pixels overdriven from frame 2 (%0d equal the input)",
+                     frame_matches[first + 3], pixels, frame_as_input[first + 3]));
+    end
+    if (written_frame != 3) begin
+      fail($sformatf("%0d frame headers written for the three starts and the frame after them", written_frame + 1));
+    end
+    check_register(REG_STATUS, (32'h1 << ST_FRAMING) | (32'h1 << ST_TABLES), 32'h33F,
+                   "status after three starts and two whole frames");
+    check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted in the three-start case");
   endtask
diff -ruN a/tb/tb_support.svh b/tb/tb_support.svh
--- a/tb/tb_support.svh	2026-12-24 10:24:13.954188912 +0000
+++ b/tb/tb_support.svh	2026-12-24 10:28:05.557849893 +0000
@@ -144,6 +144,7 @@
     core_resets.push_back('{cycle + 1, NEVER});
     written_frame = -1;
     written_region_free = 1'b0;
+    frame_tracker_reset();
   endtask
 
   task automatic release_core_reset();
diff -ruN a/tb/tb_video.svh b/tb/tb_video.svh
--- a/tb/tb_video.svh	2026-12-24 10:24:13.954322140 +0000
+++ b/tb/tb_video.svh	2026-12-24 10:28:05.558362027 +0000
@@ -93,6 +93,8 @@
     int          position;
     int          frame;
     int          mode;
+    int          width;
+    logic [24:0] own_expected;
   } pixel_t;
 
   pixel_t      pixel_queue[$];
@@ -101,6 +103,7 @@
   int          frames_sent = 0;
   int          current_frame = -1;
   int          current_position = 0;
+  int          line_width = LINE_PIXELS;
   int          pixels_checked = 0;
   int          pixels_lost = 0;
   int          displaced_frame = -1;
@@ -154,7 +157,8 @@
   endtask
 
   task automatic drive_pixel(input logic [23:0] data, input logic sof, input logic sol,
-                             input int index, input int position, input int frame);
+                             input int index, input int position, input int frame,
+                             input logic [24:0] own_expected = {1'b1, 24'h0});
     pixel_t entry;
     @(negedge clk);
     pix_in_valid = 1'b1;
@@ -170,6 +174,8 @@
       entry.position = position;
       entry.frame = frame;
       entry.mode = (force_bypass_pixels || frame < 0) ? MODE_BYPASS : frame_mode[frame];
+      entry.width = line_width;
+      entry.own_expected = own_expected;
       pixel_queue.push_back(entry);
     end
     if (sof && frame >= 0) begin
@@ -191,6 +197,7 @@
     frame_mode[frame] = mode;
     frame_case[frame] = case_frame;
     current_frame = frame;
+    line_width = LINE_PIXELS;
     for (int y = 0; y < case_lines; y++) begin
       for (int x = 0; x < LINE_PIXELS; x++) begin
         while (gap_percent > 0 && random_percent(gap_percent)) begin
@@ -209,6 +216,75 @@
     current_position = frame_pixels;
   endtask
 
+  // Frames of the bench's own content, for geometries that no case covers. Pattern -1 is
+  // noise. Any other pattern is a grid of flat patches, 30 pixels wide and one line high,
+  // with a colour drawn per patch. Such a frame codes to fewer than 24 bits per group, so
+  // the fullness stays under 1,536 and qp at 0, where the codec is lossless. The decoded
+  // frame is then the input itself, and the bench can compute the overdriven output.
+  localparam int PATCH_PIXELS = 30;
+
+  function automatic logic [23:0] patch_pixel(input int pattern, input int x, input int y);
+    bit [31:0] state;
+    state = 32'h9E37_79B9 ^ (32'(pattern) << 24) ^ (32'(y) << 8) ^ 32'(x / PATCH_PIXELS);
+    repeat (3) begin
+      state ^= state << 13;
+      state ^= state >> 17;
+      state ^= state << 5;
+    end
+    return state[23:0];
+  endfunction
+
+  function automatic logic [7:0] overdrive_level(input int colour, input logic [7:0] previous,
+                                                 input logic [7:0] current);
+    logic [31:0] word;
+    int          a;
+    int          b;
+    int          top;
+    int          bottom;
+    word = tables_typical[colour * 256 + int'({previous[7:4], current[7:4]})][31:0];
+    a = int'(previous[3:0]);
+    b = int'(current[3:0]);
+    top = int'(word[7:0]) * (16 - b) + int'(word[15:8]) * b;
+    bottom = int'(word[23:16]) * (16 - b) + int'(word[31:24]) * b;
+    return 8'((top * (16 - a) + bottom * a + 128) >> 8);
+  endfunction
+
+  // typical tables, R, G and B in turn
+  function automatic logic [23:0] overdrive_pixel(input logic [23:0] previous, input logic [23:0] current);
+    return {overdrive_level(0, previous[23:16], current[23:16]),
+            overdrive_level(1, previous[15:8], current[15:8]),
+            overdrive_level(2, previous[7:0], current[7:0])};
+  endfunction
+
+  // The first pixels of a frame, all of it when pixels is width x lines. A frame in
+  // MODE_EXACT is overdriven from the frame of pattern previous.
+  task automatic send_own_frame(input int width, input int lines, input int pixels, input int mode,
+                                input int pattern, input int previous);
+    int          frame;
+    int          x;
+    int          y;
+    logic [23:0] data;
+    logic [24:0] expected;
+
+    frame = frames_sent;
+    frames_sent++;
+    frame_mode[frame] = mode;
+    current_frame = frame;
+    line_width = width;
+    for (int position = 0; position < pixels; position++) begin
+      x = position % width;
+      y = position / width;
+      data = (pattern < 0) ? 24'(random_word()) : patch_pixel(pattern, x, y);
+      expected = {1'b1, 24'h0};
+      if (mode == MODE_EXACT) begin
+        expected = {1'b0, overdrive_pixel(patch_pixel(previous, x, y), data)};
+      end
+      current_position = position;
+      drive_pixel(data, position == 0, x == 0, -1, position, frame, expected);
+    end
+    current_position = width * lines;
+  endtask
+
   // waits until the driver has reached a pixel of a frame sent in this run
   task automatic wait_position(input int frame, input int position);
     while (current_frame < frame || (current_frame == frame && current_position < position)) begin
@@ -288,8 +364,8 @@
       pixels_lost++;
     end else begin
       fail_once("every pixel out", $sformatf("frame %0d pixel %0d (line %0d x %0d), in at cycle %0d, did not come out %0d cycles later",
-                     entry.frame, entry.position, entry.position / LINE_PIXELS,
-                     entry.position % LINE_PIXELS, entry.in_cycle, LATENCY));
+                     entry.frame, entry.position, entry.position / entry.width,
+                     entry.position % entry.width, entry.in_cycle, LATENCY));
     end
   endfunction
 
@@ -312,7 +388,11 @@
 
     out = pix_out_data;
     bypass = entry.data;
-    expected = (entry.index >= 0) ? case_expected[entry.index][23:0] : bypass;
+    if (!entry.own_expected[24]) begin
+      expected = entry.own_expected[23:0];
+    end else begin
+      expected = (entry.index >= 0) ? case_expected[entry.index][23:0] : bypass;
+    end
     f = entry.frame;
     pixels_checked++;
 
@@ -357,7 +437,7 @@
     if (!good) begin
       fail_once($sformatf("pixels of frame %0d", f),
                 $sformatf("frame %0d pixel %0d (line %0d x %0d): out %06h, model %06h, in %06h, %s",
-                          f, entry.position, entry.position / LINE_PIXELS, entry.position % LINE_PIXELS,
+                          f, entry.position, entry.position / entry.width, entry.position % entry.width,
                           out, expected, bypass, mode_name(entry.mode)));
     end
     if (pix_out_sof != entry.sof || pix_out_sol != entry.sol) begin
