// Unit testbench of the decoder: the encoder's words played from memory, output checked per pixel
`timescale 1ns / 1ps

module dec_tb;

  localparam int MAX_WORDS    = 1 << 16;
  localparam int MAX_PIXELS   = 1 << 17;
  localparam int MAX_LINES    = 1024;
  localparam int MAX_FRAMES   = 8;
  localparam int REGION       = 'h2A800;
  localparam int START        = 200;
  // last pixel of a line to its pointer entry, and pointer entry to the line's last word in memory
  localparam int ENCODE_DELAY = 12;
  localparam int WORD_DELAY   = 6;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // decoder ports
  logic             mem_rd_req_valid;
  logic             mem_rd_req_ready;
  logic [19:0]      mem_rd_req_addr;
  logic             mem_rd_valid;
  logic             mem_rd_ready;
  logic [63:0]      mem_rd_data;
  logic [1:0][1:0]  region_tag;
  logic [1:0]       region_live;
  logic [1:0][9:0]  region_lines;
  logic [1:0][19:0] region_words;
  logic [1:0]       region_done;
  logic [1:0][19:0] region_total;
  logic [1:0][10:0] region_width;
  logic [1:0][9:0]  region_height;
  logic [1:0][19:0] region_base;
  logic             ptr_req;
  logic             ptr_region;
  logic [9:0]       ptr_line;
  logic             ptr_ack;
  logic             ptr_valid;
  logic [19:0]      ptr_start;
  logic             fifo_valid;
  logic             fifo_first;
  logic [1:0]       fifo_tag;
  logic             fifo_ok;
  logic [23:0]      fifo_data;
  logic             od_pop;
  logic             od_frame_sof;
  logic [1:0]       od_frame_tag;
  logic             od_starved;
  logic             bist_hold;
  logic [4:0]       bist_fail;

  odc_dec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_data      (mem_rd_data),
    .region_tag       (region_tag),
    .region_live      (region_live),
    .region_lines     (region_lines),
    .region_words     (region_words),
    .region_done      (region_done),
    .region_total     (region_total),
    .region_width     (region_width),
    .region_height    (region_height),
    .region_base      (region_base),
    .ptr_req          (ptr_req),
    .ptr_region       (ptr_region),
    .ptr_line         (ptr_line),
    .ptr_ack          (ptr_ack),
    .ptr_valid        (ptr_valid),
    .ptr_start        (ptr_start),
    .fifo_valid       (fifo_valid),
    .fifo_first       (fifo_first),
    .fifo_tag         (fifo_tag),
    .fifo_ok          (fifo_ok),
    .fifo_data        (fifo_data),
    .od_pop           (od_pop),
    .od_frame_sof     (od_frame_sof),
    .od_frame_tag     (od_frame_tag),
    .od_starved       (od_starved),
    .bist_hold        (bist_hold),
    .bist_enable      (1'b0),
    .bist_valid       (1'b0),
    .bist_write       (1'b0),
    .bist_port_b      (1'b0),
    .bist_addr        (9'd0),
    .bist_data        (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail)
  );

  // vectors
  logic [63:0] memwr [MAX_WORDS];
  logic [19:0] frame_info [1 + 4 * MAX_FRAMES];
  logic [19:0] line_start [MAX_LINES];
  logic [23:0] decoded [MAX_PIXELS];
  logic [63:0] memory [2 * REGION];

  string test;
  string vectors;
  int    frames;
  int    width;
  int    height;
  int    pixels;
  int    gap;
  int    ready_percent;
  int    latency_min;
  int    latency_max;
  int    errors;
  int    checked_frames;
  int    starved_frames;
  int    lowest_fill;
  int    bit_waits;

  function automatic int frame_offset(int k);
    return int'(frame_info[1 + 4 * k]);
  endfunction

  function automatic int frame_size(int k);
    return int'(frame_info[2 + 4 * k]);
  endfunction

  // The invalid run spoils two pointer entries: line 2 of frame 1 is marked invalid and line 1 of
  // frame 2 points one word off. Each frame is then invalid from that line on.
  function automatic int first_bad_line(int k);
    if (test == "invalid" && k == 1) begin
      return 2;
    end
    if (test == "invalid" && k == 2) begin
      return 1;
    end
    return height;
  endfunction

  // frames that the overdrive unit is expected to pass in bypass
  function automatic logic bypass_expected(int k);
    return (test == "late" && (k == 1 || k == 2)) || (test == "hold" && session == 0 && k >= 2);
  endfunction

  function automatic int start_of(int k, int line);
    return (line >= height) ? frame_size(k) : int'(line_start[k * height + line]);
  endfunction

  // cycle on which word j of frame k reaches memory, counted from the frame's first pixel
  function automatic int word_time(int k, int j);
    int line;
    int first;
    int count;
    if (j == 0) begin
      return WORD_DELAY;
    end
    line = 0;
    while (line + 1 < height && start_of(k, line + 1) <= j) begin
      line++;
    end
    first = start_of(k, line);
    count = start_of(k, line + 1) - first;
    return line * width + ((j - first + 1) * width + count - 1) / count - 1 + ENCODE_DELAY + WORD_DELAY;
  endfunction

  // input timeline: frame k from cycle start + k * (pixels + gap); frame `frames` has no words.
  // The hold run holds the unit for BIST in input frame 2 and then plays the case again.
  int     cycle;
  int     start;
  int     session;
  int     input_frame;
  int     input_pixel;
  logic   input_valid;
  logic   input_sof;

  always_comb begin
    int period;
    period = pixels + gap;
    input_frame = (cycle >= start) ? (cycle - start) / period : -1;
    input_pixel = (cycle >= start) ? (cycle - start) % period : 0;
    input_valid = (cycle >= start) && (input_frame <= frames) && (input_pixel < pixels) && !bist_hold;
    input_sof = input_valid && (input_pixel == 0);
  end

  // store manager: region state and memory writes as the encoder would make them
  int region_frame [2];
  int region_next_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_hold) begin
      region_tag    <= '0;
      region_live   <= '0;
      region_lines  <= '0;
      region_words  <= '0;
      region_done   <= '0;
      region_total  <= '0;
      region_width  <= '0;
      region_height <= '0;
      region_base   <= {20'(REGION), 20'd0};
      region_frame[0] <= -1;
      region_frame[1] <= -1;
      region_next_word[0] <= 0;
      region_next_word[1] <= 0;
    end else begin
      if (input_sof) begin
        int r;
        r = input_frame % 2;
        region_tag[r]       <= 2'(input_frame);
        region_live[r]      <= 1'b1;
        region_lines[r]     <= '0;
        region_words[r]     <= '0;
        region_done[r]      <= 1'b0;
        region_total[r]     <= '0;
        region_width[r]     <= 11'(width);
        region_height[r]    <= 10'(height);
        region_frame[r]     <= (input_frame < frames) ? input_frame : -1;
        region_next_word[r] <= 0;
      end
      for (int r = 0; r < 2; r++) begin
        int k;
        int elapsed;
        int j;
        k = region_frame[r];
        if (k >= 0 && !(input_sof && input_frame % 2 == r)) begin
          elapsed = cycle - (start + k * (pixels + gap));
          for (int line = 0; line < height; line++) begin
            if (elapsed == (line + 1) * width - 1 + ENCODE_DELAY) begin
              region_lines[r] <= 10'(line + 1);
            end
          end
          j = region_next_word[r];
          while (j < frame_size(k) && word_time(k, j) <= elapsed) begin
            memory[r * REGION + j] = memwr[frame_offset(k) + j];
            j++;
          end
          region_next_word[r] <= j;
          region_words[r] <= 20'(j);
          if (j == frame_size(k) && region_lines[r] == 10'(height)) begin
            region_done[r]  <= 1'b1;
            region_total[r] <= 20'(j);
          end
        end
      end
    end
  end

  // pointer table: answers four cycles after a request
  int   ptr_wait;
  logic ptr_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_wait  <= 0;
      ptr_ack   <= 1'b0;
      ptr_valid <= 1'b0;
      ptr_start <= '0;
      ptr_idle  <= 1'b1;
    end else begin
      ptr_ack <= 1'b0;
      if (ptr_req && ptr_idle && !ptr_ack) begin
        ptr_idle <= 1'b0;
        ptr_wait <= 3;
        if (32'(ptr_line) >= 32'(region_lines[ptr_region])) begin
          $display("ERROR: " , "pointer entry of region %0d line %0d asked for before it was written", ptr_region, ptr_line);
          errors++;
        end
      end else if (!ptr_idle) begin
        if (test == "late" && cycle < start + pixels + gap + 100) begin
          ptr_wait <= 0;
        end else if (ptr_wait == 0) begin
          int k;
          int line;
          k = region_frame[ptr_region];
          line = int'(ptr_line);
          ptr_ack   <= 1'b1;
          ptr_idle  <= 1'b1;
          ptr_valid <= (line < first_bad_line(k)) || !(test == "invalid" && k == 1);
          ptr_start <= 20'(start_of(k, line) + ((test == "invalid" && k == 2 && line == 1) ? 1 : 0));
        end else begin
          ptr_wait <= ptr_wait - 1;
        end
      end
    end
  end

  // memory read port: in-order responses after a random latency
  typedef struct {
    logic [63:0] data;
    int          due;
  } response_t;

  response_t responses [$];
  int        last_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_req_ready <= 1'b0;
      mem_rd_valid     <= 1'b0;
      mem_rd_data      <= '0;
      last_due         <= 0;
    end else begin
      mem_rd_req_ready <= ($urandom_range(99) < 32'(ready_percent));
      if (mem_rd_req_valid && mem_rd_req_ready) begin
        int r;
        int index;
        int due;
        r = (mem_rd_req_addr >= 20'(REGION)) ? 1 : 0;
        index = int'(mem_rd_req_addr) - r * REGION;
        if (index >= int'(region_words[r])) begin
          $display("ERROR: " , "read of word %0d in region %0d before it was written", index, r);
          errors++;
        end
        due = cycle + int'($urandom_range(latency_max - latency_min)) + latency_min;
        if (due < last_due) begin
          due = last_due;
        end
        last_due <= due;
        responses.push_back('{memory[mem_rd_req_addr], due});
      end
      if (!mem_rd_valid || mem_rd_ready) begin
        if (responses.size() > 0 && responses[0].due <= cycle && $urandom_range(99) < 32'(ready_percent)) begin
          mem_rd_valid <= 1'b1;
          mem_rd_data  <= responses[0].data;
          void'(responses.pop_front());
        end else begin
          mem_rd_valid <= 1'b0;
        end
      end
    end
  end

  // overdrive unit: decides at each sof and pops one entry per pixel
  logic overdrive_active;
  logic overdrive_now;
  logic head_matches;
  logic starve;
  logic starve_forced;

  assign head_matches = fifo_valid && fifo_first && (fifo_tag == 2'(input_frame - 1));
  assign overdrive_now = input_sof ? (input_frame >= 1 && head_matches) : overdrive_active;
  assign starve_forced = (test == "starve") && input_valid && input_frame == 2 && input_pixel == pixels / 2;
  assign od_pop = input_valid && overdrive_now && fifo_valid && !starve_forced;
  assign starve = input_valid && overdrive_now && (!fifo_valid || starve_forced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overdrive_active <= 1'b0;
      od_frame_sof     <= 1'b0;
      od_frame_tag     <= '0;
      od_starved       <= 1'b0;
    end else begin
      od_frame_sof <= input_sof;
      od_frame_tag <= 2'(input_frame);
      od_starved   <= starve;
      if (input_valid) begin
        overdrive_active <= overdrive_now && !starve;
      end
      if (input_sof && input_frame >= 1 && !head_matches && !bypass_expected(input_frame)) begin
        $display("ERROR: " , "frame %0d is not at the FIFO head at input sof %0d", input_frame - 1, input_frame);
        errors++;
      end
      if (starve && !starve_forced) begin
        $display("ERROR: " , "starved at pixel %0d of input frame %0d", input_pixel, input_frame);
        errors++;
      end
      if (starve) begin
        starved_frames++;
      end
      if (dut.u_parse.stage == 2'd1 && dut.u_parse.space_ok && !dut.u_parse.frame_bad && !dut.u_parse.enough
          && overdrive_active) begin
        bit_waits++;
      end
      if (od_pop && 32'(dut.u_fifo.write_count - dut.u_fifo.read_count) < 32'(lowest_fill)) begin
        lowest_fill <= int'(dut.u_fifo.write_count - dut.u_fifo.read_count);
      end
      if (od_pop) begin
        int k;
        int line;
        logic expect_ok;
        k = input_frame - 1;
        line = input_pixel / width;
        expect_ok = (line < first_bad_line(k));
        if (fifo_first != (input_pixel == 0) || fifo_tag != 2'(k) || fifo_ok != expect_ok
            || (expect_ok && fifo_data != decoded[k * pixels + input_pixel])) begin
          if (errors < 20) begin
            $display("ERROR: " , "frame %0d pixel %0d (line %0d x %0d): got first %b tag %0d ok %b %06x, expected ok %b %06x",
                   k, input_pixel, line, input_pixel % width, fifo_first, fifo_tag, fifo_ok, fifo_data,
                   expect_ok, decoded[k * pixels + input_pixel]);
          end
          errors++;
        end
        if (input_pixel == pixels - 1) begin
          checked_frames++;
        end
      end
    end
  end

  // parser and prefetch state for 200 cycles from +trace=CYCLE
  int trace_from;

  initial begin
    if (!$value$plusargs("trace=%d", trace_from)) begin
      trace_from = -1;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 200) begin
      $display("%0d stage %0d starting %b frame %0d position %h word %0d x %0d line %0d bad %b commit %b bits %0d length %0d fullness %0d qp %0d ring %0d buffer %0d/%0d outstanding %0d",
               cycle, dut.u_parse.stage, dut.u_parse.starting, dut.u_parse.frame, dut.u_parse.position,
               dut.u_parse.word_index, dut.u_parse.x, dut.u_parse.line, dut.u_parse.frame_bad, dut.u_parse.commit,
               dut.u_parse.window_bits, dut.u_parse.length, dut.u_parse.fullness, dut.u_parse.qp, dut.u_window.filled,
               dut.u_fetch.write_count, dut.u_window.read_count, dut.u_fetch.outstanding);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  initial begin
    int expected_frames;
    if (!$value$plusargs("test=%s", test)) begin
      test = "stream";
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({vectors, "/memwr.hex"}, memwr);
    $readmemh({vectors, "/frame_info.hex"}, frame_info);
    $readmemh({vectors, "/line_start.hex"}, line_start);
    $readmemh({vectors, "/decoded.hex"}, decoded);
    frames = int'(frame_info[0]);
    width  = int'(frame_info[3]);
    height = int'(frame_info[4]);
    pixels = width * height;

    gap           = 0;
    ready_percent = 100;
    latency_min   = 20;
    latency_max   = 20;
    if (test == "stall") begin
      gap           = 300;
      ready_percent = 60;
      latency_min   = 10;
      latency_max   = 80;
    end

    errors         = 0;
    checked_frames = 0;
    starved_frames = 0;
    lowest_fill    = 16;
    bit_waits      = 0;
    bist_hold      = 1'b0;
    rst_n          = 1'b1;
    #1 rst_n       = 1'b0;
    start          = START;
    session        = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    if (test == "hold") begin
      wait (input_frame == 2 && input_pixel == pixels / 3);
      @(posedge clk);
      bist_hold <= 1'b1;
      repeat (30) @(posedge clk);
      bist_hold <= 1'b0;
      session   <= 1;
      start     <= cycle + 20;
      repeat (2) @(posedge clk);
    end

    wait (input_frame > frames);
    repeat (20) @(posedge clk);

    case (test)
      "starve": expected_frames = frames - 1;
      "late":   expected_frames = frames - 2;
      "hold":   expected_frames = frames + 1;
      default:  expected_frames = frames;
    endcase
    $display("%s: %0d frames checked, %0d starved, %0d errors, %0d cycles, FIFO at least %0d at a pop, %0d waits for bits in overdriven frames",
             test, checked_frames, starved_frames, errors, cycle, lowest_fill, bit_waits);
    if (checked_frames != expected_frames) begin
      $display("ERROR: " , "%0d frames checked, expected %0d", checked_frames, expected_frames);
      errors++;
    end
    if (errors != 0) begin
      $display("TEST FAIL");
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
