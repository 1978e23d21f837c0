// Unit bench of the encoder: feeds a case's input pixels and checks the word stream,
// the line reports and the frame totals against the model's files
`timescale 1ns/1ps

module enc_tb;

  localparam int WIDTH = 1920;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_LINES = 256;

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

  // model files
  logic [23:0] pixels [MAX_PIXELS];
  logic [63:0] words [MAX_WORDS];
  logic [31:0] pointers [MAX_LINES];
  logic [23:0] totals [16];
  logic [15:0] groups [MAX_PIXELS/3];
  int          word_count;
  int          line_count;

  // encoder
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
    .ctrl_enable        (1'b1),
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
    .bist_hold          (1'b0),
    .bist_fail          (bist_fail)
  );

  // checks
  int errors = 0;
  int words_seen = 0;
  int lines_seen = 0;
  int frames_seen = 0;
  int starts_seen = 0;
  int first_seen = 0;
  int region_words = 0;
  int searched = 0;
  int decided = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && wr_valid && wr_ready) begin
      if (words_seen >= word_count) begin
        fail($sformatf("extra word %016h", wr_data));
      end else if (wr_data !== words[words_seen]) begin
        fail($sformatf("word %0d is %016h, model %016h", words_seen, wr_data, words[words_seen]));
      end
      if (wr_first) begin
        if (wr_region !== 1'(first_seen % 2)) begin
          fail($sformatf("header %0d in region %0d", first_seen, wr_region));
        end
        first_seen++;
        region_words = 0;
      end
      region_words++;
      words_seen++;
    end

    if (rst_n && line_done) begin
      logic [31:0] entry;
      entry = {line_done_region, line_done_line, line_done_valid, line_done_start};
      if (lines_seen >= line_count) begin
        fail("extra line report");
      end else if (entry !== pointers[lines_seen]) begin
        fail($sformatf("line report %0d is %08h, model %08h", lines_seen, entry, pointers[lines_seen]));
      end
      lines_seen++;
    end

    if (rst_n && frame_end) begin
      if ({frame_end_region, 3'b0, frame_end_total} !== totals[frames_seen]) begin
        fail($sformatf("frame %0d ends with region %0d, %0d words, model %06h", frames_seen,
                       frame_end_region, frame_end_total, totals[frames_seen]));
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
      if (dut.grp_vector !== groups[searched][15:12]) begin
        fail($sformatf("group %0d takes vector %0d, model %0d", searched, dut.grp_vector,
                       groups[searched][15:12]));
      end
      searched++;
    end
    if (rst_n && dut.upd_valid) begin
      if ({dut.upd_mode, dut.u_group.q_qp, 1'b0, dut.upd_length} !== groups[decided][11:0]) begin
        fail($sformatf("group %0d is mode %0d length %0d, model %03h", decided, dut.upd_mode,
                       dut.upd_length, groups[decided][11:0]));
      end
      decided++;
    end

    if (rst_n && (ev_overflow || ev_framing)) begin
      fail("overflow or framing event");
    end
  end

  // back-pressure of the memory side
  always @(posedge clk) begin
    if (stalls != 0) begin
      wr_ready <= ($urandom_range(99) >= 30);
    end
  end

  // pixels, with optional gaps inside lines and blanking between them
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      pix_in_valid <= 1'b0;
      pix_in_sof <= 1'b0;
      pix_in_sol <= 1'b0;
    end
  endtask

  initial begin
    int index;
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
    void'($urandom(seed));
    if (!$value$plusargs("words=%d", word_count)) begin
      $fatal(1, "no +words");
    end
    if (!$value$plusargs("lines=%d", line_count)) begin
      $fatal(1, "no +lines");
    end

    $readmemh({case_dir, "/input.hex"}, pixels);
    $readmemh({case_dir, "/memwr.hex"}, words);
    $readmemh({case_dir, "/pointers.hex"}, pointers);
    $readmemh({case_dir, "/totals.hex"}, totals);
    $readmemh({case_dir, "/groups.hex"}, groups);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    index = 0;
    for (int f = 0; f < frames; f++) begin
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < WIDTH; x++) begin
          if (gaps != 0 && $urandom_range(99) < 5) begin
            idle($urandom_range(3, 1));
          end
          @(posedge clk);
          pix_in_valid <= 1'b1;
          pix_in_sof <= (x == 0 && y == 0);
          pix_in_sol <= (x == 0);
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
    idle(1);

    cycles = 0;
    while ((words_seen < word_count || frames_seen < frames) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);

    if (words_seen != word_count) begin
      fail($sformatf("%0d words of %0d", words_seen, word_count));
    end
    if (lines_seen != line_count) begin
      fail($sformatf("%0d line reports of %0d", lines_seen, line_count));
    end
    if (frames_seen != frames || starts_seen != frames || first_seen != frames) begin
      fail($sformatf("%0d starts, %0d headers, %0d ends of %0d frames", starts_seen, first_seen,
                     frames_seen, frames));
    end
    if (searched != frames * height * WIDTH / 3 || decided != searched) begin
      fail($sformatf("%0d groups searched, %0d decided", searched, decided));
    end
    if (frame_count != 16'(frames)) begin
      fail($sformatf("frame count %0d", frame_count));
    end

    if (errors == 0) begin
      $display("TEST PASS %s: %0d words, %0d lines, %0d frames", case_dir, words_seen, lines_seen,
               frames_seen);
    end else begin
      $display("TEST FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

endmodule
