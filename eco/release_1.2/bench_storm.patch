diff -ruN a/tb/tb_memory.svh b/tb/tb_memory.svh
--- a/tb/tb_memory.svh	2026-12-25 09:39:15.096042318 +0000
+++ b/tb/tb_memory.svh	2026-12-25 10:16:12.468816780 +0000
@@ -49,6 +49,33 @@
   int          memwr_index = 0;
   int          headers_matched = 0;
 
+  // Write stream of a sof storm. Frames there may write no word at all, so a header is
+  // given to the latest frame of its region that started at least STORM_HEADER_CYCLES
+  // before it. We code every frame from its own pixels, and its header and words must
+  // match that stream from the start, so a word of any other frame fails.
+  localparam int STORM_HEADER_CYCLES = 14;
+  localparam int STORM_START_CYCLES = 4;
+  localparam int STORM_WIDTH = 480;
+
+  bit          storm_words = 1'b0;
+  int          storm_frame = -1;
+  int          storm_word = 0;
+  logic [19:0] storm_base = '0;
+  int          storm_region_frame [2] = '{-1, -1};
+  int          storm_headers = 0;
+  int          storm_overlong = 0;
+  int          storm_foreign = 0;
+
+  // each frame's own stream, its F at the start, and what it wrote
+  int          storm_fullness = 64;
+  int          storm_pixels [int];
+  logic [63:0] storm_stream [int][$];
+  int          storm_group_end [int][$];
+  int          storm_header [int];
+  int          storm_written [int];
+  bit          storm_cut [int];
+  bit          storm_wrong [int];
+
   // handshakes pending from the previous cycle
   bit          write_waiting = 1'b0;
   logic [19:0] write_waiting_address = '0;
@@ -143,7 +170,9 @@
     if (mem_wr_valid && mem_wr_ready) begin
       memory_store[mem_wr_addr] = mem_wr_data;
       words_written++;
-      if (armed) begin
+      if (armed && storm_words) begin
+        storm_write(mem_wr_addr, mem_wr_data);
+      end else if (armed) begin
         accept_write(mem_wr_addr, mem_wr_data);
         word_frame[mem_wr_addr] = frame_tag(written_frame);
       end else begin
@@ -196,6 +225,7 @@
   int          region_frame [2] = '{-1, -1};
   logic [19:0] region_start_base [2] = '{20'h00000, 20'h2A800};
   longint      word_frame [logic [19:0]];
+  longint      frame_sof_cycle [int];
   longint      reader_tag = -1;
   int          reader_frame = -1;
   logic [19:0] reader_base = '0;
@@ -218,6 +248,7 @@
 
   function automatic void frame_tracker_reset();
     frames_started = 0;
+    frame_sof_cycle.delete();
     frame_epoch++;
     region_frame = '{-1, -1};
     reader_tag = -1;
@@ -233,6 +264,7 @@
       longest_write_lag = frames_started - written_frame;
     end
     region = frames_started % 2;
+    frame_sof_cycle[frames_started] = cycle;
     region_frame[region] = frames_started;
     region_start_base[region] = region_base[region];
     frames_started++;
@@ -252,6 +284,16 @@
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
 
@@ -368,6 +410,259 @@
     end
   endfunction
 
