// Unit bench of the encoder: feeds a case's input pixels and checks the word stream,
// the line reports and the frame totals against the model's files
`timescale 1ns/1ps

module enc_tb;

  localparam int WIDTH = 1920;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_LINES = 256;
  localparam int ABORT_X = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  // run settings
  string case_dir;
  int    height;
  int    frames;
  int    gaps;
  int    stalls;
  int    seed;
  int    hold_start;
  int    hold_cycles;
  int    abort_frame;
  int    abort_line;
  int    cycle = 0;
  int    enable_at_sof;
  int    hold_frame;

  // model files
  logic [23:0] pixels [MAX_PIXELS];
  logic [63:0] words [MAX_WORDS];
  logic [31:0] pointers [MAX_LINES];
  logic [23:0] totals [16];
  logic [15:0] groups [MAX_PIXELS/3];

  // encoder
  logic        ctrl_enable = 1'b1;
  logic        bist_hold = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_sol = 1'b0;
  logic [23:0] pix_in_data = '0;
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_sol;
  logic [23:0] s1_data;
  logic        s1_in_frame;
  logic [1:0]  s1_frame_tag;
  logic        wr_valid;
  logic        wr_ready = 1'b1;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        wr_region;
  logic        frame_start;
  logic        frame_start_region;
  logic [1:0]  frame_start_tag;
  logic [10:0] frame_start_width;
  logic [9:0]  frame_start_height;
  logic        frame_end;
  logic        frame_end_region;
  logic [19:0] frame_end_total;
  logic        line_done;
  logic        line_done_region;
  logic [9:0]  line_done_line;
  logic        line_done_valid;
  logic [19:0] line_done_start;
  logic        ev_overflow;
  logic        ev_framing;
  logic [15:0] frame_count;
  logic [4:0]  bist_fail;

  odc_enc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pix_in_valid       (pix_in_valid),
    .pix_in_sof         (pix_in_sof),
    .pix_in_sol         (pix_in_sol),
    .pix_in_data        (pix_in_data),
    .s1_valid           (s1_valid),
    .s1_sof             (s1_sof),
    .s1_sol             (s1_sol),
    .s1_data            (s1_data),
    .s1_in_frame        (s1_in_frame),
    .s1_frame_tag       (s1_frame_tag),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_data            (wr_data),
    .wr_first           (wr_first),
    .wr_region          (wr_region),
    .frame_start        (frame_start),
    .frame_start_region (frame_start_region),
    .frame_start_tag    (frame_start_tag),
    .frame_start_width  (frame_start_width),
    .frame_start_height (frame_start_height),
    .frame_end          (frame_end),
    .frame_end_region   (frame_end_region),
    .frame_end_total    (frame_end_total),
    .line_done          (line_done),
    .line_done_region   (line_done_region),
    .line_done_line     (line_done_line),
    .line_done_valid    (line_done_valid),
    .line_done_start    (line_done_start),
    .ctrl_enable        (ctrl_enable),
    .frame_width        (11'(WIDTH)),
    .frame_height       (10'(height)),
    .ev_overflow        (ev_overflow),
    .ev_framing         (ev_framing),
    .frame_count        (frame_count),
    .bist_enable        (1'b0),
    .bist_valid         (1'b0),
    .bist_write         (1'b0),
    .bist_port_b        (1'b0),
    .bist_addr          ('0),
    .bist_data          (1'b0),
    .bist_clear         (1'b0),
    .bist_hold          (bist_hold),
    .bist_fail          (bist_fail)
  );

  // checks, per frame k: words against the model's frame k, line reports and totals
  int errors = 0;
  int frame_base [16];
  int received [16];
  int reported [16];
  int lines_reported [16];
  int invalid_from [16];
  bit ended [16];
  int exact_frames;
  int first_seen = 0;
  int starts_seen = 0;
  int frames_seen = 0;
  int lines_seen = 0;
  int searched = 0;
  int decided = 0;
  int group_limit;
  int overflows = 0;
  int framing_errors = 0;

  task automatic restart_checks();
    frame_base[0] = 0;
    for (int k = 0; k < 16; k++) begin
      if (k > 0) begin
        frame_base[k] = frame_base[k-1] + model_total(k - 1);
      end
      received[k] = 0;
      reported[k] = -1;
      lines_reported[k] = 0;
      invalid_from[k] = -1;
      ended[k] = 1'b0;
    end
    first_seen = 0;
    starts_seen = 0;
    frames_seen = 0;
    lines_seen = 0;
    searched = 0;
    decided = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic int model_total(input int k);
    return int'(totals[k][19:0]);
  endfunction

  function automatic int frame_of_region(input logic region, input bit for_end);
    for (int k = 0; k < frames; k++) begin
      if (k % 2 == int'(region) && !ended[k] && (for_end || lines_reported[k] < height)) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit stream_drained();
    for (int k = 0; k < frames; k++) begin
      if (received[k] < reported[k]) begin
        return 1'b0;
      end
    end
    return !wr_valid;
  endfunction

  always @(posedge clk) begin
    if (rst_n && wr_valid && wr_ready) begin
      int k;
      if (wr_first) begin
        if (wr_region !== 1'(first_seen % 2)) begin
          fail($sformatf("header %0d in region %0d", first_seen, wr_region));
        end
        first_seen++;
      end
      k = first_seen - 1;
      if (k < 0 || k >= frames) begin
        fail($sformatf("word %016h outside a frame", wr_data));
      end else begin
        if (k < exact_frames) begin
          if (received[k] >= model_total(k)) begin
            fail($sformatf("extra word %016h in frame %0d", wr_data, k));
          end else if (wr_data !== words[frame_base[k] + received[k]]) begin
            fail($sformatf("frame %0d word %0d is %016h, model %016h", k, received[k], wr_data,
                           words[frame_base[k] + received[k]]));
          end
        end
        received[k]++;
      end
    end

    if (rst_n && line_done) begin
      int k;
      int line;
      k = frame_of_region(line_done_region, 1'b0);
      lines_seen++;
      if (k < 0) begin
        fail("line report outside a frame");
      end else begin
        line = lines_reported[k];
        if (int'(line_done_line) != line) begin
          fail($sformatf("frame %0d reports line %0d, expected %0d", k, line_done_line, line));
        end else if (line_done_valid) begin
          if (invalid_from[k] >= 0) begin
            fail($sformatf("frame %0d line %0d valid after an invalid line", k, line));
          end else if (k < exact_frames
                       && {line_done_region, line_done_line, 1'b1, line_done_start}
                          !== pointers[k * height + line]) begin
            fail($sformatf("frame %0d line %0d starts at %0d, model %08h", k, line,
                           line_done_start, pointers[k * height + line]));
          end
        end else if (invalid_from[k] < 0) begin
          invalid_from[k] = line;
        end
        lines_reported[k]++;
      end
    end

    if (rst_n && frame_end) begin
      int k;
      k = frame_of_region(frame_end_region, 1'b1);
      if (k < 0) begin
        fail("frame end outside a frame");
      end else begin
        if (lines_reported[k] != height) begin
          fail($sformatf("frame %0d ends after %0d line reports", k, lines_reported[k]));
        end
        reported[k] = int'(frame_end_total);
        ended[k] = 1'b1;
      end
      frames_seen++;
    end

    if (rst_n && frame_start) begin
      if (frame_start_tag !== 2'(starts_seen) || frame_start_region !== 1'(starts_seen % 2)
          || frame_start_width !== 11'(WIDTH) || frame_start_height !== 10'(height)) begin
        fail($sformatf("frame start %0d has tag %0d", starts_seen, frame_start_tag));
      end
      starts_seen++;
    end

    // the search's vector and the engine's mode, qp and length of every group
    if (rst_n && dut.grp_valid) begin
      if (searched < group_limit && dut.grp_vector !== groups[searched][15:12]) begin
        fail($sformatf("group %0d takes vector %0d, model %0d", searched, dut.grp_vector,
                       groups[searched][15:12]));
      end
      searched++;
    end
    if (rst_n && dut.upd_valid) begin
      if (decided < group_limit
          && {dut.upd_mode, dut.u_group.q_qp, 1'b0, dut.upd_length} !== groups[decided][11:0]) begin
        fail($sformatf("group %0d is mode %0d length %0d, model %03h", decided, dut.upd_mode,
                       dut.upd_length, groups[decided][11:0]));
      end
      decided++;
    end

    if (bist_hold && (dut.u_ratebuf.a_en || dut.u_ratebuf.b_en
                      || dut.u_linebuf.u_bank0.a_en || dut.u_linebuf.u_bank0.b_en
                      || dut.u_linebuf.u_bank1.a_en || dut.u_linebuf.u_bank1.b_en
                      || dut.u_linebuf.u_bank2.a_en || dut.u_linebuf.u_bank2.b_en
                      || dut.u_linebuf.u_bank3.a_en || dut.u_linebuf.u_bank3.b_en)) begin
      fail("macro enabled during bist_hold");
    end
    if (bist_hold && (frame_start || line_done || frame_end || wr_valid)) begin
      fail("encoder output during bist_hold");
    end

    if (rst_n && ev_overflow) begin
      overflows++;
    end
    if (rst_n && ev_framing) begin
      framing_errors++;
    end
  end

  // back-pressure of the memory side, random or one long stall
  int gated = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!dut.clock_enable) begin
      gated <= gated + 1;
    end
    #1;
    if (hold_cycles != 0) begin
      wr_ready <= !(cycle >= hold_start && cycle < hold_start + hold_cycles);
    end else if (stalls != 0) begin
      wr_ready <= ($urandom_range(99) >= 30);
    end
  end

  // pixels, with optional gaps inside lines and blanking between them
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      pix_in_valid <= 1'b0;
      pix_in_sof <= 1'b0;
      pix_in_sol <= 1'b0;
    end
  endtask

  // feeds the case's pixels from frame 0 until the given number of lines
  task automatic feed(input int lines);
    int index;
    index = 0;
    for (int f = 0; f < frames; f++) begin
      for (int y = 0; y < height; y++) begin
        if (f * height + y == lines) begin
          return;
        end
        for (int x = 0; x < WIDTH; x++) begin
          if (gaps != 0 && $urandom_range(99) < 5) begin
            idle($urandom_range(3, 1));
          end
          @(posedge clk);
          #1;
          pix_in_valid <= 1'b1;
          pix_in_sof <= (x == 0 && y == 0);
          // CTRL.enable counts only at sof; holding it low elsewhere lets the clock gate close
          if (enable_at_sof != 0) begin
            ctrl_enable <= (x < 2 && y == 0);
          end
          pix_in_sol <= (x == 0) || (f == abort_frame && y == abort_line && x == ABORT_X);
          pix_in_data <= pixels[index];
          index++;
        end
        if (gaps != 0) begin
          idle($urandom_range(40));
        end
      end
      if (gaps != 0) begin
        idle($urandom_range(200));
      end
    end
  endtask

  initial begin
    int cycles;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("height=%d", height)) begin
      $fatal(1, "no +height");
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      $fatal(1, "no +frames");
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("stalls=%d", stalls)) begin
      stalls = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("hold_start=%d", hold_start)) begin
      hold_start = 0;
    end
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) begin
      hold_cycles = 0;
    end
    if (!$value$plusargs("enable_at_sof=%d", enable_at_sof)) begin
      enable_at_sof = 0;
    end
    if (!$value$plusargs("hold_frame=%d", hold_frame)) begin
      hold_frame = -1;
    end
    if (!$value$plusargs("abort_frame=%d", abort_frame)) begin
      abort_frame = -1;
    end
    if (!$value$plusargs("abort_line=%d", abort_line)) begin
      abort_line = 0;
    end
    void'($urandom(seed));

    $readmemh({case_dir, "/input.hex"}, pixels);
    $readmemh({case_dir, "/memwr.hex"}, words);
    $readmemh({case_dir, "/pointers.hex"}, pointers);
    $readmemh({case_dir, "/totals.hex"}, totals);
    $readmemh({case_dir, "/groups.hex"}, groups);

    restart_checks();
    // after a misplaced sol the model's later frames no longer apply, only their form
    exact_frames = (abort_frame >= 0) ? abort_frame + 1 : frames;
    group_limit = (abort_frame >= 0) ? (abort_frame * height + abort_line) * WIDTH / 3 + ABORT_X / 3
                                     : frames * height * WIDTH / 3;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // BIST in mid-frame: the encoder must drop the frame, ignore pixels and a sof
    // while held, and then encode the case again exactly as after a reset
    if (hold_frame >= 0) begin
      feed(hold_frame * height + 1);
      @(posedge clk);
      #1;
      bist_hold <= 1'b1;
      ctrl_enable <= 1'b1;
      pix_in_sof <= 1'b1;
      pix_in_sol <= 1'b1;
      repeat (30) begin
        @(posedge clk);
        #1;
        pix_in_sof <= 1'b0;
        pix_in_sol <= 1'b0;
      end
      pix_in_valid <= 1'b0;
      bist_hold <= 1'b0;
      ctrl_enable <= (enable_at_sof == 0);
      idle(10);
      restart_checks();
    end
    feed(frames * height);
    idle(1);

    cycles = 0;
    while ((frames_seen < frames || !stream_drained()) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);

    for (int k = 0; k < frames; k++) begin
      if (!ended[k] || reported[k] != received[k]) begin
        fail($sformatf("frame %0d reports %0d words, %0d arrived", k, reported[k], received[k]));
      end
      if (k < exact_frames && invalid_from[k] < 0 && received[k] != model_total(k)) begin
        fail($sformatf("frame %0d has %0d words, model %0d", k, received[k], model_total(k)));
      end
      if (invalid_from[k] >= 0 && hold_cycles == 0 && k != abort_frame) begin
        fail($sformatf("frame %0d invalid from line %0d", k, invalid_from[k]));
      end
    end
    if (abort_frame >= 0 && (invalid_from[abort_frame] != abort_line || framing_errors != 1)) begin
      fail($sformatf("abort gave invalid lines from %0d and %0d framing errors",
                     invalid_from[abort_frame], framing_errors));
    end
    if (abort_frame < 0 && framing_errors != 0) begin
      fail("framing error");
    end
    if ((hold_cycles != 0) != (overflows != 0)) begin
      fail($sformatf("%0d overflows", overflows));
    end
    if (lines_seen != frames * height) begin
      fail($sformatf("%0d line reports of %0d", lines_seen, frames * height));
    end
    if (frames_seen != frames || starts_seen != frames || first_seen != frames) begin
      fail($sformatf("%0d starts, %0d headers, %0d ends of %0d frames", starts_seen, first_seen,
                     frames_seen, frames));
    end
    if (searched != frames * height * WIDTH / 3 && abort_frame < 0 || decided != searched) begin
      fail($sformatf("%0d groups searched, %0d decided", searched, decided));
    end
    if (frame_count != 16'(frames + ((hold_frame >= 0) ? hold_frame + 1 : 0))) begin
      fail($sformatf("frame count %0d", frame_count));
    end

    for (int k = 0; k < frames; k++) begin
      $display("frame %0d: %0d words (model %0d), invalid from line %0d", k, received[k],
               model_total(k), invalid_from[k]);
    end
    if (errors == 0) begin
      $display("TEST PASS %s: %0d line reports, %0d frames, %0d overflows, clock gated in %0d cycles",
               case_dir, lines_seen, frames_seen, overflows, gated);
    end else begin
      $display("TEST FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
