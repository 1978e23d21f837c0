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
  localparam int DISPLACE_DELAY = 17;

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
      end
    join
    wait_pixels_out();
    wait_memory_drained(2, 20000);
    if (pixels_lost == 0) begin
      fail("no pixel was lost at rst_n");
    end
    note($sformatf("%0d pixels lost at rst_n", pixels_lost));
  endtask

  // All three resets together at their minimum lengths
  task automatic reset_all_with_access();
    fork
      reset_all_minimum();
      begin
        // first cycle after aresetn ends
        wait (!aresetn);
        wait (aresetn);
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
  endtask

  // The TAP alone
  task automatic run_tap();
    logic [63:0] pattern;
    logic [63:0] data;
    logic [15:0] status;
    logic        unused;
    logic [3:0]  unused_codes [4] = '{4'b0000, 4'b0100, 4'b0111, 4'b1010};

    start_run("", 0, 0, 60000);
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
  endtask
