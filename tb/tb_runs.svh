// Runs, one per +test

  bit tables_ready = 1'b0;
  bit tables_ready_again = 1'b0;
  bit go_on = 1'b0;
  bit irq_must_stay_low = 1'b0;
  bit irq_reported = 1'b0;
  bit traffic_on = 1'b0;

  always @(negedge clk) begin
    if (aclk) begin
      #1;
      if (checks_armed && irq_must_stay_low && irq && !irq_reported) begin
        fail("irq raised in a run that expects no event");
        irq_reported = 1'b1;
      end
    end
  end

  // common steps
  task automatic start_run(input string case_name, input int frames, input int lines, input longint limit);
    watchdog_cycles = limit;
    clear_frame_stats();
    if (case_name.len() > 0) begin
      load_case(case_name, frames, lines);
    end else begin
      load_tables_files();
    end
    power_up();
  endtask

  task automatic configure_video(input int lines, input logic [31:0] irq_enable);
    write_register(REG_FRAME_WIDTH, LINE_PIXELS);
    write_register(REG_FRAME_HEIGHT, lines);
    write_register(REG_IRQ_ENABLE, irq_enable);
    write_register(REG_CTRL, 32'h1);
  endtask

  task automatic set_tables();
    write_register(REG_TABLES, 32'h1);
    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h1 << ST_TABLES, "tables_loaded after TABLES");
  endtask

  task automatic check_irq(input logic expected, input string what);
    wait_clk(8);
    if (irq !== expected) begin
      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
    end
  endtask

  // blanking until the tables are in, then a short gap before the next sof
  task automatic blank_until(ref bit flag);
    while (!flag) begin
      drive_idle(1);
    end
    drive_idle(16);
  endtask

  task automatic load_tables_now();
    load_tables(1'b0);
    set_tables();
    tables_ready = 1'b1;
  endtask

  // random pixels outside any frame
  task automatic random_traffic();
    while (traffic_on) begin
      if (random_percent(75)) begin
        drive_pixel(24'(random_word()), 1'b0, random_percent(5), -1, 0, -1);
      end else begin
        drive_idle(1);
      end
    end
    drive_idle(1);
  endtask

  // Sustained noise without blanking or gaps: throughput, latency and the power window
  task automatic run_workload();
    int  matched;
    longint span;
    longint rate;

    start_run("workload", 4, 8, 160000);
    read_latency = 6;
    irq_must_stay_low = 1'b1;
    configure_video(8, 32'h3F);
    load_tables(1'b0);
    set_tables();
    memwr_check = 1'b1;

    for (int f = 0; f < 4; f++) begin
      send_frame(f, MODE_EXACT, 0, 0);
    end
    drive_idle(1);
    wait_pixels_out();
    wait_memory_drained(3, 5000);

    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after the workload");
    check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted");
    check_register(REG_DISPLACED, 0, 32'hFFFF, "displaced pixels");
    if (headers_matched != 4) begin
      fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
    end

    // figures over the sustained frames 1 to 3
    matched = frame_matches[1] + frame_matches[2] + frame_matches[3];
    span = frame_last_out[3] - frame_first_out[1] + 1;
    rate = (span > 0) ? (longint'(matched) * 1000) / span : 0;
    $display("FIGURE pixels_per_kcycle %0d", rate);
    if (rate < 1000) begin
      fail($sformatf("%0d matching pixels in %0d cycles over frames 1 to 3", matched, span));
    end
    $display("FIGURE latency_cycles %0d", frame_first_out[0] - frame_sof_edge[0]);
    if (frame_first_out[0] - frame_sof_edge[0] > LATENCY_LIMIT) begin
      fail("latency over the limit");
    end
    $display("FIGURE power_start_ns %0d", longint'(frame_sof_ns[1]));
    $display("FIGURE power_end_ns %0d", longint'(frame_end_ns[3]));
  endtask

  // Natural content with blanking, input gaps and an irregular memory
  task automatic run_natural();
    start_run("natural", 3, 6, 160000);
    write_mode = WRITE_RANDOM;
    write_percent = 60;
    request_percent = 70;
    read_latency = 10;
    read_jitter = 30;
    response_gap_percent = 25;
    irq_must_stay_low = 1'b1;
    set_region_bases(20'h55000, 20'h80000);
    configure_video(6, 32'h0F);
    memwr_check = 1'b1;

    fork
      begin
        send_frame(0, MODE_EXACT, 8, 64);
        drive_idle(random_range(200, 400));
        blank_until(tables_ready);
        send_frame(1, MODE_EXACT, 8, 64);
        drive_idle(random_range(200, 400));
        send_frame(2, MODE_EXACT, 8, 64);
        drive_idle(1);
      end
      load_tables_now();
    join
    wait_pixels_out();
    wait_memory_drained(2, 30000);

    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after natural frames");
    check_register(REG_FRAME_COUNT, 3, 32'hFFFF, "frames accepted");
    check_register(REG_DISPLACED, 0, 32'hFFFF, "pixels displaced by the table load in frame 0");
    if (headers_matched != 3) begin
      fail($sformatf("%0d of 3 frame headers match the model", headers_matched));
    end
  endtask

  // core cycles from a table request taken on AXI to the pixel that it displaces
  localparam int DISPLACE_DELAY = 19;

  // Table rewrites during an overdriven frame, then new tables in vertical blanking
  task automatic run_reload();
    int          accesses;
    int          displaced;
    longint      requests[$];
    int          word;
    int          response;
    logic [31:0] data;

    start_run("reload", 4, 4, 160000);
    write_mode = WRITE_RANDOM;
    write_percent = 80;
    read_latency = 12;
    read_jitter = 8;
    configure_video(4, 32'h1 << ST_DISPLACED);
    memwr_check = 1'b1;
    accesses = 0;

    fork
      begin
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready);
        send_frame(1, MODE_EITHER, 0, 0);
        drive_idle(1);
        blank_until(tables_ready_again);
        send_frame(2, MODE_EXACT, 0, 0);
        send_frame(3, MODE_EXACT, 0, 0);
        drive_idle(1);
      end
      begin
        load_tables_now();

        // same values in mid-frame, each displacing one pixel
        displaced_frame = 1;
        wait_position(1, 600);
        for (int n = 0; n < 6; n++) begin
          word = random_range(0, 767);
          if (n == 3) begin
            axi_read(table_address(word), data, response);
            if (response != RESP_OKAY || data != tables_typical[word][31:0]) begin
              fail($sformatf("table word %0d read in mid-frame: %08h (response %0d), expected %08h",
                             word, data, response, tables_typical[word][31:0]));
            end
          end else begin
            write_table_word(word, tables_typical[word][31:0], RESP_OKAY);
          end
          requests.push_back(axi_taken_cycle);
          accesses++;

          // a write cut by aresetn while it waits for its slot, then the registers again
          if (n == 1) begin
            axi_write_taken = 1'b0;
            fork
              axi_write(table_address(word), tables_typical[word][31:0], 4'hF, response);
              begin
                while (!axi_write_taken) begin
                  @(negedge clk);
                end
                // two aclk cycles on, the request is up and the core waits for its slot
                repeat (2) aclk_point();
                pulse_axi_reset(2);
              end
            join
            requests.push_back(axi_taken_cycle);
            configure_video(4, 32'h1 << ST_DISPLACED);
          end
        end
        if (current_frame != 1 || current_position > frame_pixels - 64) begin
          fail("the table accesses ran past frame 1");
        end
        wait_position(1, frame_pixels);
        wait_clk(LATENCY + 4);
        read_register(REG_DISPLACED, data);
        if (data != accesses && data != accesses + 1) begin
          fail($sformatf("DISPLACED_COUNT %0d after %0d accesses and one cut by aresetn", data, accesses));
        end
        displaced = data;
        check_register(REG_STATUS, (32'h1 << ST_DISPLACED) | (32'h1 << ST_TABLES), 32'h33F,
                       "status after displacing accesses");
        check_irq(1'b1, "irq with displaced enabled");

        // Every slot of frame 1 holds an overdriven pixel, so each access takes the
        // 17th core cycle after its request reaches the table.
        foreach (displaced_cycles[i]) begin
          bit placed = 1'b0;
          foreach (requests[j]) begin
            if (displaced_cycles[i] - requests[j] == DISPLACE_DELAY) begin
              placed = 1'b1;
            end
          end
          if (!placed) begin
            fail($sformatf("frame 1: a pixel in at cycle %0d went out in bypass, not %0d cycles after a table request",
                           displaced_cycles[i], DISPLACE_DELAY));
          end
        end

        // identity tables in blanking
        load_tables(1'b1);
        set_tables();
        check_register(REG_DISPLACED, displaced, 32'hFFFF, "pixels displaced by a load in blanking");
        tables_ready_again = 1'b1;
      end
    join
    wait_pixels_out();
    wait_memory_drained(3, 20000);

    if (frame_bypassed[1] > displaced) begin
      fail($sformatf("frame 1: %0d pixels went out in bypass, %0d were displaced", frame_bypassed[1], displaced));
    end
    note($sformatf("frame 1: %0d accesses, %0d pixels seen in bypass", accesses, frame_bypassed[1]));

    // W1C leaves the count
    write_register(REG_STATUS, 32'h1 << ST_DISPLACED);
    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after clearing displaced");
    check_irq(1'b0, "irq after clearing displaced");
    check_register(REG_DISPLACED, displaced, 32'hFFFF, "DISPLACED_COUNT after W1C");
    if (headers_matched != 4) begin
      fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
    end
  endtask

  // A bursty write port at one word per 8 cycles: fullness carries across frames
  task automatic run_frames();
    start_run("frames", 4, 4, 160000);
    write_mode = WRITE_BURSTY;
    write_phase = random_range(0, 31);
    read_latency = 24;
    read_jitter = 16;
    irq_must_stay_low = 1'b1;
    configure_video(4, 32'h0B);
    memwr_check = 1'b1;

    fork
      begin
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready);
        send_frame(1, MODE_EXACT, 0, 0);
        sol_fault_line = 2;
        send_frame(2, MODE_MONOTONIC, 0, 0);
        sol_fault_line = -1;
        send_frame(3, MODE_MONOTONIC, 0, 0);
        drive_idle(1);
      end
      begin
        load_tables_now();

        // force_bypass acts from the next pixel, and clearing it brings overdrive back
        wait_position(1, 2000);
        frame_mode[1] = MODE_EITHER;
        write_register(REG_CTRL, 32'h3);
        wait_clk(4);
        force_bypass_pixels = 1'b1;
        wait_position(1, 4000);
        force_bypass_pixels = 1'b0;
        write_register(REG_CTRL, 32'h1);
        wait_clk(4);
        frame_mode[1] = MODE_EXACT;

        // a new base for region 1 acts from the next frame in it
        set_region_bases(20'h00000, 20'hC0000);

        // The missing sol aborts frame 2 in line 2. Its words stop, and frame 3
        // starts from a fullness that the model never had. The rest of frame 2 takes
        // nothing from the decoder, so frame 3 may go out in bypass as the decoder restarts.
        wait_position(2, 2 * LINE_PIXELS);
        memwr_check = 1'b0;
      end
    join
    wait_pixels_out();
    while (written_frame < 3 && cycle < watchdog_cycles - 5000) begin
      @(negedge clk);
    end
    wait_clk(3000);

    if (frame_as_input[1] < 1900 || frame_matches[1] < frame_pixels - 2100) begin
      fail($sformatf("frame 1 with force_bypass for about 2000 pixels: %0d as input, %0d as the model",
                     frame_as_input[1], frame_matches[1]));
    end
    if (!frame_deviated[2] || frame_deviation[2] > 2 * LINE_PIXELS + 8) begin
      fail($sformatf("frame 2 should go to bypass at its missing sol, pixel %0d (went at %0d)",
                     2 * LINE_PIXELS, frame_deviation[2]));
    end
    if (headers_matched != 3) begin
      fail($sformatf("%0d of 3 frame headers before the abort match the model", headers_matched));
    end
    if (written_frame != 3 || written_base != 20'hC0000) begin
      fail($sformatf("%0d frames written, the last at %05h, expected 4 frames and the last at C0000",
                     written_frame + 1, written_base));
    end
    check_register(REG_STATUS, (32'h1 << ST_TABLES) | (32'h1 << ST_FRAMING), 32'h33F,
                   "status after bursty writes and a framing abort");
    check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted");

    // After a core reset, frame 0 is aborted in line 2 and frame 1 is decoded from it.
    // The invalid lines must come out in bypass without starving the decoder.
    pulse_core_reset(4);
    wait_clk(4);
    set_region_bases(20'h00000, 20'h2A800);
    set_tables();
    memwr_first_case_frame = 0;
    memwr_check = 1'b1;
    fork
      begin
        sol_fault_line = 2;
        send_frame(0, MODE_EXACT, 0, 0);
        sol_fault_line = -1;
        send_frame(1, MODE_MONOTONIC, 0, 0);
        drive_idle(1);
      end
      begin
        wait_position(4, 2 * LINE_PIXELS);
        memwr_check = 1'b0;
      end
    join
    wait_pixels_out();
    if (!frame_deviated[5] || frame_deviation[5] < 2 * LINE_PIXELS - 8 || frame_deviation[5] > 2 * LINE_PIXELS + 8) begin
      fail($sformatf("frame 1 after the reset should go to bypass at line 2 of the aborted frame 0 (went at %0d)",
                     frame_deviation[5]));
    end
    if (headers_matched != 4) begin
      fail("the header of frame 0 after the reset does not match the model");
    end
    check_register(REG_STATUS, (32'h1 << ST_TABLES) | (32'h1 << ST_FRAMING), 32'h33F,
                   "status after a frame decoded from an aborted one");

    run_single_line_frames();
    run_cut_frames();
    run_size_changes();
  endtask

  // Noise frames of one 480-pixel line without blanking, with the write port taking one
  // word every 8 cycles. The rate buffer then holds more than a frame, so a region is
  // reused while the last words of its previous frame still wait to be written. A frame's
  // only line is complete just as the next frame starts, so no frame can be overdriven.
  localparam int SINGLE_LINE_FRAMES = 16;

  task automatic run_single_line_frames();
    int     first;
    int     requests;
    int     idle;
    longint start;

    pulse_core_reset(4);
    wait_clk(4);
    write_mode = WRITE_SLOWEST;
    write_phase = random_range(0, 7);
    memwr_check = 1'b0;
    write_register(REG_FRAME_WIDTH, 480);
    write_register(REG_FRAME_HEIGHT, 1);
    set_tables();
    drive_idle(16);

    first = frames_sent;
    requests = read_requests;
    longest_write_lag = 0;
    for (int f = 0; f < SINGLE_LINE_FRAMES; f++) begin
      send_own_frame(480, 1, 480, MODE_BYPASS, -1, -1);
    end
    drive_idle(1);
    wait_pixels_out();

    // the words still queued drain at one per 8 cycles
    idle = 0;
    start = cycle;
    while (idle < 64 && cycle - start < 8000) begin
      @(negedge clk);
      idle = mem_wr_valid ? 0 : idle + 1;
    end

    note($sformatf("single-line frames: %0d read requests, a frame started up to %0d frames ahead of the write stream",
                   read_requests - requests, longest_write_lag));
    if (longest_write_lag < 2) begin
      fail($sformatf("single-line frames: a frame started at most %0d frames ahead of the write stream, so no region was reused with words of its previous frame queued",
                     longest_write_lag));
    end
    if (read_requests == requests) begin
      fail("single-line frames: no read request, so the read order went unchecked");
    end
    if (written_frame != SINGLE_LINE_FRAMES - 1) begin
      fail($sformatf("single-line frames: %0d frame headers written for %0d frames", written_frame + 1,
                     SINGLE_LINE_FRAMES));
    end
    for (int f = first; f < frames_sent; f++) begin
      if (frame_as_input[f] != 480) begin
        fail($sformatf("single-line frame %0d: %0d of 480 pixels equal the input", f - first, frame_as_input[f]));
      end
    end
    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after single-line frames");
    check_register(REG_FRAME_COUNT, SINGLE_LINE_FRAMES, 32'hFFFF, "single-line frames accepted");
  endtask

  // Noise frames of one 480-pixel line, each cut in mid-line by the next sof, or every
  // third one by a misplaced sol just before it. Every cut pays the padding of its line
  // and the next header word, so each header must carry the coder's F and each frame's
  // words must be its own codes. Then a whole frame cuts the last one, and the frame
  // after it must be overdriven from the whole frame's decoded pixels, which the decoder
  // gets right only with the F of that frame's header.
  localparam int CUT_FRAMES = 12;

  task automatic run_cut_frames();
    int sizes[$];
    int first;

    pulse_core_reset(4);
    wait_clk(4);
    write_mode = WRITE_ALWAYS;
    memwr_check = 1'b0;
    storm_words = 1'b1;
    storm_in_order = 1'b1;
    storm_region_frame = '{-1, -1};
    storm_frame = -1;
    storm_headers = 0;
    storm_overlong = 0;
    storm_foreign = 0;
    write_register(REG_FRAME_WIDTH, STORM_WIDTH);
    write_register(REG_FRAME_HEIGHT, 1);
    set_tables();
    drive_idle(16);

    storm_fullness = 64;
    for (int f = 0; f < CUT_FRAMES; f++) begin
      sizes.push_back(random_range(240, STORM_WIDTH - 20));
      storm_code_frame(f, sizes[f], 200 + f, 1'b1);
    end
    storm_code_frame(CUT_FRAMES, STORM_WIDTH, 300, 1'b1);
    storm_code_frame(CUT_FRAMES + 1, STORM_WIDTH, 301, 1'b1);

    foreach (sizes[f]) begin
      send_coded_frame(sizes[f], 200 + f, 1'b1, MODE_ANY, -1);
      if (f % 3 == 2) begin
        drive_pixel(storm_pixel(200 + f, 1'b1, sizes[f]), 1'b0, 1'b1, -1, sizes[f], frames_sent - 1);
      end
    end
    drive_idle(1000);
    first = frames_sent;
    send_coded_frame(STORM_WIDTH, 300, 1'b1, MODE_ANY, -1);
    drive_idle(1000);
    send_coded_frame(STORM_WIDTH, 301, 1'b1, MODE_EXACT, CUT_FRAMES);
    drive_idle(1000);
    wait_pixels_out();

    note($sformatf("cut frames: %0d headers written for %0d frames, F %0d after the cuts",
                   storm_headers, CUT_FRAMES + 2, storm_header[CUT_FRAMES]));
    if (storm_headers != CUT_FRAMES + 2) begin
      fail($sformatf("cut frames: %0d frame headers written for %0d frames", storm_headers, CUT_FRAMES + 2));
    end
    for (int f = CUT_FRAMES; f < CUT_FRAMES + 2; f++) begin
      if (storm_written[f] != storm_stream[f].size() + 1 || storm_cut[f]) begin
        fail($sformatf("whole frame %0d after the cut frames: %0d words written, its own codes take %0d",
                       f - CUT_FRAMES, storm_written[f], storm_stream[f].size() + 1));
      end
    end
    if (frame_matches[first + 1] != STORM_WIDTH) begin
      fail($sformatf("frame after the cut frames: %0d of %0d pixels overdriven from the frame before (%0d equal the input)",
                     frame_matches[first + 1], STORM_WIDTH, frame_as_input[first + 1]));
    end
    if (storm_overlong != 0 || storm_foreign != 0) begin
      fail($sformatf("cut frames: %0d frames wrote more words than their own codes, %0d a word not their own",
                     storm_overlong, storm_foreign));
    end
    check_register(REG_STATUS, (32'h1 << ST_TABLES) | (32'h1 << ST_FRAMING), 32'h33F, "status after the cut frames");
    check_register(REG_FRAME_COUNT, CUT_FRAMES + 2, 32'hFFFF, "cut frames accepted");
    storm_in_order = 1'b0;
    storm_words = 1'b0;
  endtask

  // Frames of flat patches whose width, height or both change: 990x4, then 1173x4, 1173x2
  // and 990x3. The first frame of each size goes out in bypass without starving the decoder,
  // and the frames after it are overdriven from the frame before them.
  localparam int SIZE_FRAMES = 10;

  task automatic run_size_changes();
    int widths [SIZE_FRAMES] = '{990, 990, 1173, 1173, 1173, 1173, 1173, 1173, 990, 990};
    int lines [SIZE_FRAMES] = '{4, 4, 4, 4, 4, 2, 2, 2, 3, 3};
    bit fresh [SIZE_FRAMES] = '{1, 0, 1, 0, 0, 1, 0, 0, 1, 0};
    int first;
    int pixels;
    int frame;

    pulse_core_reset(4);
    wait_clk(4);
    write_mode = WRITE_ALWAYS;
    set_tables();

    first = frames_sent;
    for (int f = 0; f < SIZE_FRAMES; f++) begin
      write_register(REG_FRAME_WIDTH, widths[f]);
      write_register(REG_FRAME_HEIGHT, lines[f]);
      drive_idle(16);
      pixels = widths[f] * lines[f];
      send_own_frame(widths[f], lines[f], pixels, fresh[f] ? MODE_BYPASS : MODE_EXACT, 20 + f, 19 + f);
      drive_idle(1);
    end
    wait_pixels_out();
    wait_clk(64);

    for (int f = 0; f < SIZE_FRAMES; f++) begin
      frame = first + f;
      pixels = widths[f] * lines[f];
      if (fresh[f] && frame_as_input[frame] != pixels) begin
        fail($sformatf("size changes: frame %0d of %0dx%0d has %0d of %0d pixels in bypass",
                       f, widths[f], lines[f], frame_as_input[frame], pixels));
      end
      if (!fresh[f] && frame_matches[frame] != pixels) begin
        fail($sformatf("size changes: frame %0d of %0dx%0d has %0d of %0d pixels overdriven from frame %0d",
                       f, widths[f], lines[f], frame_matches[frame], pixels, f - 1));
      end
    end
    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after frames of changing size");
    check_register(REG_FRAME_COUNT, SIZE_FRAMES, 32'hFFFF, "frames of changing size accepted");
  endtask

  // A long mem_wr stall in frame 1 overflows the rate buffer
  task automatic run_overflow();
    start_run("frames", 4, 4, 160000);
    read_latency = 8;
    configure_video(4, 32'h1 << ST_OVERFLOW);
    memwr_check = 1'b1;

    fork
      begin
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready);
        send_frame(1, MODE_EXACT, 0, 0);
        send_frame(2, MODE_MONOTONIC, 0, 0);
        send_frame(3, MODE_EXACT, 0, 0);
        drive_idle(1);
      end
      begin
        load_tables_now();
        wait_position(1, LINE_PIXELS);
        check_irq(1'b0, "irq before the stall");
        write_stall_from = cycle;
        write_stall_until = cycle + 4000;
        memwr_skip = 1'b1;
        poll_register(REG_STATUS, 32'h1 << ST_OVERFLOW, 32'h1 << ST_OVERFLOW, 4000,
                      "overflow during a 4000-cycle write stall");
        check_irq(1'b1, "irq on overflow");
        while (cycle < write_stall_until) begin
          @(negedge clk);
        end
        write_register(REG_STATUS, 32'h1 << ST_OVERFLOW);
        check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after clearing overflow");
        check_irq(1'b0, "irq after clearing overflow");
      end
    join
    wait_pixels_out();
    wait_memory_drained(3, 20000);

    if (!frame_deviated[2]) begin
      fail("frame 2 was overdriven throughout although frame 1 overflowed");
    end
    note($sformatf("frame 2 goes to bypass at pixel %0d", frame_deviation[2]));
    if (headers_matched != 4) begin
      fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
    end
    check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted");

    run_sof_storm();
  endtask

  // Bursts of sofs one to twelve pixels apart overflow the packer's item queue. Each burst
  // ends in a longer frame, cut by the next burst in the first half of the storm and whole
  // (one line) in the second, where a start then follows a complete frame. A frame's words
  // must be its own codes, and STATUS.overflow must tell of the loss. The sizes are drawn
  // before the storm, so the storm does not depend on the block.
  // The cuts raise the fullness, so the frames after the storm are coded with loss and
  // are checked against the coder's decoded pixels. The last storm frame may write
  // nothing, and the decoder then waits on it until the second sof after it, so the
  // third frame after the storm is the first that must be overdriven.
  localparam int STORM_BURSTS = 64;

  task automatic send_storm_frame(input int pixels, input int pattern);
    for (int x = 0; x < pixels; x++) begin
      drive_pixel(patch_pixel(pattern, x, 0), x == 0, x == 0, -1, x, -1);
    end
  endtask

  // A one-line frame of the storm coder's content. In MODE_EXACT it is overdriven from
  // the decoded pixels of coded frame previous.
  task automatic send_coded_frame(input int pixels, input int pattern, input bit noise, input int mode,
                                  input int previous);
    int          frame;
    logic [23:0] data;
    logic [24:0] expected;

    frame = frames_sent;
    frames_sent++;
    frame_mode[frame] = mode;
    current_frame = frame;
    line_width = STORM_WIDTH;
    for (int x = 0; x < pixels; x++) begin
      data = storm_pixel(pattern, noise, x);
      expected = {1'b1, 24'h0};
      if (mode == MODE_EXACT) begin
        expected = {1'b0, overdrive_pixel(storm_decoded[previous][x], data)};
      end
      current_position = x;
      drive_pixel(data, x == 0, x == 0, -1, x, frame, expected);
    end
    current_position = STORM_WIDTH;
  endtask

  task automatic run_sof_storm();
    int sizes[$];
    int whole;
    int first;
    int written_whole;
    int written_cut;

    pulse_core_reset(4);
    wait_clk(4);
    watchdog_cycles = cycle + STORM_BURSTS * 600 + 20000;
    write_mode = WRITE_ALWAYS;
    memwr_check = 1'b0;
    storm_words = 1'b1;
    storm_region_frame = '{-1, -1};
    storm_frame = -1;
    storm_headers = 0;
    storm_overlong = 0;
    storm_foreign = 0;
    write_register(REG_FRAME_WIDTH, STORM_WIDTH);
    write_register(REG_FRAME_HEIGHT, 1);
    set_tables();
    drive_idle(16);

    whole = 0;
    for (int burst = 0; burst < STORM_BURSTS; burst++) begin
      repeat (random_range(2, 6)) begin
        sizes.push_back(random_range(1, 12));
      end
      repeat (random_range(0, 4)) begin
        sizes.push_back(random_range(1, 2));
      end
      if (burst < STORM_BURSTS / 2) begin
        sizes.push_back(random_range(240, STORM_WIDTH - 12));
      end else begin
        sizes.push_back(STORM_WIDTH);
        whole++;
      end
    end
    sizes.push_back(6);

    // every frame's own stream, the three after the storm included, from the F of a reset
    storm_fullness = 64;
    foreach (sizes[f]) begin
      storm_code_frame(f, sizes[f], f);
    end
    for (int f = 0; f < 3; f++) begin
      storm_code_frame(sizes.size() + f, STORM_WIDTH, f + 1);
    end

    foreach (sizes[f]) begin
      send_storm_frame(sizes[f], f);
    end
    drive_idle(1000);

    // three whole frames after the storm, the last overdriven from the one before
    first = frames_sent;
    for (int f = 0; f < 3; f++) begin
      send_coded_frame(STORM_WIDTH, f + 1, 1'b0, (f < 2) ? MODE_ANY : MODE_EXACT, sizes.size() + f - 1);
      drive_idle(1000);
    end
    wait_pixels_out();

    written_whole = 0;
    written_cut = 0;
    foreach (sizes[f]) begin
      if (storm_written[f] == storm_stream[f].size() + 1 && !storm_cut[f]) begin
        written_whole++;
      end else if (storm_written[f] > 0) begin
        written_cut++;
      end
    end
    note($sformatf("sof storm: %0d frames, %0d of them whole, %0d frame headers written, %0d frames written whole and %0d cut",
                   sizes.size() + 3, whole, storm_headers, written_whole, written_cut));

    // the frames after the storm start normally and are written whole
    for (int f = sizes.size(); f < sizes.size() + 3; f++) begin
      if (storm_written[f] != storm_stream[f].size() + 1 || storm_cut[f]) begin
        fail($sformatf("frame %0d after the storm: %0d words written, its own codes take %0d",
                       f - sizes.size(), storm_written[f], storm_stream[f].size() + 1));
      end
    end
    if (frame_matches[first + 2] != STORM_WIDTH) begin
      fail($sformatf("third frame after the storm: %0d of %0d pixels overdriven from the frame before (%0d equal the input)",
                     frame_matches[first + 2], STORM_WIDTH, frame_as_input[first + 2]));
    end
    if (storm_overlong != 0 || storm_foreign != 0) begin
      fail($sformatf("sof storm: %0d frames wrote more words than their own codes, %0d a word not their own",
                     storm_overlong, storm_foreign));
    end
    check_register(REG_STATUS, (32'h1 << ST_OVERFLOW) | (32'h1 << ST_FRAMING) | (32'h1 << ST_TABLES), 32'h33F,
                   "status after the sof storm");
    check_register(REG_FRAME_COUNT, sizes.size() + 3, 32'hFFFF, "frames accepted in the sof storm");

    storm_header_lag(sizes.size() + 3);
    storm_in_order = 1'b0;
    storm_words = 1'b0;
  endtask

  // A write stall after a whole frame in region 0, with three frames cut after 64 pixels
  // and a whole frame sent behind it, leaves the three cut frames' headers waiting when
  // that whole frame starts in region 0. The frame after it must still be overdriven
  // from it.
  localparam int LAG_STALL_CYCLES = 400;
  localparam int LAG_CUT_PIXELS = 64;

  task automatic storm_header_lag(input int first);
    int frame;
    int pattern;
    int checked;
    int overlong;
    int foreign;

    overlong = storm_overlong;
    foreign = storm_foreign;
    frame = first;
    pattern = 100;
    repeat (1 + frame % 2) begin
      storm_code_frame(frame, STORM_WIDTH, pattern);
      send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, MODE_ANY, pattern, -1);
      drive_idle(1000);
      frame++;
      pattern++;
    end

    storm_in_order = 1'b1;
    write_stall_from = cycle;
    write_stall_until = cycle + LAG_STALL_CYCLES;
    repeat (3) begin
      storm_code_frame(frame, LAG_CUT_PIXELS, pattern);
      send_own_frame(STORM_WIDTH, 1, LAG_CUT_PIXELS, MODE_ANY, pattern, -1);
      frame++;
      pattern++;
    end
    storm_code_frame(frame, STORM_WIDTH, pattern);
    send_own_frame(STORM_WIDTH, 1, STORM_WIDTH, MODE_ANY, pattern, -1);
    drive_idle(1500);
    storm_code_frame(frame + 1, STORM_WIDTH, pattern + 1);
    checked = frames_sent;
    send_coded_frame(STORM_WIDTH, pattern + 1, 1'b0, MODE_EXACT, frame);
    drive_idle(1000);
    wait_pixels_out();

    for (int f = frame; f <= frame + 1; f++) begin
      if (storm_written[f] != storm_stream[f].size() + 1 || storm_cut[f]) begin
        fail($sformatf("frame %0d after the write stall: %0d words written, its own codes take %0d",
                       f - frame, storm_written[f], storm_stream[f].size() + 1));
      end
    end
    if (frame_matches[checked] != STORM_WIDTH) begin
      fail($sformatf("frame after the write stall and three cut frames: %0d of %0d pixels overdriven (%0d equal the input)",
                     frame_matches[checked], STORM_WIDTH, frame_as_input[checked]));
    end
    if (storm_overlong != overlong || storm_foreign != foreign) begin
      fail($sformatf("write stall: %0d frames wrote more words than their own codes, %0d a word not their own",
                     storm_overlong - overlong, storm_foreign - foreign));
    end
  endtask

  // A long read latency in frame 1 starves the decoder
  task automatic run_starve();
    start_run("frames", 4, 4, 160000);
    read_latency = 8;
    configure_video(4, 32'h1 << ST_STARVED);
    memwr_check = 1'b1;

    fork
      begin
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready);
        send_frame(1, MODE_MONOTONIC, 0, 0);
        send_frame(2, MODE_EITHER, 0, 0);
        send_frame(3, MODE_EXACT, 10, 0);
        drive_idle(1);
      end
      begin
        load_tables_now();
        wait_position(1, 1500);
        check_irq(1'b0, "irq before the read stall");
        read_stall_from = cycle;
        read_stall_until = cycle + 4500;
        poll_register(REG_STATUS, 32'h1 << ST_STARVED, 32'h1 << ST_STARVED, 4500,
                      "starved during a 4500-cycle read stall");
        check_irq(1'b1, "irq on starvation");
        while (cycle < read_stall_until) begin
          @(negedge clk);
        end
        write_register(REG_STATUS, 32'h1 << ST_STARVED);
        check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after clearing starved");
        check_irq(1'b0, "irq after clearing starved");

        // Enable falls in the last frame, which has input gaps, and its last words wait in
        // the rate buffer. The encoder must finish the frame on its own activity.
        wait_position(3, frame_pixels / 2);
        write_register(REG_CTRL, 32'h0);
        wait_position(3, frame_pixels - 600);
        write_stall_from = cycle;
        write_stall_until = cycle + 2000;
      end
    join
    wait_pixels_out();
    wait_memory_drained(3, 20000);

    if (!frame_deviated[1] || frame_deviation[1] < 1500) begin
      fail($sformatf("frame 1 should go to bypass after the stall began at pixel 1500 (went at %0d)",
                     frame_deviation[1]));
    end
    note($sformatf("frame 1 goes to bypass at pixel %0d", frame_deviation[1]));
    check_frame_whole(2);
    if (headers_matched != 4) begin
      fail($sformatf("%0d of 4 frame headers match the model", headers_matched));
    end

    late_third_pixel();
  endtask

  // After a core reset and a line of flat patches the fullness is low and the packer
  // empty, so a group of noise codes to more than a word. With enable at 0 the encoder
  // runs on its own activity, and when the group's third pixel comes LATE_PIXEL_CYCLES
  // after the other two, its first word must follow within GROUP_WORD_CYCLES.
  localparam int LATE_WIDTH = 480;
  localparam int LATE_PIXEL_CYCLES = 300;
  localparam int GROUP_WORD_CYCLES = 200;

  task automatic late_third_pixel();
    int     words;
    longint sent;

    pulse_core_reset(4);
    wait_clk(4);
    memwr_check = 1'b0;
    write_register(REG_FRAME_WIDTH, LATE_WIDTH);
    write_register(REG_FRAME_HEIGHT, 2);
    write_register(REG_CTRL, 32'h1);
    drive_idle(16);

    for (int x = 0; x < LATE_WIDTH; x++) begin
      drive_pixel(patch_pixel(0, x, 0), x == 0, x == 0, -1, x, -1);
    end
    drive_idle(1);
    write_register(REG_CTRL, 32'h0);
    drive_idle(1000);

    drive_pixel(24'(random_word()), 1'b0, 1'b1, -1, LATE_WIDTH, -1);
    drive_pixel(24'(random_word()), 1'b0, 1'b0, -1, LATE_WIDTH + 1, -1);
    drive_idle(LATE_PIXEL_CYCLES);
    words = words_written;
    drive_pixel(24'(random_word()), 1'b0, 1'b0, -1, LATE_WIDTH + 2, -1);
    sent = cycle;
    while (words_written == words && cycle - sent < GROUP_WORD_CYCLES) begin
      drive_idle(1);
    end
    if (words_written == words) begin
      fail($sformatf("no word written within %0d cycles of a group's third pixel, sent %0d cycles after the other two with enable at 0",
                     GROUP_WORD_CYCLES, LATE_PIXEL_CYCLES));
    end else begin
      note($sformatf("late third pixel: first word %0d cycles after it", cycle - sent));
    end

    for (int x = 3; x < LATE_WIDTH; x++) begin
      drive_pixel(24'(random_word()), 1'b0, 1'b0, -1, LATE_WIDTH + x, -1);
    end
    drive_idle(1000);
    wait_pixels_out();
  endtask

  // rst_n, aresetn and trst_n alone, each in mid-traffic
  task automatic run_resets();
    int          response;
    logic [31:0] data;
    logic        unused;

    start_run("frames", 4, 4, 200000);
    read_latency = 10;
    configure_video(4, 32'h0);
    memwr_check = 1'b1;

    fork
      begin
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready);
        send_frame(1, MODE_EITHER, 0, 0);
        drive_idle(1);
        blank_until(go_on);
        force_bypass_pixels = 1'b0;
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready_again);
        send_frame(1, MODE_EXACT, 0, 0);
        send_frame(2, MODE_EITHER, 0, 0);
        send_frame(3, MODE_BYPASS, 0, 0);
        drive_idle(1);
      end
      begin
        load_tables_now();

        // rst_n with a table write pending; pixels from the reset on are outside any frame
        wait_position(1, 1000);
        write_table_word(5, tables_typical[5][31:0], RESP_OKAY);
        check_register(REG_DISPLACED, 1, 32'hFFFF, "one pixel displaced");
        wait_position(1, 2000);
        fork
          axi_write(table_address(77), tables_typical[77][31:0], 4'hF, response);
          begin
            while (!axi_write_taken) begin
              @(negedge clk);
            end
            @(negedge clk);
            force_bypass_pixels = 1'b1;
            assert_core_reset();
            repeat (4) @(negedge clk);
            release_core_reset();
          end
        join
        if (response != RESP_SLVERR) begin
          fail($sformatf("a table write pending at rst_n answered %0d, expected SLVERR", response));
        end
        check_register(REG_STATUS, 32'h0, 32'h33F, "status after rst_n");
        check_register(REG_DISPLACED, 0, 32'hFFFF, "DISPLACED_COUNT after rst_n");
        check_register(REG_FRAME_COUNT, 0, 32'hFFFF, "FRAME_COUNT after rst_n");
        check_register(REG_BIST_STATUS, 0, 32'h3_3FFF, "BIST_STATUS after rst_n");
        check_register(REG_CTRL, 1, 32'h3, "CTRL kept through rst_n");
        check_register(REG_FRAME_HEIGHT, 4, 32'h3FF, "FRAME_HEIGHT kept through rst_n");

        // tables kept through rst_n, read back in blanking
        wait_position(1, frame_pixels);
        check_tables(1'b0, "tables after rst_n");
        go_on = 1'b1;
        wait_position(2, 100);
        set_tables();
        tables_ready_again = 1'b1;

        // aresetn in mid-frame, after a displacing write and non-default registers
        wait_position(4, 600);
        write_table_word(9, tables_typical[9][31:0], RESP_OKAY);
        write_register(REG_IRQ_ENABLE, 32'h1 << ST_DISPLACED);
        check_irq(1'b1, "irq with displaced enabled");
        write_register(REG_FRAME_WIDTH, 960);
        write_register(REG_FRAME_HEIGHT, 10);
        write_register(REG_CTRL, 32'h1);
        // with a table write waiting for its slot, which the core may do or drop
        wait_position(4, 4000);
        fork
          axi_write(table_address(11), tables_typical[11][31:0], 4'hF, response);
          begin
            while (!axi_write_taken) begin
              @(negedge clk);
            end
            repeat (2) aclk_point();
            pulse_axi_reset(2);
            axi_read(REG_ID, data, response);
            if (response != RESP_OKAY || data != ID_VALUE) begin
              fail($sformatf("ID read in the first cycle after aresetn: %08h, response %0d", data, response));
            end
          end
        join
        check_irq(1'b0, "irq after aresetn");
        check_register(REG_CTRL, 0, 32'h3, "CTRL after aresetn");
        check_register(REG_IRQ_ENABLE, 0, 32'h3F, "IRQ_ENABLE after aresetn");
        check_register(REG_FRAME_WIDTH, LINE_PIXELS, 32'h7FF, "FRAME_WIDTH after aresetn");
        check_register(REG_FRAME_HEIGHT, 720, 32'h3FF, "FRAME_HEIGHT after aresetn");
        check_register(REG_FRAME_BASE0, 0, 32'hF_FFFF, "FRAME_BASE0 after aresetn");
        check_register(REG_FRAME_BASE1, 32'h2A800, 32'hF_FFFF, "FRAME_BASE1 after aresetn");
        check_register(REG_STATUS, (32'h1 << ST_DISPLACED) | (32'h1 << ST_TABLES), 32'h33F,
                       "status kept through aresetn");
        read_register(REG_DISPLACED, data);
        if (data != 1 && data != 2) begin
          fail($sformatf("DISPLACED_COUNT after aresetn cut a table write: %0d, expected 1 or 2", data));
        end
        check_register(REG_FRAME_COUNT, 3, 32'hFFFF, "FRAME_COUNT kept through aresetn");

        // trst_n in the middle of a data scan
        wait_position(5, 200);
        tap_instruction(IR_BYPASS);
        tap_busy = 1'b1;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        repeat (4) begin
          tap_step(1'b0, 1'b1, unused);
        end
        #(7.0 + random_range(0, 30));
        pulse_tap_reset();
        tap_busy = 1'b0;
        check_idcode("first scan after trst_n");
        check_register(REG_FRAME_COUNT, 3, 32'hFFFF, "FRAME_COUNT after trst_n, frame 3 not accepted");
        check_register(REG_STATUS, (32'h1 << ST_DISPLACED) | (32'h1 << ST_TABLES), 32'h33F,
                       "status kept through trst_n");

        // the table port works again after the cut write, in a frame in bypass
        for (int word = 10; word < 13; word++) begin
          axi_read(table_address(word), data, response);
          if (response != RESP_OKAY || data != tables_typical[word][31:0]) begin
            fail($sformatf("table word %0d after aresetn: %08h, response %0d", word, data, response));
          end
        end
        write_table_word(11, tables_typical[11][31:0], RESP_OKAY);

        // aresetn between clock edges with each handshake output up, and a write held
        // behind a table write, which must never act
        held_write_across_axi_reset(REG_BIST_CTRL, 32'h1, "BIST start held behind a table write");
        handshake_across_axi_reset();
        response_across_axi_reset();
        for (int offset = 0; offset < 3; offset++) begin
          table_write_at_axi_reset_fall(offset);
        end
        wait_clk(20);
        check_register(REG_BIST_STATUS, 0, 32'h3_3FFF, "BIST_STATUS after a held BIST start and aresetn");
        check_register(REG_STATUS, (32'h1 << ST_DISPLACED) | (32'h1 << ST_TABLES), 32'h33F,
                       "status after a W1C cut by aresetn");
      end
    join
    wait_pixels_out();
    wait_memory_drained(2, 20000);
    if (pixels_lost == 0) begin
      fail("no pixel was lost at rst_n");
    end
    note($sformatf("%0d pixels lost at rst_n", pixels_lost));
  endtask

  // aresetn falls 2.3 ns after a drive point, between clock edges, and the five
  // handshake outputs must be 0 before the next edge
  task automatic axi_reset_between_edges(input string what);
    #2.3;
    assert_axi_reset();
    #0.5;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("%s: in the first cycle of aresetn awready %b wready %b arready %b bvalid %b rvalid %b",
                     what, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  endtask

  // Release after the minimum length, with a write and a read of FRAME_HEIGHT presented in
  // the last cycle of the reset and held across its release. The slave must raise no ready
  // and no valid in the cycle after the first edge that samples aresetn high, then serve
  // the write first.
  task automatic release_axi_reset_with_valids(input string what);
    logic [9:0]  height;
    logic [31:0] data;
    int          write_response;
    int          read_response;
    bit          write_taken;
    bit          read_taken;
    int          count;

    height = 10'(random_range(1, 719));
    aclk_point();
    aclk_point();
    s_axi_awaddr = REG_FRAME_HEIGHT;
    s_axi_wdata = {22'h0, height};
    s_axi_wstrb = 4'hF;
    s_axi_araddr = REG_FRAME_HEIGHT;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    aclk_point();
    aresetn = 1'b1;
    aclk_point();
    #1;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("%s: in the cycle after the release edge awready %b wready %b arready %b bvalid %b rvalid %b",
                     what, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end

    write_taken = 1'b0;
    read_taken = 1'b0;
    write_response = RESP_ABORTED;
    read_response = RESP_ABORTED;
    data = '0;
    count = 0;
    while ((write_response == RESP_ABORTED || read_response == RESP_ABORTED) && count < 40) begin
      write_taken |= s_axi_awvalid && s_axi_awready;
      read_taken |= s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = int'(s_axi_bresp);
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_response = int'(s_axi_rresp);
        data = s_axi_rdata;
      end
      aclk_point();
      s_axi_awvalid = !write_taken;
      s_axi_wvalid = !write_taken;
      s_axi_arvalid = !read_taken;
      s_axi_bready = write_taken && write_response == RESP_ABORTED;
      s_axi_rready = read_taken && read_response == RESP_ABORTED;
      #1;
      count++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != {22'h0, height}) begin
      fail($sformatf("%s: write and read held across the release answered %0d and %0d, read %08h, expected %08h",
                     what, write_response, read_response, data, {22'h0, height}));
    end
  endtask

  // A table write waits for its slot, and a second write is taken behind it and held
  // while the table write's response waits. aresetn then falls with that response up.
  task automatic held_write_across_axi_reset(input logic [11:0] address, input logic [31:0] data,
                                             input string what);
    int word;
    int count;

    word = random_range(0, 767);
    axi_write_behind_table = 1'b1;
    aclk_point();
    s_axi_awaddr = table_address(word);
    s_axi_wdata = tables_typical[word][31:0];
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    #1;
    count = 0;
    while (!s_axi_awready && count < 20) begin
      aclk_point();
      #1;
      count++;
    end
    if (!s_axi_awready) begin
      fail($sformatf("%s: table write %0d not taken", what, word));
    end

    // the second write, presented from the cycle after the table write was taken
    aclk_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    #1;
    count = 0;
    while (!s_axi_awready && count < 20) begin
      aclk_point();
      #1;
      count++;
    end
    if (!s_axi_awready) begin
      fail($sformatf("%s: the second write was not taken while the table write waited", what));
    end
    aclk_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'(random_word());
    s_axi_wdata = random_word();

    // the table write's response, left waiting
    #1;
    count = 0;
    while (!s_axi_bvalid && count < 100) begin
      aclk_point();
      #1;
      count++;
    end
    if (!s_axi_bvalid) begin
      fail($sformatf("%s: no response to the table write", what));
    end
    aclk_point();
    axi_reset_between_edges(what);
    axi_write_behind_table = 1'b0;
    release_axi_reset_with_valids(what);
  endtask

  // A W1C of STATUS.displaced and a read of STATUS presented together; aresetn falls
  // while their readies are up, so neither is taken
  task automatic handshake_across_axi_reset();
    int count;

    aclk_point();
    s_axi_awaddr = REG_STATUS;
    s_axi_wdata = 32'h1 << ST_DISPLACED;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = REG_STATUS;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    #1;
    count = 0;
    while (!(s_axi_awready && s_axi_arready) && count < 20) begin
      aclk_point();
      #1;
      count++;
    end
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      fail("the readies of a write and a read presented together did not rise together");
    end
    axi_reset_between_edges("W1C and read with their readies up");
    release_axi_reset_with_valids("W1C and read with their readies up");
  endtask

  // A read of ID whose data waits with rready low. A second read presented meanwhile
  // must not be taken, and aresetn falls with rvalid up and that read in flight.
  task automatic response_across_axi_reset();
    int count;
    bit taken;

    aclk_point();
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    #1;
    count = 0;
    while (!s_axi_rvalid && count < 20) begin
      taken = s_axi_arvalid && s_axi_arready;
      aclk_point();
      if (taken) begin
        s_axi_arvalid = 1'b0;
      end
      #1;
      count++;
    end
    if (!s_axi_rvalid) begin
      fail("no read data for ID");
    end
    s_axi_araddr = REG_STATUS;
    s_axi_arvalid = 1'b1;
    repeat (3) begin
      aclk_point();
      #1;
      if (s_axi_arready) begin
        fail("arready while read data waits for rready");
      end
    end
    axi_reset_between_edges("read data waiting");
    release_axi_reset_with_valids("read data waiting");
  endtask

  // A table write to word A is answered, and a write of D to word B, taken
  // behind it, starts in the cycle after that response is taken. aresetn falls
  // in that cycle, early, midway or late. B must then hold D or its old value,
  // and A must be unchanged.
  task automatic table_write_at_axi_reset_fall(input int offset);
    int          first;
    int          second;
    int          response;
    int          count;
    logic [31:0] value;
    logic [31:0] data;
    string       what;

    first = random_range(0, 767);
    second = (first + random_range(1, 766)) % 768;
    value = ~tables_typical[second][31:0];
    what = $sformatf("table write of word %0d starting as aresetn falls %0d", second, offset);

    axi_write_behind_table = 1'b1;
    aclk_point();
    s_axi_awaddr = table_address(first);
    s_axi_wdata = tables_typical[first][31:0];
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    #1;
    count = 0;
    while (!s_axi_awready && count < 20) begin
      aclk_point();
      #1;
      count++;
    end
    aclk_point();
    s_axi_awaddr = table_address(second);
    s_axi_wdata = value;
    #1;
    count = 0;
    while (!s_axi_awready && count < 20) begin
      aclk_point();
      #1;
      count++;
    end
    if (!s_axi_awready) begin
      fail($sformatf("%s: the second write was not taken", what));
    end
    aclk_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    #1;
    count = 0;
    while (!s_axi_bvalid && count < 100) begin
      aclk_point();
      #1;
      count++;
    end
    if (!s_axi_bvalid) begin
      fail($sformatf("%s: no response to the first write", what));
    end

    // the response is taken at the next edge, and the held write may start at the one after
    s_axi_bready = 1'b1;
    aclk_point();
    s_axi_bready = 1'b0;
    #(0.5 + offset * 5.5);
    assert_axi_reset();
    axi_write_behind_table = 1'b0;
    #0.3;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("%s: handshake outputs up in the first cycle of aresetn", what));
    end
    repeat (2) aclk_point();
    aresetn = 1'b1;
    aclk_point();
    aclk_point();

    axi_read(table_address(first), data, response);
    if (response != RESP_OKAY || data != tables_typical[first][31:0]) begin
      fail($sformatf("%s: word %0d reads %08h (response %0d), expected %08h", what, first, data, response,
                     tables_typical[first][31:0]));
    end
    axi_read(table_address(second), data, response);
    if (response != RESP_OKAY || (data != value && data != tables_typical[second][31:0])) begin
      fail($sformatf("%s: word %0d reads %08h (response %0d), expected %08h or %08h", what, second, data,
                     response, value, tables_typical[second][31:0]));
    end
    write_table_word(second, tables_typical[second][31:0], RESP_OKAY);
  endtask

  // All three resets together at their minimum lengths
  task automatic reset_all_with_access();
    fork
      reset_all_minimum();
      begin
        // First cycle after aresetn ends. aresetn is polled on clk, because a wait on it
        // shares its trigger with the slave's asynchronous clear in the simulator, which
        // then misses the clear.
        do begin
          @(negedge clk);
        end while (aresetn);
        do begin
          @(negedge clk);
        end while (!aresetn);
        check_id_now();
      end
      begin
        wait (!trst_n);
        wait (trst_n);
        check_idcode("first scan after trst_n");
      end
    join
  endtask

  task automatic check_id_now();
    logic [31:0] data;
    int          response;
    axi_read(REG_ID, data, response);
    if (response != RESP_OKAY || data != ID_VALUE) begin
      fail($sformatf("ID read right after reset: %08h, response %0d", data, response));
    end
  endtask

  task automatic run_reset_all();
    int          response;
    int          word;
    longint      updates;
    logic [31:0] data;

    watchdog_cycles = 200000;
    clear_frame_stats();
    load_case("frames", 4, 4);

    // a random start, running without reset
    rst_n = 1'b1;
    aresetn = 1'b1;
    trst_n = 1'b1;
    traffic_on = 1'b1;
    fork
      random_traffic();
    join_none
    wait_clk(random_range(20, 200));
    reset_all_with_access();

    // resets across the TAP to core crossing of a BIST start request
    for (int phase = 0; phase < 10; phase++) begin
      updates = tap_updates;
      fork
        tap_bist_start();
        begin
          while (tap_updates < updates + 2) begin
            @(negedge clk);
          end
          wait_clk(phase + random_range(0, 1));
          reset_all_with_access();
        end
      join
      wait_clk(20);
      check_register(REG_BIST_STATUS, 0, 32'h3_3FFF, $sformatf("BIST_STATUS after resets at phase %0d", phase));
    end

    // resets across the AXI to core crossing of a table write
    load_tables(1'b0);
    for (int phase = 0; phase < 14; phase++) begin
      word = random_range(0, 767);
      fork
        axi_write(table_address(word), tables_typical[word][31:0], 4'hF, response);
        begin
          wait_clk(phase);
          reset_all_with_access();
        end
      join
      if (response != RESP_OKAY && response != RESP_SLVERR && response != RESP_ABORTED) begin
        fail($sformatf("table write cut by resets at phase %0d answered %0d", phase, response));
      end
      check_register(REG_STATUS, 0, 32'h33F, $sformatf("status after resets at phase %0d", phase));
      check_register(REG_CTRL, 0, 32'h3, $sformatf("CTRL after resets at phase %0d", phase));
    end

    // a normal sequence: bypass until TABLES, then overdrive
    traffic_on = 1'b0;
    wait_clk(4);
    for (int n = 0; n < 24; n++) begin
      word = random_range(0, 767);
      axi_read(table_address(word), data, response);
      if (response != RESP_OKAY || data != tables_typical[word][31:0]) begin
        fail($sformatf("table word %0d after the resets: %08h, expected %08h", word, data,
                       tables_typical[word][31:0]));
      end
    end
    // A frame in bypass takes nothing from the decoder, which restarts at the next sof,
    // so the frame after TABLES may still go out in bypass and the one after it may not.
    configure_video(4, 32'h0);
    memwr_check = 1'b1;
    send_frame(0, MODE_EXACT, 0, 0);
    send_frame(1, MODE_BYPASS, 0, 0);
    drive_idle(1);
    set_tables();
    drive_idle(16);
    send_frame(2, MODE_EITHER, 0, 0);
    send_frame(3, MODE_EXACT, 0, 0);
    drive_idle(1);
    wait_pixels_out();
    wait_memory_drained(3, 20000);
    check_frame_whole(2);
  endtask

  // Memory BIST started from AXI in mid-frame, then from the TAP
  task automatic run_bist();
    int          response;
    logic [31:0] data;
    logic [15:0] status;
    longint      start;
    longint      bist_cycles;

    start_run("frames", 4, 4, 200000);
    read_latency = 8;
    configure_video(4, 32'h1 << ST_BIST_DONE);
    memwr_check = 1'b1;

    fork
      begin
        send_frame(0, MODE_EXACT, 0, 0);
        blank_until(tables_ready);
        send_frame(1, MODE_EITHER, 0, 0);
        send_frame(2, MODE_BYPASS, 0, 0);
        drive_idle(1);
        blank_until(go_on);
        force_bypass_pixels = 1'b0;
        send_frame(0, MODE_EXACT, 0, 0);
        send_frame(1, MODE_BYPASS, 0, 0);
        drive_idle(1);
        blank_until(tables_ready_again);
        send_frame(2, MODE_EITHER, 0, 0);
        send_frame(3, MODE_EXACT, 0, 0);
        drive_idle(1);
      end
      begin
        load_tables_now();
        wait_position(1, 3000);
        memwr_check = 1'b0;
        start = cycle;
        bist_running = 1'b1;
        write_register(REG_BIST_CTRL, 32'h1);
        wait_clk(16);
        force_bypass_pixels = 1'b1;
        check_register(REG_STATUS, 32'h1 << ST_BIST_BUSY, (32'h1 << ST_BIST_BUSY) | (32'h1 << ST_TABLES),
                       "status while BIST runs");
        check_register(REG_BIST_STATUS, 32'h1 << 17, 32'h3_0000, "BIST_STATUS while BIST runs");
        write_table_word(3, 32'h0, RESP_SLVERR);
        axi_read(table_address(300), data, response);
        if (response != RESP_SLVERR) begin
          fail($sformatf("table read during BIST answered %0d, expected SLVERR", response));
        end
        write_register(REG_TABLES, 32'h1);
        check_register(REG_STATUS, 32'h0, 32'h1 << ST_TABLES, "TABLES written while BIST runs");
        wait_clk(2000);
        write_register(REG_BIST_CTRL, 32'h1);
        poll_register(REG_BIST_STATUS, 32'h1 << 16, 32'h1 << 16, 40000, "BIST done");
        bist_running = 1'b0;
        frame_tracker_reset();
        bist_cycles = cycle - start;
        note($sformatf("BIST took %0d cycles", bist_cycles));
        check_register(REG_BIST_STATUS, 32'h1 << 16, 32'h3_3FFF, "BIST_STATUS: done, every macro passed");
        check_register(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h33F, "status after BIST");
        check_irq(1'b1, "irq on bist_done");
        write_register(REG_STATUS, 32'h1 << ST_BIST_DONE);
        check_irq(1'b0, "irq after clearing bist_done");
        tap_bist_status(status);
        if (status != 16'h8000) begin
          fail($sformatf("TAP MBIST_STATUS after BIST %04h, expected 8000", status));
        end

        // frame numbering starts again from region 0
        wait_position(2, frame_pixels);
        wait_clk(40);
        written_frame = -1;
        memwr_first_case_frame = 0;
        memwr_check = 1'b1;
        go_on = 1'b1;

        // reload while the second frame after BIST goes out in bypass
        wait_position(4, 100);
        load_tables(1'b0);
        wait_position(4, frame_pixels);
        set_tables();
        tables_ready_again = 1'b1;
      end
    join
    wait_pixels_out();
    wait_memory_drained(3, 20000);
    check_frame_whole(5);

    // from the TAP and from BIST_CTRL together: one run
    start = cycle;
    fork
      tap_bist_start();
      begin
        while (tap_updates == 0 || tap_busy) begin
          @(negedge clk);
        end
        write_register(REG_BIST_CTRL, 32'h1);
      end
    join
    do begin
      tap_bist_status(status);
    end while (!status[14] && cycle - start < 2000);
    if (!status[14]) begin
      fail($sformatf("BIST not busy after a TAP start (MBIST_STATUS %04h)", status));
    end
    do begin
      tap_bist_status(status);
    end while ((!status[15] || status[14]) && cycle - start < 40000);
    if (status != 16'h8000) begin
      fail($sformatf("TAP MBIST_STATUS after a TAP start %04h, expected 8000", status));
    end
    check_register(REG_BIST_STATUS, 32'h1 << 16, 32'h3_3FFF, "BIST_STATUS after a TAP start");
    check_register(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h33F, "status after a TAP start");
    if (cycle - start > bist_cycles + 1500) begin
      fail($sformatf("BIST from the TAP and BIST_CTRL took %0d cycles, one run takes %0d", cycle - start, bist_cycles));
    end

    run_bist_faults();
  endtask

  // Memory faults: one read bit held stuck at one macro's pins through a BIST
  // run, on a two-port bank, a table and the pointer table in turn, then a run
  // with no fault. Everything is judged from the ports and the TAP.
  typedef struct {
    string       name;
    string       path;
    int          index;
    bit          value;
    bit          from_tap;
    logic [31:0] irq_enable;
  } bist_fault_t;

  localparam logic [31:0] BIST_STATUS_MASK = 32'h3_3FFF;
  localparam logic [31:0] STATUS_MASK = 32'h33F;

  // start a run and wait for its end as a poller must
  task automatic bist_run(input bit from_tap, input string what);
    logic [15:0] status;
    longint      start;
    start = cycle;
    if (from_tap) begin
      tap_bist_start();
      do begin
        tap_bist_status(status);
      end while (status[15] && cycle - start < 2000);
      do begin
        tap_bist_status(status);
      end while ((!status[15] || status[14]) && cycle - start < 40000);
      if (!status[15] || status[14]) begin
        fail($sformatf("%s: no end of BIST seen at the TAP (MBIST_STATUS %04h)", what, status));
      end
    end else begin
      write_register(REG_BIST_CTRL, 32'h1);
      wait_clk(4);
      check_register(REG_BIST_STATUS, 32'h1 << 17, BIST_STATUS_MASK, $sformatf("%s: fail bits once BIST runs", what));
      poll_register(REG_BIST_STATUS, 32'h3 << 16, 32'h1 << 16, 40000, what);
    end
  endtask

  task automatic check_bist_result(input logic [13:0] failed, input string what);
    logic [15:0] status;
    check_register(REG_BIST_STATUS, {14'h0, 2'b01, 2'b00, failed}, BIST_STATUS_MASK, $sformatf("%s: BIST_STATUS", what));
    tap_bist_status(status);
    if (status != {2'b10, failed}) begin
      fail($sformatf("%s: MBIST_STATUS %04h, expected %04h", what, status, {2'b10, failed}));
    end
    check_register(REG_STATUS, (32'h1 << ST_BIST_DONE) | (32'((failed != 0)) << ST_BIST_FAIL), STATUS_MASK,
                   $sformatf("%s: STATUS", what));
  endtask

  task automatic run_bist_faults();
    bist_fault_t faults [3];
    logic [31:0] data;
    logic [31:0] pattern;
    int          response;
    int          word;

    faults[0] = '{"decoder line buffer bank 2", "u_dec.u_linebuf.u_bank2.u_ram", 7, 1'b1, 1'b0,
                  32'h1 << ST_BIST_FAIL};
    faults[1] = '{"green table", "u_od.u_table_g.u_ram", 11, 1'b0, 1'b1, 32'h0F};
    faults[2] = '{"pointer table", "u_sm.u_pointers.u_ptr.u_ram", 13, 1'b1, 1'b0, 32'h3F};
    watchdog_cycles = cycle + 5 * 20000;

    foreach (faults[f]) begin
      write_register(REG_STATUS, 32'h3F);
      write_register(REG_IRQ_ENABLE, faults[f].irq_enable);
      check_irq(1'b0, $sformatf("%s: irq before BIST", faults[f].name));

      tb_fault_pkg::target = faults[f].path;
      tb_fault_pkg::stuck_value = faults[f].value;
      tb_fault_pkg::active = 1'b1;
      wait_clk(1);
      if (tb_fault_pkg::holding != 1) begin
        fail($sformatf("%s: %0d macros hold the stuck bit, expected one", faults[f].name, tb_fault_pkg::holding));
      end else begin
        note($sformatf("read bit stuck at %0b in %s (%s), macro %0d", faults[f].value, tb_fault_pkg::held_by,
                       faults[f].name, faults[f].index));
      end

      // a stuck table bit shows in reads of that table alone
      if (faults[f].index >= 10 && faults[f].index <= 12) begin
        word = (faults[f].index - 10) * 256 + 17;
        pattern = faults[f].value ? 32'h0 : 32'hFFFF_FFFF;
        write_table_word(word, pattern, RESP_OKAY);
        write_table_word((word + 256) % 768, pattern, RESP_OKAY);
        axi_read(table_address(word), data, response);
        if (data != (pattern ^ (32'h1 << tb_fault_pkg::TABLE_BIT))) begin
          fail($sformatf("%s: word %0d reads %08h with bit %0d stuck, written %08h", faults[f].name, word, data,
                         tb_fault_pkg::TABLE_BIT, pattern));
        end
        axi_read(table_address((word + 256) % 768), data, response);
        if (data != pattern) begin
          fail($sformatf("%s: word %0d of another table reads %08h, written %08h", faults[f].name,
                         (word + 256) % 768, data, pattern));
        end
      end

      bist_run(faults[f].from_tap, faults[f].name);
      tb_fault_pkg::active = 1'b0;
      check_bist_result(14'h1 << faults[f].index, faults[f].name);
      check_irq(|(faults[f].irq_enable[5:0] & 6'h30), $sformatf("%s: irq after BIST", faults[f].name));

      // the interrupt follows bist_fail alone once bist_done is masked
      write_register(REG_IRQ_ENABLE, 32'h1 << ST_BIST_FAIL);
      check_irq(1'b1, $sformatf("%s: irq on bist_fail", faults[f].name));
      write_register(REG_STATUS, 32'h1 << ST_BIST_FAIL);
      check_irq(1'b0, $sformatf("%s: irq after clearing bist_fail", faults[f].name));
      check_register(REG_STATUS, 32'h1 << ST_BIST_DONE, STATUS_MASK, $sformatf("%s: STATUS after clearing bist_fail",
                     faults[f].name));

      // the tables answer again, and hold what is written once the fault is gone
      pattern = random_word();
      write_table_word(300, pattern, RESP_OKAY);
      axi_read(table_address(300), data, response);
      if (response != RESP_OKAY || data != pattern) begin
        fail($sformatf("%s: table word 300 after BIST reads %08h (response %0d), written %08h", faults[f].name, data,
                       response, pattern));
      end
    end

    // no fault: the next start clears the fail bits, and every macro passes
    write_register(REG_STATUS, 32'h3F);
    write_register(REG_IRQ_ENABLE, 32'h1 << ST_BIST_FAIL);
    bist_run(1'b0, "run after the faults");
    check_bist_result(14'h0, "run after the faults");
    check_irq(1'b0, "irq after a run with no fault");
  endtask

  // The TAP alone
  task automatic run_tap();
    logic [63:0] pattern;
    logic [63:0] data;
    logic [15:0] status;
    logic        unused;
    logic [3:0]  unused_codes [4] = '{4'b0000, 4'b0100, 4'b0111, 4'b1010};

    start_run("", 0, 0, 100000);
    check_idcode("after power-up");

    // BYPASS: one bit that captures 0
    pattern = {random_word(), random_word()};
    tap_instruction(IR_BYPASS);
    tap_data(24, pattern, data);
    if (data[0] != 1'b0 || data[23:1] != pattern[22:0]) begin
      fail($sformatf("BYPASS shifted %06h for %06h", data[23:0], pattern[23:0]));
    end
    foreach (unused_codes[i]) begin
      tap_instruction(unused_codes[i]);
      tap_data(12, pattern, data);
      if (data[0] != 1'b0 || data[11:1] != pattern[10:0]) begin
        fail($sformatf("code %b does not act as BYPASS (%03h for %03h)", unused_codes[i], data[11:0], pattern[11:0]));
      end
    end

    // IDCODE by instruction, then data shifted through it
    tap_instruction(IR_IDCODE);
    tap_data(64, pattern, data);
    if (data[31:0] != IDCODE_VALUE || data[63:32] != pattern[31:0]) begin
      fail($sformatf("IDCODE scan of 64 bits gave %016h", data));
    end

    // BIST status after reset
    tap_bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("MBIST_STATUS after reset %04h", status));
    end

    // Test-Logic-Reset by tms alone
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after five cycles of tms high");

    // trst_n in the middle of an instruction scan
    tap_busy = 1'b1;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b1, unused);
    #12.0;
    pulse_tap_reset();
    tap_busy = 1'b0;
    check_idcode("first scan after trst_n in Shift-IR");

    // the core does not see the TAP
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_register(REG_BIST_STATUS, 0, 32'h3_3FFF, "BIST_STATUS after TAP scans");

    // MBIST_START captures 0, and an update with bit 0 = 0 requests nothing
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'h0, data);
    if (data[0] != 1'b0) begin
      fail("MBIST_START captured 1");
    end
    wait_clk(40);
    tap_bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("MBIST_START updated with 0 started BIST (MBIST_STATUS %04h)", status));
    end

    tap_start_after_lost_requests();
  endtask

  // Wait for busy after a start from the TAP. On a miss, Test-Logic-Reset
  // drops whatever the TAP holds, so that the next case starts clean.
  task automatic tap_expect_busy(input string what);
    logic [15:0] status;
    longint      start;
    start = cycle;
    do begin
      tap_bist_status(status);
    end while (!status[14] && cycle - start < 2000);
    if (!status[14]) begin
      fail($sformatf("%s: BIST not busy %0d cycles after a TAP start (MBIST_STATUS %04h)", what, cycle - start,
                     status));
      tap_reset_by_tms();
    end
  endtask

  // A TAP start request that finds no run to start (raised while rst_n is
  // low, around its fall, or while BIST is busy) must leave the next start
  // from the TAP working, with no Test-Logic-Reset and no trst_n between.
  task automatic tap_start_after_lost_requests();
    logic [15:0] status;
    longint      start;
    longint      updates;

    // raised in reset, then the start procedure 400 cycles after the release
    @(negedge clk);
    assert_core_reset();
    wait_clk(2);
    tap_bist_start();
    wait_clk(20);
    release_core_reset();
    wait_clk(400);
    tap_bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("a TAP start raised in rst_n started BIST (MBIST_STATUS %04h)", status));
    end
    start = cycle;
    tap_bist_start();
    tap_expect_busy("start after a request raised in rst_n");

    // a second start while the run is busy, then the run to its end
    tap_bist_start();
    do begin
      tap_bist_status(status);
    end while ((!status[15] || status[14]) && cycle - start < 20000);
    if (status != 16'h8000) begin
      fail($sformatf("TAP start after a request raised in rst_n: MBIST_STATUS %04h, expected 8000", status));
    end
    note($sformatf("TAP start after a request raised in rst_n ran to done in %0d cycles", cycle - start));
    tap_bist_start();
    tap_expect_busy("start after a request while busy");
    pulse_core_reset(4);

    // rst_n falling on each core cycle around the request's arrival
    for (int offset = 0; offset < 7; offset++) begin
      wait_clk(40);
      updates = tap_updates;
      fork
        tap_bist_start();
        begin
          while (tap_updates < updates + 2) begin
            @(negedge clk);
          end
          wait_clk(offset);
          assert_core_reset();
          wait_clk(4);
          release_core_reset();
        end
      join
      wait_clk(40);
      tap_bist_start();
      tap_expect_busy($sformatf("start after rst_n fell %0d cycles after a request", offset));
      pulse_core_reset(4);
    end
    wait_clk(40);
    tap_bist_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("MBIST_STATUS after the last core reset %04h", status));
    end
  endtask

  // Registers: reset values, access, W1C, interrupt, unmapped addresses and table access
  // 480-pixel lines in bypass. Framing faults: 1 sol moved in line 1, 2 sol missing in
  // line 1, 3 sof without sol, 4 a second sof at the start of line 1, 5 a second sol in
  // the middle of line 1.
  localparam int FRAMING_GOOD = 0;
  localparam int FRAMING_SOL_MOVED = 1;
  localparam int FRAMING_SOL_MISSING = 2;
  localparam int FRAMING_SOF_ALONE = 3;
  localparam int FRAMING_SOF_EARLY = 4;
  localparam int FRAMING_SOL_EXTRA = 5;

  task automatic send_short_frame(input int lines, input int fault);
    logic sof;
    logic sol;
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < 480; x++) begin
        sof = (x == 0) && (y == 0 || (fault == FRAMING_SOF_EARLY && y == 1));
        sol = (x == 0);
        if (y == 1 && fault == FRAMING_SOL_MOVED) begin
          sol = (x == 5);
        end
        if (y == 1 && fault == FRAMING_SOL_MISSING) begin
          sol = 1'b0;
        end
        if (y == 0 && fault == FRAMING_SOF_ALONE) begin
          sol = 1'b0;
        end
        if (y == 1 && x == 240 && fault == FRAMING_SOL_EXTRA) begin
          sol = 1'b1;
        end
        drive_pixel(24'(random_word()), sof, sol, -1, 0, -1);
      end
    end
    drive_idle(1);
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    int          response;
    int          write_response;
    int          word;
    logic [11:0] rw_address [6] = '{REG_CTRL, REG_IRQ_ENABLE, REG_FRAME_WIDTH, REG_FRAME_HEIGHT,
                                    REG_FRAME_BASE0, REG_FRAME_BASE1};
    logic [31:0] rw_mask [6] = '{32'h3, 32'h3F, 32'h7FF, 32'h3FF, 32'hF_FFFF, 32'hF_FFFF};
    logic [11:0] unmapped [6] = '{12'h034, 12'h038, 12'h0FC, 12'h100, 12'h200, 12'h3FC};

    start_run("", 0, 0, 60000);

    // reset values
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset value");
    check_register(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS reset value");
    check_register(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    check_register(REG_FRAME_WIDTH, 1920, 32'hFFFF_FFFF, "FRAME_WIDTH reset value");
    check_register(REG_FRAME_HEIGHT, 720, 32'hFFFF_FFFF, "FRAME_HEIGHT reset value");
    check_register(REG_FRAME_BASE0, 0, 32'hFFFF_FFFF, "FRAME_BASE0 reset value");
    check_register(REG_FRAME_BASE1, 32'h2A800, 32'hFFFF_FFFF, "FRAME_BASE1 reset value");
    check_register(REG_DISPLACED, 0, 32'hFFFF_FFFF, "DISPLACED_COUNT reset value");
    check_register(REG_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
    check_register(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS reset value");
    if (irq !== 1'b0) begin
      fail("irq after reset");
    end

    // read and write, unused bits read 0
    foreach (rw_address[i]) begin
      write_register(rw_address[i], 32'hFFFF_FFFF);
      check_register(rw_address[i], rw_mask[i], 32'hFFFF_FFFF, "all ones written");
      value = random_word();
      write_register(rw_address[i], value);
      check_register(rw_address[i], value & rw_mask[i], 32'hFFFF_FFFF, "random value written");
      write_register(rw_address[i], 32'h0);
      check_register(rw_address[i], 0, 32'hFFFF_FFFF, "zero written");
    end
    check_irq(1'b0, "irq with every enable toggled and no status");

    // read-only registers ignore writes
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_DISPLACED, 32'hFFFF);
    write_register(REG_FRAME_COUNT, 32'hFFFF);
    write_register(REG_BIST_STATUS, 32'h3_FFFF);
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_register(REG_DISPLACED, 0, 32'hFFFF_FFFF, "DISPLACED_COUNT after a write");
    check_register(REG_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
    check_register(REG_BIST_STATUS, 0, 32'hFFFF_FFFF, "BIST_STATUS after a write");

    // address bits 1:0 are ignored, write-only registers read 0
    for (int offset = 1; offset < 4; offset++) begin
      check_register(REG_ID + 12'(offset), ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");
    end
    write_register(REG_FRAME_HEIGHT + 12'h2, 32'h155);
    check_register(REG_FRAME_HEIGHT, 32'h155, 32'hFFFF_FFFF, "FRAME_HEIGHT written at an unaligned address");
    check_register(REG_TABLES, 0, 32'hFFFF_FFFF, "TABLES reads 0");
    check_register(REG_BIST_CTRL, 0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");

    // byte strobes on registers
    write_register(REG_FRAME_BASE1, 32'h0002_A800);
    axi_write(REG_FRAME_BASE1, 32'h000F_5566, 4'b0100, response);
    check_register(REG_FRAME_BASE1, 32'h000F_A800, 32'hFFFF_FFFF, "FRAME_BASE1 with byte 2 alone");
    axi_write(REG_FRAME_BASE1, 32'h0001_5566, 4'b0011, response);
    check_register(REG_FRAME_BASE1, 32'h000F_5566, 32'hFFFF_FFFF, "FRAME_BASE1 with bytes 1 and 0");
    axi_write(REG_FRAME_WIDTH, 32'hFFFF_FFFF, 4'b0000, response);
    check_register(REG_FRAME_WIDTH, 0, 32'hFFFF_FFFF, "FRAME_WIDTH with no strobe");

    // unmapped addresses read 0, writes change nothing
    write_register(REG_IRQ_ENABLE, 32'h2A);
    write_register(REG_FRAME_BASE1, 32'h5_4321);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], random_word());
      check_register(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address");
    end
    check_register(REG_IRQ_ENABLE, 32'h2A, 32'hFFFF_FFFF, "IRQ_ENABLE after unmapped writes");
    check_register(REG_FRAME_BASE1, 32'h5_4321, 32'hFFFF_FFFF, "FRAME_BASE1 after unmapped writes");
    check_register(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    write_register(REG_FRAME_BASE1, 32'h2A800);

    // a write and a read in the same cycle: the write is served first
    axi_fixed_order = 0;
    fork
      write_register(REG_IRQ_ENABLE, 32'h15);
      axi_read(REG_IRQ_ENABLE, data, response);
    join
    if (response != RESP_OKAY || data != 32'h15) begin
      fail($sformatf("read presented with a write: %08h, expected the new value 00000015", data));
    end
    word = random_range(0, 767);
    value = random_word();
    fork
      axi_write(table_address(word), value, 4'hF, write_response);
      axi_read(table_address(word), data, response);
    join
    if (write_response != RESP_OKAY || response != RESP_OKAY || data != value) begin
      fail($sformatf("table read presented with a write: %08h, expected %08h", data, value));
    end
    axi_fixed_order = -1;
    write_register(REG_IRQ_ENABLE, 32'h0);

    // table read-back, whole words and byte lanes
    for (int n = 0; n < 12; n++) begin
      word = (n < 3) ? n * 256 + 255 : random_range(0, 767);
      value = random_word();
      write_table_word(word, value, RESP_OKAY);
      axi_read(table_address(word), data, response);
      if (response != RESP_OKAY || data != value) begin
        fail($sformatf("table word %0d reads %08h, written %08h", word, data, value));
      end
    end
    for (int lanes = 1; lanes < 16; lanes++) begin
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] mask;
      word = random_range(0, 767);
      first = random_word();
      second = random_word();
      mask = {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
      write_table_word(word, first, RESP_OKAY);
      axi_write(table_address(word), second, 4'(lanes), response);
      axi_read(table_address(word), data, write_response);
      if (response != RESP_OKAY || data != ((second & mask) | (first & ~mask))) begin
        fail($sformatf("table write with strobes %b: %08h, expected %08h", 4'(lanes), data,
                       (second & mask) | (first & ~mask)));
      end
    end

    // framing error through W1C and the interrupt
    write_register(REG_FRAME_WIDTH, 480);
    write_register(REG_FRAME_HEIGHT, 2);
    write_register(REG_CTRL, 32'h1);
    drive_idle(4);
    send_short_frame(2, FRAMING_SOL_MOVED);
    poll_register(REG_STATUS, 32'h1 << ST_FRAMING, 32'h1 << ST_FRAMING, 200, "framing error on a misplaced sol");
    check_irq(1'b0, "irq with the framing error masked");
    write_register(REG_IRQ_ENABLE, 32'h1 << ST_FRAMING);
    check_irq(1'b1, "irq with the framing error enabled");
    write_register(REG_IRQ_ENABLE, 32'h3B);
    check_irq(1'b0, "irq with every other event enabled");
    write_register(REG_IRQ_ENABLE, 32'h3F);
    check_irq(1'b1, "irq with every event enabled");
    write_register(REG_STATUS, 32'h3B);
    check_register(REG_STATUS, 32'h1 << ST_FRAMING, 32'h33F, "W1C of the other bits");
    axi_write(REG_STATUS, 32'hFF, 4'b1110, response);
    check_register(REG_STATUS, 32'h1 << ST_FRAMING, 32'h33F, "W1C without the strobe of byte 0");
    check_irq(1'b1, "irq after clearing the other bits");
    write_register(REG_STATUS, 32'h1 << ST_FRAMING);
    check_register(REG_STATUS, 0, 32'h33F, "W1C of framing_error");
    check_irq(1'b0, "irq after W1C");
    for (int fault = FRAMING_SOL_MISSING; fault <= FRAMING_SOF_EARLY; fault++) begin
      send_short_frame((fault == FRAMING_SOF_EARLY) ? 3 : 2, fault);
      poll_register(REG_STATUS, 32'h1 << ST_FRAMING, 32'h1 << ST_FRAMING, 200,
                    $sformatf("framing error on fault %0d", fault));
      write_register(REG_STATUS, 32'h1 << ST_FRAMING);
      check_register(REG_STATUS, 0, 32'h33F, $sformatf("W1C after framing fault %0d", fault));
      check_register(REG_FRAME_COUNT, (fault == FRAMING_SOF_EARLY) ? 5 : fault, 32'hFFFF,
                     $sformatf("frames accepted after framing fault %0d", fault));
    end

    // An abort in mid-line leaves part of a line in the encoder, which must drop it
    // and still write the header of every later frame.
    send_short_frame(2, FRAMING_SOL_EXTRA);
    poll_register(REG_STATUS, 32'h1 << ST_FRAMING, 32'h1 << ST_FRAMING, 200, "framing error on a sol in mid-line");
    write_register(REG_STATUS, 32'h1 << ST_FRAMING);
    send_short_frame(2, FRAMING_GOOD);
    wait_clk(20);
    check_register(REG_STATUS, 0, 32'h33F, "status after a good frame");
    check_register(REG_FRAME_COUNT, 7, 32'hFFFF, "frames accepted, two of them in the early-sof case");
    if (written_frame != 6) begin
      fail($sformatf("%0d frame headers written for 7 frames accepted", written_frame + 1));
    end
    write_register(REG_TABLES, 32'h0);
    check_register(REG_STATUS, 0, 32'h33F, "TABLES written with 0");
    write_register(REG_TABLES, 32'h1);
    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "TABLES written with 1");
    write_register(REG_BIST_CTRL, 32'h0);
    wait_clk(20);
    check_register(REG_BIST_STATUS, 0, 32'h3_3FFF, "BIST_CTRL written with 0");

    // table access while rst_n is asserted
    @(negedge clk);
    assert_core_reset();
    wait_clk(8);
    write_table_word(17, 32'h1234_5678, RESP_SLVERR);
    axi_read(table_address(400), data, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("table read in core reset answered %0d, expected SLVERR", response));
    end
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
    check_register(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, "IRQ_ENABLE in core reset");
    @(negedge clk);
    release_core_reset();
    wait_clk(4);
    check_register(REG_STATUS, 0, 32'h33F, "status after rst_n");
    check_register(REG_FRAME_COUNT, 0, 32'hFFFF, "FRAME_COUNT after rst_n");
    check_irq(1'b0, "irq after rst_n");

    run_three_starts();
    run_refused_starts();
  endtask

  // 720-line frames with a sof at t0, t0 + 100 and t0 + 200, then two whole frames. Neither
  // cut frame has a complete line, so the frames after them go out in bypass. The third
  // start finds the decoder still on frame 0, which it drops, so it decodes frame 2 and
  // frame 3 is overdriven from it. Lines of 480 pixels keep the run short.
  localparam int SWEEP_WIDTH = 480;
  localparam int SWEEP_LINES = 720;

  task automatic run_three_starts();
    int first;
    int pixels;

    pixels = SWEEP_WIDTH * SWEEP_LINES;
    watchdog_cycles = cycle + 2 * pixels + 40000;
    load_tables(1'b0);
    set_tables();
    write_register(REG_FRAME_WIDTH, SWEEP_WIDTH);
    write_register(REG_FRAME_HEIGHT, SWEEP_LINES);
    write_register(REG_CTRL, 32'h1);
    drive_idle(16);

    first = frames_sent;
    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, 100, MODE_BYPASS, 1, -1);
    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, 100, MODE_BYPASS, 2, -1);
    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, pixels, MODE_BYPASS, 3, -1);
    send_own_frame(SWEEP_WIDTH, SWEEP_LINES, pixels, MODE_EXACT, 4, 3);
    drive_idle(1);
    wait_pixels_out();
    wait_clk(64);

    if (frame_matches[first + 3] != pixels) begin
      fail($sformatf("frame 3 after three starts: %0d of %0d pixels overdriven from frame 2 (%0d equal the input)",
                     frame_matches[first + 3], pixels, frame_as_input[first + 3]));
    end
    if (written_frame != 3) begin
      fail($sformatf("%0d frame headers written for the three starts and the frame after them", written_frame + 1));
    end
    check_register(REG_STATUS, (32'h1 << ST_FRAMING) | (32'h1 << ST_TABLES), 32'h33F,
                   "status after three starts and two whole frames");
    check_register(REG_FRAME_COUNT, 4, 32'hFFFF, "frames accepted in the three-start case");
  endtask

  // Frames of 480x2 flat patches with sofs refused in between, once with CTRL.enable
  // cleared and once by aresetn. The panel shows the refused frame in bypass, so the next
  // accepted frame goes out in bypass too and the one after it is overdriven from it.
  // Neither aresetn nor a cleared enable changes anything when no sof comes in between.
  localparam int REFUSED_FRAMES = 9;
  localparam int REFUSED_WIDTH = 480;
  localparam int REFUSED_LINES = 2;

  task automatic restore_video_registers();
    write_register(REG_FRAME_WIDTH, REFUSED_WIDTH);
    write_register(REG_FRAME_HEIGHT, REFUSED_LINES);
    write_register(REG_CTRL, 32'h1);
  endtask

  task automatic run_refused_starts();
    int modes [REFUSED_FRAMES] = '{MODE_BYPASS, MODE_EXACT, MODE_BYPASS, MODE_BYPASS, MODE_EXACT,
                                   MODE_BYPASS, MODE_BYPASS, MODE_EXACT, MODE_EXACT};
    int first;
    int pixels;
    int frame;

    watchdog_cycles = cycle + 40000;
    pulse_core_reset(4);
    wait_clk(4);
    restore_video_registers();
    set_tables();
    drive_idle(16);

    first = frames_sent;
    pixels = REFUSED_WIDTH * REFUSED_LINES;
    for (int f = 0; f < REFUSED_FRAMES; f++) begin
      case (f)
        2: write_register(REG_CTRL, 32'h0);
        3: write_register(REG_CTRL, 32'h1);
        5: pulse_axi_reset(2);
        6: restore_video_registers();
        7: begin
          pulse_axi_reset(2);
          restore_video_registers();
        end
        8: begin
          write_register(REG_CTRL, 32'h0);
          write_register(REG_CTRL, 32'h1);
        end
        default: ;
      endcase
      drive_idle(16);
      send_own_frame(REFUSED_WIDTH, REFUSED_LINES, pixels, modes[f], 40 + f, 39 + f);
      drive_idle(1);
    end
    wait_pixels_out();
    wait_clk(64);

    for (int f = 0; f < REFUSED_FRAMES; f++) begin
      frame = first + f;
      if (modes[f] == MODE_BYPASS && frame_as_input[frame] != pixels) begin
        fail($sformatf("refused starts: frame %0d has %0d of %0d pixels in bypass", f, frame_as_input[frame], pixels));
      end
      if (modes[f] == MODE_EXACT && frame_matches[frame] != pixels) begin
        fail($sformatf("refused starts: frame %0d has %0d of %0d pixels overdriven from frame %0d",
                       f, frame_matches[frame], pixels, f - 1));
      end
    end
    check_register(REG_STATUS, 32'h1 << ST_TABLES, 32'h33F, "status after refused starts");
    check_register(REG_FRAME_COUNT, REFUSED_FRAMES - 2, 32'hFFFF, "frames accepted around two refused starts");
  endtask
