// Case data, pixel driver and output checker

  localparam int LINE_PIXELS = 1920;
  localparam int LATENCY = 7;
  localparam int LATENCY_LIMIT = 9;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_FRAMES = 64;

  // case files; the top bit marks entries that the file did not fill
  logic [24:0] case_input [MAX_PIXELS];
  logic [24:0] case_expected [MAX_PIXELS];
  logic [64:0] case_memwr [MAX_WORDS];
  logic [32:0] tables_typical [768];
  logic [32:0] tables_identity [768];
  int          case_frames = 0;
  int          case_lines = 0;
  int          frame_pixels = 0;
  int          case_words = 0;
  int          case_frame_word [17];

  task automatic load_tables_files();
    for (int i = 0; i < 768; i++) begin
      tables_typical[i] = {1'b1, 32'h0};
      tables_identity[i] = {1'b1, 32'h0};
    end
    $readmemh("tests/cases/tables_typical.hex", tables_typical);
    $readmemh("tests/cases/tables_identity.hex", tables_identity);
    if (tables_typical[767][32] || tables_identity[767][32]) begin
      fail("table files hold fewer than 768 words");
    end
  endtask

  task automatic load_case(input string name, input int frames, input int lines);
    int headers;

    for (int i = 0; i < MAX_PIXELS; i++) begin
      case_input[i] = {1'b1, 24'h0};
      case_expected[i] = {1'b1, 24'h0};
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_memwr[i] = {1'b1, 64'h0};
    end
    $readmemh({"tests/cases/", name, "/input.hex"}, case_input);
    $readmemh({"tests/cases/", name, "/expected.hex"}, case_expected);
    $readmemh({"tests/cases/", name, "/memwr.hex"}, case_memwr);
    load_tables_files();

    case_frames = frames;
    case_lines = lines;
    frame_pixels = lines * LINE_PIXELS;
    if (case_input[frames * frame_pixels - 1][24] || !case_input[frames * frame_pixels][24]) begin
      fail($sformatf("%s/input.hex does not hold %0d pixels", name, frames * frame_pixels));
    end
    if (case_expected[frames * frame_pixels - 1][24] || !case_expected[frames * frame_pixels][24]) begin
      fail($sformatf("%s/expected.hex does not hold %0d pixels", name, frames * frame_pixels));
    end

    // A header holds a fullness of at least 64 under 50 clear bits. A data word can be
    // all zero (the zero tail of a line's last code and its padding), never like that.
    case_words = 0;
    headers = 0;
    while (case_words < MAX_WORDS && !case_memwr[case_words][64]) begin
      if (case_memwr[case_words][63:14] == 50'd0 && case_memwr[case_words][13:0] >= 14'd64
          && case_memwr[case_words][13:0] <= 14'd12288) begin
        if (headers < 16) begin
          case_frame_word[headers] = case_words;
        end
        headers++;
      end
      case_words++;
    end
    if (headers != frames || case_words == 0 || case_memwr[0][63:14] != 50'd0) begin
      fail($sformatf("%s/memwr.hex: %0d words with %0d frame headers, expected %0d frames",
                     name, case_words, headers, frames));
    end
    case_frame_word[frames] = case_words;
  endtask

  // expected output of a pixel
  localparam int MODE_EXACT = 0;      // the model's value
  localparam int MODE_BYPASS = 1;     // the input pixel
  localparam int MODE_EITHER = 2;     // either, pixel by pixel
  localparam int MODE_MONOTONIC = 3;  // the model's value, then the input to the frame end
  localparam int MODE_ANY = 4;        // timing and flags only

  typedef struct {
    longint      in_cycle;
    logic [23:0] data;
    logic        sof;
    logic        sol;
    int          index;
    int          position;
    int          frame;
    int          mode;
    int          width;
    logic [24:0] own_expected;
  } pixel_t;

  pixel_t      pixel_queue[$];
  bit          force_bypass_pixels = 1'b0;
  int          sol_fault_line = -1;
  int          frames_sent = 0;
  int          current_frame = -1;
  int          current_position = 0;
  int          line_width = LINE_PIXELS;
  int          pixels_checked = 0;
  int          pixels_lost = 0;
  int          displaced_frame = -1;
  longint      displaced_cycles[$];

  // per frame sent in this run
  int          frame_mode [MAX_FRAMES];
  int          frame_case [MAX_FRAMES];
  int          frame_outputs [MAX_FRAMES];
  int          frame_matches [MAX_FRAMES];
  int          frame_bypassed [MAX_FRAMES];
  int          frame_as_input [MAX_FRAMES];
  longint      frame_sof_edge [MAX_FRAMES];
  bit          frame_deviated [MAX_FRAMES];
  int          frame_deviation [MAX_FRAMES];
  longint      frame_first_out [MAX_FRAMES];
  longint      frame_last_out [MAX_FRAMES];
  real         frame_sof_ns [MAX_FRAMES];
  real         frame_end_ns [MAX_FRAMES];

  task automatic clear_frame_stats();
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_mode[i] = MODE_EXACT;
      frame_case[i] = -1;
      frame_outputs[i] = 0;
      frame_matches[i] = 0;
      frame_bypassed[i] = 0;
      frame_as_input[i] = 0;
      frame_sof_edge[i] = -1;
      frame_deviated[i] = 1'b0;
      frame_deviation[i] = -1;
      frame_first_out[i] = -1;
      frame_last_out[i] = -1;
      frame_sof_ns[i] = 0.0;
      frame_end_ns[i] = 0.0;
    end
    for (int i = 0; i <= 16; i++) begin
      case_frame_word[i] = 0;
    end
  endtask

  // driver
  task automatic drive_idle(input int count);
    repeat (count) begin
      @(negedge clk);
      pix_in_valid = 1'b0;
      pix_in_sof = 1'(random_word());
      pix_in_sol = 1'(random_word());
      pix_in_data = 24'(random_word());
    end
  endtask

  task automatic drive_pixel(input logic [23:0] data, input logic sof, input logic sol,
                             input int index, input int position, input int frame,
                             input logic [24:0] own_expected = {1'b1, 24'h0});
    pixel_t entry;
    @(negedge clk);
    pix_in_valid = 1'b1;
    pix_in_sof = sof;
    pix_in_sol = sol;
    pix_in_data = data;
    if (checks_armed) begin
      entry.in_cycle = cycle;
      entry.data = data;
      entry.sof = sof;
      entry.sol = sol;
      entry.index = index;
      entry.position = position;
      entry.frame = frame;
      entry.mode = (force_bypass_pixels || frame < 0) ? MODE_BYPASS : frame_mode[frame];
      entry.width = line_width;
      entry.own_expected = own_expected;
      pixel_queue.push_back(entry);
    end
    if (sof && frame >= 0) begin
      frame_sof_ns[frame] = $realtime + period_ns / 2.0;
      frame_sof_edge[frame] = cycle;
    end
  endtask

  // One frame of the loaded case; gaps are random idle cycles between pixels and
  // line_blank idle cycles follow every line but the last.
  task automatic send_frame(input int case_frame, input int mode, input int gap_percent,
                            input int line_blank);
    int frame;
    int position;
    int index;

    frame = frames_sent;
    frames_sent++;
    frame_mode[frame] = mode;
    frame_case[frame] = case_frame;
    current_frame = frame;
    line_width = LINE_PIXELS;
    for (int y = 0; y < case_lines; y++) begin
      for (int x = 0; x < LINE_PIXELS; x++) begin
        while (gap_percent > 0 && random_percent(gap_percent)) begin
          drive_idle(1);
        end
        position = y * LINE_PIXELS + x;
        index = case_frame * frame_pixels + position;
        current_position = position;
        drive_pixel(case_input[index][23:0], (x == 0 && y == 0), (x == 0 && y != sol_fault_line),
                    index, position, frame);
      end
      if (line_blank > 0 && y < case_lines - 1) begin
        drive_idle(line_blank);
      end
    end
    current_position = frame_pixels;
  endtask

  // Frames of the bench's own content, for geometries that no case covers. Pattern -1 is
  // noise. Any other pattern is a grid of flat patches, 30 pixels wide and one line high,
  // with a colour drawn per patch. Such a frame codes to fewer than 24 bits per group, so
  // the fullness stays under 1,536 and qp at 0, where the codec is lossless. The decoded
  // frame is then the input itself, and the bench can compute the overdriven output.
  localparam int PATCH_PIXELS = 30;

  function automatic logic [23:0] patch_pixel(input int pattern, input int x, input int y);
    bit [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(pattern) << 24) ^ (32'(y) << 8) ^ 32'(x / PATCH_PIXELS);
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[23:0];
  endfunction

  function automatic logic [7:0] overdrive_level(input int colour, input logic [7:0] previous,
                                                 input logic [7:0] current);
    logic [31:0] word;
    int          a;
    int          b;
    int          top;
    int          bottom;
    word = tables_typical[colour * 256 + int'({previous[7:4], current[7:4]})][31:0];
    a = int'(previous[3:0]);
    b = int'(current[3:0]);
    top = int'(word[7:0]) * (16 - b) + int'(word[15:8]) * b;
    bottom = int'(word[23:16]) * (16 - b) + int'(word[31:24]) * b;
    return 8'((top * (16 - a) + bottom * a + 128) >> 8);
  endfunction

  // typical tables, R, G and B in turn
  function automatic logic [23:0] overdrive_pixel(input logic [23:0] previous, input logic [23:0] current);
    return {overdrive_level(0, previous[23:16], current[23:16]),
            overdrive_level(1, previous[15:8], current[15:8]),
            overdrive_level(2, previous[7:0], current[7:0])};
  endfunction

  // The first pixels of a frame, all of it when pixels is width x lines. A frame in
  // MODE_EXACT is overdriven from the frame of pattern previous.
  task automatic send_own_frame(input int width, input int lines, input int pixels, input int mode,
                                input int pattern, input int previous);
    int          frame;
    int          x;
    int          y;
    logic [23:0] data;
    logic [24:0] expected;

    frame = frames_sent;
    frames_sent++;
    frame_mode[frame] = mode;
    current_frame = frame;
    line_width = width;
    for (int position = 0; position < pixels; position++) begin
      x = position % width;
      y = position / width;
      data = (pattern < 0) ? 24'(random_word()) : patch_pixel(pattern, x, y);
      expected = {1'b1, 24'h0};
      if (mode == MODE_EXACT) begin
        expected = {1'b0, overdrive_pixel(patch_pixel(previous, x, y), data)};
      end
      current_position = position;
      drive_pixel(data, position == 0, x == 0, -1, position, frame, expected);
    end
    current_position = width * lines;
  endtask

  // waits until the driver has reached a pixel of a frame sent in this run
  task automatic wait_position(input int frame, input int position);
    while (current_frame < frame || (current_frame == frame && current_position < position)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_pixels_out();
    longint start;
    start = cycle;
    while (pixel_queue.size() > 0 && cycle - start < 1000) begin
      @(negedge clk);
    end
    if (pixel_queue.size() > 0) begin
      fail($sformatf("%0d pixels still expected at the output", pixel_queue.size()));
    end
  endtask

  // checker
  always @(negedge clk) begin
    #1;
    check_pixels();
  end

  function automatic void check_pixels();
    pixel_t entry;

    if (!checks_armed) begin
      pixel_queue.delete();
      return;
    end

    // held in reset
    if (core_held(cycle) && (pix_out_valid || mem_wr_valid || mem_rd_req_valid || mem_rd_ready)) begin
      fail_once("ports quiet in core reset", $sformatf("port active in core reset (pix_out_valid %b mem_wr_valid %b mem_rd_req_valid %b mem_rd_ready %b)",
                     pix_out_valid, mem_wr_valid, mem_rd_req_valid, mem_rd_ready));
    end

    // The decoder sleeps from a core reset until the first frame start or BIST
    // start, and its read port stays closed until then.
    if (core_held(cycle)) begin
      decoder_asleep = 1'b1;
    end else if (decoder_asleep && !bist_requested && mem_rd_ready) begin
      fail_once("read port closed while the decoder sleeps", "mem_rd_ready is 1 after a core reset, before any frame start or BIST start");
    end
    if (pix_in_valid && pix_in_sof) begin
      decoder_asleep = 1'b0;
    end

    // the flags mark pixels only
    if (!pix_out_valid && (pix_out_sof || pix_out_sol)) begin
      fail_once("flags only with a pixel", $sformatf("pix_out_sof %b, pix_out_sol %b while pix_out_valid is 0",
                                                     pix_out_sof, pix_out_sol));
    end

    // pixels whose output time has passed
    while (pixel_queue.size() > 0 && pixel_queue[0].in_cycle + LATENCY < cycle) begin
      entry = pixel_queue.pop_front();
      report_lost(entry);
    end

    if (pixel_queue.size() > 0 && pixel_queue[0].in_cycle + LATENCY == cycle) begin
      entry = pixel_queue.pop_front();
      if (pix_out_valid) begin
        check_output(entry);
      end else begin
        report_lost(entry);
      end
    end else if (pix_out_valid) begin
      fail_once("no output without input",
                $sformatf("pix_out_valid with no input pixel %0d cycles before (out %06h)", LATENCY, pix_out_data));
    end
  endfunction

  function automatic void report_lost(input pixel_t entry);
    if (core_reset_covers(entry.in_cycle)) begin
      pixels_lost++;
    end else begin
      fail_once("every pixel out", $sformatf("frame %0d pixel %0d (line %0d x %0d), in at cycle %0d, did not come out %0d cycles later",
                     entry.frame, entry.position, entry.position / entry.width,
                     entry.position % entry.width, entry.in_cycle, LATENCY));
    end
  endfunction

  function automatic string mode_name(input int mode);
    case (mode)
      MODE_EXACT: return "model expected";
      MODE_BYPASS: return "bypass expected";
      MODE_EITHER: return "model or bypass expected";
      MODE_MONOTONIC: return "model, then bypass to the frame end, expected";
      default: return "any value";
    endcase
  endfunction

  function automatic void check_output(input pixel_t entry);
    logic [23:0] expected;
    logic [23:0] bypass;
    logic [23:0] out;
    bit          good;
    int          f;

    out = pix_out_data;
    bypass = entry.data;
    if (!entry.own_expected[24]) begin
      expected = entry.own_expected[23:0];
    end else begin
      expected = (entry.index >= 0) ? case_expected[entry.index][23:0] : bypass;
    end
    f = entry.frame;
    pixels_checked++;

    if (f >= 0) begin
      frame_outputs[f]++;
      if (out == expected) begin
        frame_matches[f]++;
      end else if (out == bypass) begin
        frame_bypassed[f]++;
        if (f == displaced_frame) begin
          displaced_cycles.push_back(entry.in_cycle);
        end
      end
      if (out == bypass) begin
        frame_as_input[f]++;
      end
      if (frame_first_out[f] < 0) begin
        frame_first_out[f] = cycle;
      end
      frame_last_out[f] = cycle;
      frame_end_ns[f] = $realtime;
    end

    case (entry.mode)
      MODE_EXACT: good = (out == expected);
      MODE_BYPASS: good = (out == bypass);
      MODE_EITHER: good = (out == expected) || (out == bypass);
      MODE_MONOTONIC: begin
        if (frame_deviated[f]) begin
          good = (out == bypass);
        end else if (out == expected) begin
          good = 1'b1;
        end else begin
          good = (out == bypass);
          frame_deviated[f] = 1'b1;
          frame_deviation[f] = entry.position;
        end
      end
      default: good = 1'b1;
    endcase

    if (!good) begin
      fail_once($sformatf("pixels of frame %0d", f),
                $sformatf("frame %0d pixel %0d (line %0d x %0d): out %06h, model %06h, in %06h, %s",
                          f, entry.position, entry.position / entry.width, entry.position % entry.width,
                          out, expected, bypass, mode_name(entry.mode)));
    end
    if (pix_out_sof != entry.sof || pix_out_sol != entry.sol) begin
      fail_once($sformatf("flags of frame %0d", f),
                $sformatf("frame %0d pixel %0d: sof/sol out %b%b, in %b%b",
                          f, entry.position, pix_out_sof, pix_out_sol, entry.sof, entry.sol));
    end
  endfunction

  // a frame decided at its sof: overdriven throughout or in bypass throughout
  function automatic void check_frame_whole(input int f);
    if (frame_outputs[f] != frame_pixels) begin
      fail($sformatf("frame %0d: %0d pixels out, expected %0d", f, frame_outputs[f], frame_pixels));
    end else if (frame_matches[f] != frame_pixels && frame_as_input[f] != frame_pixels) begin
      fail($sformatf("frame %0d mixes overdriven and bypass pixels (%0d match the model, %0d the input)",
                     f, frame_matches[f], frame_as_input[f]));
    end
  endfunction