+  // Storm frames are one line of flat patches, coded here by the specification's algorithm.
+  // In line 0 every candidate from above predicts the midpoint, so vector 1 stands for
+  // them all. With the block's 6 vectors a vector takes 3 bits.
+  localparam int STORM_VECTOR_BITS = 3;
+  localparam int STORM_FULLNESS_STEP = 1536;
+  localparam int STORM_FULLNESS_MAX = 12288;
+
+  logic [63:0] storm_bits = '0;
+  int          storm_bit_count = 0;
+
+  // the bits not yet in a word sit at the bottom of storm_bits
+  function automatic void storm_put(input int frame, input int value, input int width);
+    logic [127:0] joined;
+    joined = ({64'b0, storm_bits} << width) | (128'(value) & ((128'd1 << width) - 128'd1));
+    storm_bit_count += width;
+    if (storm_bit_count >= 64) begin
+      storm_bit_count -= 64;
+      storm_stream[frame].push_back(64'(joined >> storm_bit_count));
+    end
+    storm_bits = joined[63:0];
+  endfunction
+
+  function automatic int signed_width(input int value);
+    int magnitude;
+    int width;
+    magnitude = (value < 0) ? -value - 1 : value;
+    width = 1;
+    while (magnitude != 0) begin
+      magnitude >>= 1;
+      width++;
+    end
+    return width;
+  endfunction
+
+  // The stream of a frame's whole groups, from the F carried over. A frame cut by the next
+  // sof gets neither padding nor the end charge, and its last word is shown padded.
+  function automatic void storm_code_frame(input int frame, input int pixels, input int pattern);
+    int          original [3][3];
+    int          left [3][3];
+    int          recon [3][3];
+    int          predicted [3][3];
+    int          q [3][3];
+    int          size [3];
+    int          midpoint [3];
+    int          low [3];
+    int          high [3];
+    logic [23:0] rgb;
+    int          cost_left;
+    int          cost_above;
+    int          vector;
+    int          qp;
+    int          half;
+    int          length;
+    int          position;
+    int          charge;
+    int          value;
+    int          residual;
+    int          magnitude;
+
+    midpoint = '{128, 0, 0};
+    low = '{0, -255, -255};
+    high = '{255, 255, 255};
+    storm_pixels[frame] = pixels;
+    storm_header[frame] = storm_fullness;
+    storm_stream[frame] = {};
+    storm_group_end[frame] = {};
+    storm_written[frame] = 0;
+    storm_cut[frame] = 1'b0;
+    storm_wrong[frame] = 1'b0;
+    storm_bit_count = 0;
+    position = 0;
+    for (int i = 0; i < 3; i++) begin
+      left[i] = midpoint;
+      recon[i] = midpoint;
+    end
+
+    for (int g = 0; g < pixels / 3; g++) begin
+      // colour transform
+      for (int i = 0; i < 3; i++) begin
+        rgb = patch_pixel(pattern, 3 * g + i, 0);
+        original[i][1] = int'(rgb[23:16]) - int'(rgb[7:0]);
+        original[i][0] = int'(rgb[7:0]) + (original[i][1] >>> 1);
+        original[i][2] = int'(rgb[15:8]) - original[i][0];
+        original[i][0] = original[i][0] + (original[i][2] >>> 1);
+      end
+
+      // search, a tie to the lower vector
+      cost_left = 0;
+      cost_above = 0;
+      for (int i = 0; i < 3; i++) begin
+        for (int c = 0; c < 3; c++) begin
+          cost_left += (original[i][c] > left[i][c]) ? original[i][c] - left[i][c] : left[i][c] - original[i][c];
+          cost_above += (original[i][c] > midpoint[c]) ? original[i][c] - midpoint[c] : midpoint[c] - original[i][c];
+        end
+      end
+      vector = (cost_above < cost_left) ? 1 : 0;
+
+      // block prediction
+      qp = (storm_fullness / STORM_FULLNESS_STEP > 7) ? 7 : storm_fullness / STORM_FULLNESS_STEP;
+      half = (1 << qp) >> 1;
+      for (int i = 0; i < 3; i++) begin
+        predicted[i] = (vector == 0) ? recon[i] : midpoint;
+      end
+      length = 1 + STORM_VECTOR_BITS + 12;
+      for (int c = 0; c < 3; c++) begin
+        size[c] = 0;
+        for (int i = 0; i < 3; i++) begin
+          residual = original[i][c] - predicted[i][c];
+          magnitude = ((residual < 0 ? -residual : residual) + half) >> qp;
+          q[i][c] = (residual < 0) ? -magnitude : magnitude;
+          if (q[i][c] != 0 && signed_width(q[i][c]) > size[c]) begin
+            size[c] = signed_width(q[i][c]);
+          end
+        end
+        length += 3 * size[c];
+      end
+
+      if (length < 79 - 9 * qp) begin
+        storm_put(frame, 1, 1);
+        storm_put(frame, vector, STORM_VECTOR_BITS);
+        for (int c = 0; c < 3; c++) begin
+          storm_put(frame, size[c], 4);
+          for (int i = 0; i < 3; i++) begin
+            storm_put(frame, q[i][c], size[c]);
+            value = predicted[i][c] + q[i][c] * (1 << qp);
+            recon[i][c] = (value < low[c]) ? low[c] : (value > high[c]) ? high[c] : value;
+          end
+        end
+      end else begin
+        // midpoint
+        length = 79 - 9 * qp;
+        storm_put(frame, 0, 1);
+        for (int c = 0; c < 3; c++) begin
+          for (int i = 0; i < 3; i++) begin
+            value = (c == 0) ? original[i][c] >> qp : (original[i][c] + 256) >> qp;
+            storm_put(frame, value, ((c == 0) ? 8 : 9) - qp);
+            value = (value << qp) + half - ((c == 0) ? 0 : 256);
+            recon[i][c] = (value < low[c]) ? low[c] : (value > high[c]) ? high[c] : value;
+          end
+        end
+      end
+      left = original;
+      position += length;
+      storm_group_end[frame].push_back(position);
+
+      // rate control; the last group of a whole line pays its padding and the next header
+      charge = 0;
+      if (3 * g + 3 == STORM_WIDTH) begin
+        charge = (64 - position % 64) % 64;
+        storm_put(frame, 0, charge);
+        position += charge;
+        charge += 64;
+      end
+      storm_fullness = storm_fullness + length - 24;
+      storm_fullness = ((storm_fullness < 0) ? 0 : storm_fullness) + charge;
+      if (storm_fullness > STORM_FULLNESS_MAX) begin
+        storm_fullness = STORM_FULLNESS_MAX;
+      end
+    end
+
+    if (storm_bit_count != 0) begin
+      storm_stream[frame].push_back(storm_bits << (64 - storm_bit_count));
+    end
+  endfunction
+
+  // A frame cut in mid-word may still write that word, zero-padded after its last whole
+  // group, as the packer pads at an abort.
+  function automatic bit storm_cut_word(input int frame, input int index, input logic [63:0] data);
+    int offset;
+    foreach (storm_group_end[frame][k]) begin
+      offset = storm_group_end[frame][k] - 64 * index;
+      if (offset > 0 && offset < 64 && data == (storm_stream[frame][index] & ~(64'hFFFF_FFFF_FFFF_FFFF >> offset))) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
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
+  function automatic void storm_write(input logic [19:0] address, input logic [63:0] data);
+    int region;
+    int frame;
+    int index;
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
+      storm_written[frame] = 1;
+      storm_headers++;
+      if (data != 64'(storm_header[frame])) begin
+        storm_wrong[frame] = 1'b1;
+        storm_foreign++;
+        fail($sformatf("frame %0d of %0d pixels: header at %05h is %016h, its own F is %0d",
+                       frame, storm_pixels[frame], address, data, storm_header[frame]));
+      end
+    end else if (storm_frame < 0 || address != storm_base + 20'(storm_word + 1)) begin
+      fail($sformatf("write at %05h: neither a region base nor the next word of a frame", address));
+      storm_frame = -1;
+      return;
+    end else begin
+      storm_word++;
+      storm_written[storm_frame] = storm_word + 1;
+      index = storm_word - 1;
+      if (index >= storm_stream[storm_frame].size()) begin
+        if (index == storm_stream[storm_frame].size()) begin
+          storm_overlong++;
+          fail($sformatf("frame %0d of %0d pixels: word %0d at %05h is more than its own codes (%0d words)",
+                         storm_frame, storm_pixels[storm_frame], storm_word, address,
+                         storm_stream[storm_frame].size() + 1));
+        end
+      end else if (storm_cut[storm_frame] || (data != storm_stream[storm_frame][index]
+                                              && !storm_cut_word(storm_frame, index, data))) begin
+        if (!storm_wrong[storm_frame]) begin
+          storm_wrong[storm_frame] = 1'b1;
+          storm_foreign++;
+          fail($sformatf("frame %0d of %0d pixels: word %0d at %05h is %016h, its own codes give %016h%s",
+                         storm_frame, storm_pixels[storm_frame], storm_word, address, data,
+                         storm_stream[storm_frame][index], storm_cut[storm_frame] ? " after a cut word" : ""));
+        end
+      end else if (data != storm_stream[storm_frame][index]) begin
+        storm_cut[storm_frame] = 1'b1;
+      end
+    end
+    word_frame[address] = frame_tag(storm_frame);
+  endfunction
+
   function automatic void check_frame_words();
     int expected;
     expected = case_frame_word[memwr_case_frame + 1] - case_frame_word[memwr_case_frame];
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh	2026-12-25 09:39:15.096285962 +0000
+++ b/tb/tb_runs.svh	2026-12-25 10:16:20.284851990 +0000
@@ -490,6 +490,119 @@
       fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
     end
     check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted");
+
+    run_sof_storm();
+  endtask
+
+  // Bursts of sofs one to twelve pixels apart overflow the packer's item queue. Each burst
+  // ends in a longer frame, cut by the next burst in the first half of the storm and whole
+  // (one line) in the second, where a start then follows a complete frame. A frame's words
+  // must be its own codes, and STATUS.overflow must tell of the loss. The sizes are drawn
+  // before the storm, so the storm does not depend on the block.
+  // Flat patches keep the codec lossless. The last storm frame may write nothing, and the
+  // decoder then waits on it until the second sof after it, so the third frame after the
+  // storm is the first that must be overdriven.
+  localparam int STORM_BURSTS = 64;
+
+  task automatic send_storm_frame(input int pixels, input int pattern);
+    for (int x = 0; x < pixels; x++) begin
+      drive_pixel(patch_pixel(pattern, x, 0), x == 0, x == 0, -1, x, -1);
+    end
+  endtask
+
+  task automatic run_sof_storm();
+    int sizes[$];
+    int whole;
+    int first;
+    int written_whole;
+    int written_cut;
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
+    storm_foreign = 0;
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
+    // every frame's own stream, the three after the storm included, from the F of a reset
+    storm_fullness = 64;
+    foreach (sizes[f]) begin
+      storm_code_frame(f, sizes[f], f);
+    end
+    for (int f = 0; f < 3; f++) begin
+      storm_code_frame(sizes.size() + f, STORM_WIDTH, f + 1);
+    end
+
+    foreach (sizes[f]) begin
+      send_storm_frame(sizes[f], f);
+    end
+    drive_idle(1000);
+
+    // three whole frames after the storm, the last overdriven from the one before
+    first = frames_sent;
+    for (int f = 0; f < 3; f++) begin
+      send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, (f < 2) ? MODE_ANY : MODE_EXACT, f + 1, f);
+      drive_idle(1000);
+    end
+    wait_pixels_out();
+
+    written_whole = 0;
+    written_cut = 0;
+    foreach (sizes[f]) begin
+      if (storm_written[f] == storm_stream[f].size() + 1 && !storm_cut[f]) begin
+        written_whole++;
+      end else if (storm_written[f] > 0) begin
+        written_cut++;
+      end
+    end
+    note($sformatf("sof storm: %0d frames, %0d of them whole, %0d frame headers written, %0d frames written whole and %0d cut",
+                   sizes.size() + 3, whole, storm_headers, written_whole, written_cut));
+
+    // the frames after the storm start normally and are written whole
+    for (int f = sizes.size(); f < sizes.size() + 3; f++) begin
+      if (storm_written[f] != storm_stream[f].size() + 1 || storm_cut[f]) begin
+        fail($sformatf("frame %0d after the storm: %0d words written, its own codes take %0d",
+                       f - sizes.size(), storm_written[f], storm_stream[f].size() + 1));
+      end
+    end
+    if (frame_matches[first + 2] != STORM_WIDTH) begin
+      fail($sformatf("third frame after the storm: %0d of %0d pixels overdriven from the frame before (%0d equal the input)",
+                     frame_matches[first + 2], STORM_WIDTH, frame_as_input[first + 2]));
+    end
+    if (storm_overlong != 0 || storm_foreign != 0) begin
+      fail($sformatf("sof storm: %0d frames wrote more words than their own codes, %0d a word not their own",
+                     storm_overlong, storm_foreign));
+    end
+    check_register(REG_STATUS, (32'h1 << ST_OVERFLOW) | (32'h1 << ST_FRAMING) | (32'h1 << ST_TABLES), 32'h33F,
+                   "status after the sof storm");
+    check_register(REG_FRAME_COUNT, sizes.size() + 3, 32'hFFFF, "frames accepted in the sof storm");
+    storm_words = 1'b0;
   endtask
 
   // A long read latency in frame 1 starves the decoder
