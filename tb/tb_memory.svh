// Frame memory controller model and the checks on its two streams

  localparam logic [19:0] REGION_WORDS = 20'h2A800;

  localparam int WRITE_ALWAYS = 0;
  localparam int WRITE_RANDOM = 1;
  localparam int WRITE_BURSTY = 2;
  localparam int WRITE_SLOWEST = 3;

  // behaviour
  int          write_mode = WRITE_ALWAYS;
  int          write_percent = 100;
  int          write_phase = 0;
  longint      write_stall_from = -1;
  longint      write_stall_until = -1;
  int          request_percent = 100;
  int          read_latency = 6;
  int          read_jitter = 0;
  int          response_gap_percent = 0;
  longint      read_stall_from = -1;
  longint      read_stall_until = -1;

  // contents and outstanding reads
  logic [63:0] memory_store [logic [19:0]];

  typedef struct {
    logic [19:0] address;
    logic [63:0] data;
    longint      due;
  } read_t;

  read_t       read_queue[$];
  int          read_requests = 0;
  bit          response_taken = 1'b0;
  int          reads_answered = 0;
  int          words_written = 0;

  // write stream against the case
  logic [19:0] region_base [2] = '{20'h00000, 20'h2A800};
  int          written_frame = -1;
  bit          written_region_free = 1'b0;
  int          written_region = 0;
  logic [19:0] written_base = '0;
  int          written_word = 0;
  bit          memwr_check = 1'b0;
  bit          memwr_skip = 1'b0;
  int          memwr_first_case_frame = 0;
  int          memwr_case_frame = 0;
  int          memwr_index = 0;
  int          headers_matched = 0;

  // Write stream of a sof storm. Frames there may write no word at all, so a header is
  // given to the latest frame of its region that started at least STORM_HEADER_CYCLES
  // before it. After a long write stall the headers wait in order, and storm_in_order
  // gives each to the oldest such frame without one. We code every frame from its own
  // pixels, and its header and words must match that stream from the start, so a word
  // of any other frame fails.
  localparam int STORM_HEADER_CYCLES = 14;
  localparam int STORM_START_CYCLES = 4;
  localparam int STORM_WIDTH = 480;

  bit          storm_words = 1'b0;
  bit          storm_in_order = 1'b0;
  int          storm_frame = -1;
  int          storm_word = 0;
  logic [19:0] storm_base = '0;
  int          storm_region_frame [2] = '{-1, -1};
  int          storm_headers = 0;
  int          storm_overlong = 0;
  int          storm_foreign = 0;

  // each frame's own stream, its F at the start, its decoded pixels, and what it wrote
  int          storm_fullness = 64;
  int          storm_pixels [int];
  logic [63:0] storm_stream [int][$];
  logic [23:0] storm_decoded [int][$];
  int          storm_group_end [int][$];
  int          storm_header [int];
  int          storm_written [int];
  bit          storm_cut [int];
  bit          storm_wrong [int];

  // handshakes pending from the previous cycle
  bit          write_waiting = 1'b0;
  logic [19:0] write_waiting_address = '0;
  logic [63:0] write_waiting_data = '0;
  bit          request_waiting = 1'b0;
  logic [19:0] request_waiting_address = '0;

  // The controller's ports share rst_n with the block, so nothing is outstanding across it.
  function automatic void memory_reset();
    mem_wr_ready = 1'b0;
    mem_rd_req_ready = 1'b0;
    mem_rd_valid = 1'b0;
    read_queue.delete();
    response_taken = 1'b0;
    write_waiting = 1'b0;
    request_waiting = 1'b0;
  endfunction

  always @(negedge clk) begin
    memory_drive();
    #1;
    memory_sample();
  end

  function automatic bit in_window(input longint first, input longint last);
    return cycle >= first && cycle < last;
  endfunction

  function automatic void memory_drive();
    bit ready;

    if (!rst_n) begin
      memory_reset();
      mem_rd_data = {random_word(), random_word()};
      return;
    end

    // write port
    case (write_mode)
      WRITE_RANDOM: ready = random_percent(write_percent);
      WRITE_BURSTY: ready = ((cycle + write_phase) % 32) < 4;
      WRITE_SLOWEST: ready = ((cycle + write_phase) % 8) == 0;
      default: ready = 1'b1;
    endcase
    if (in_window(write_stall_from, write_stall_until)) begin
      ready = 1'b0;
    end
    mem_wr_ready = ready;

    // read requests and responses, in order
    mem_rd_req_ready = random_percent(request_percent);
    if (response_taken) begin
      mem_rd_valid = 1'b0;
      response_taken = 1'b0;
    end
    if (!mem_rd_valid) begin
      if (read_queue.size() > 0 && read_queue[0].due <= cycle
          && !in_window(read_stall_from, read_stall_until)
          && !random_percent(response_gap_percent)) begin
        mem_rd_valid = 1'b1;
        mem_rd_data = read_queue[0].data;
      end else begin
        mem_rd_data = {random_word(), random_word()};
      end
    end
  endfunction

  function automatic void memory_sample();
    logic [63:0] data;
    bit          armed;

    armed = checks_armed && !core_held(cycle);
    if (!rst_n) begin
      return;
    end

    // valid held until ready, with its payload
    if (armed && write_waiting
        && (!mem_wr_valid || mem_wr_addr != write_waiting_address || mem_wr_data != write_waiting_data)) begin
      fail_once("write held", "mem_wr_valid, address or data changed before mem_wr_ready");
    end
    if (armed && request_waiting && (!mem_rd_req_valid || mem_rd_req_addr != request_waiting_address)) begin
      fail_once("request held", "mem_rd_req_valid or address changed before mem_rd_req_ready");
    end
    write_waiting = mem_wr_valid && !mem_wr_ready;
    write_waiting_address = mem_wr_addr;
    write_waiting_data = mem_wr_data;
    request_waiting = mem_rd_req_valid && !mem_rd_req_ready;
    request_waiting_address = mem_rd_req_addr;

    // write
    if (mem_wr_valid && mem_wr_ready) begin
      memory_store[mem_wr_addr] = mem_wr_data;
      words_written++;
      if (armed && storm_words) begin
        storm_write(mem_wr_addr, mem_wr_data);
      end else if (armed) begin
        accept_write(mem_wr_addr, mem_wr_data);
        word_frame[mem_wr_addr] = frame_tag(written_frame);
      end else begin
        word_frame.delete(mem_wr_addr);
      end
    end

    // read request
    if (mem_rd_req_valid && mem_rd_req_ready) begin
      if (memory_store.exists(mem_rd_req_addr)) begin
        data = memory_store[mem_rd_req_addr];
      end else begin
        data = {random_word(), random_word()};
        if (armed) begin
          fail($sformatf("read request for word %05h, never written", mem_rd_req_addr));
        end
      end
      if (armed && !in_region(mem_rd_req_addr)) begin
        fail($sformatf("read request for word %05h, outside both frame regions", mem_rd_req_addr));
      end
      if (armed) begin
        check_read_order(mem_rd_req_addr);
      end
      read_requests++;
      read_queue.push_back('{mem_rd_req_addr, data, cycle + read_latency + random_range(0, read_jitter)});
    end

    // a sof taken at the coming edge acts on later requests only
    if (pix_in_valid && pix_in_sof) begin
      note_frame_start();
    end

    // read response
    if (mem_rd_valid && mem_rd_ready) begin
      if (read_queue.size() > 0) begin
        void'(read_queue.pop_front());
      end
      reads_answered++;
      response_taken = 1'b1;
    end
  endfunction

  // Frame starts as the block takes them, counted from the last core reset or BIST.
  // CTRL.enable is followed on the AXI port, and BIST runs are marked by the run.
  bit          enable_written = 1'b0;
  bit          bist_running = 1'b0;
  int          frames_started = 0;
  int          longest_write_lag = 0;
  int          frame_epoch = 0;
  int          region_frame [2] = '{-1, -1};
  logic [19:0] region_start_base [2] = '{20'h00000, 20'h2A800};
  longint      word_frame [logic [19:0]];
  longint      frame_sof_cycle [int];
  longint      reader_tag = -1;
  int          reader_frame = -1;
  logic [19:0] reader_base = '0;

  always @(negedge clk) begin
    if (aclk) begin
      #1;
      if (!aresetn) begin
        enable_written = 1'b0;
      end else if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
                   && s_axi_awaddr[11:2] == REG_CTRL[11:2] && s_axi_wstrb[0]) begin
        enable_written = s_axi_wdata[0];
      end
    end
  end

  function automatic longint frame_tag(input int frame);
    return (frame < 0) ? -1 : (longint'(frame_epoch) << 32) | longint'(frame);
  endfunction

  function automatic void frame_tracker_reset();
    frames_started = 0;
    frame_sof_cycle.delete();
    frame_epoch++;
    region_frame = '{-1, -1};
    reader_tag = -1;
    reader_frame = -1;
  endfunction

  function automatic void note_frame_start();
    int region;
    if (!checks_armed || !rst_n || core_held(cycle) || core_held(cycle + 1) || !enable_written || bist_running) begin
      return;
    end
    if (frames_started - written_frame > longest_write_lag) begin
      longest_write_lag = frames_started - written_frame;
    end
    region = frames_started % 2;
    frame_sof_cycle[frames_started] = cycle;
    region_frame[region] = frames_started;
    region_start_base[region] = region_base[region];
    frames_started++;
  endfunction

  // A word may be read only after the write of that word by the frame being read was
  // accepted. When a region is reused, the word that an older frame left at the address
  // does not count. A read of a region's base is the header of the latest frame started
  // there, and the reads after it belong to that frame.
  function automatic void check_read_order(input logic [19:0] address);
    longint expected;
    int     frame;
    logic [19:0] base;

    for (int r = 0; r < 2; r++) begin
      if (region_frame[r] >= 0 && address == region_start_base[r]) begin
        reader_frame = region_frame[r];
        reader_tag = frame_tag(reader_frame);
        reader_base = address;

        // In a storm a header can be written just as later sofs of its region come in,
        // and the decoder, still on the older frame, reads it before the starts reach it.
        if (storm_words) begin
          frame = storm_frame_at(r, cycle - STORM_START_CYCLES);
          if (frame >= 0 && word_frame.exists(address) && word_frame[address] == frame_tag(frame)) begin
            reader_frame = frame;
            reader_tag = frame_tag(reader_frame);
          end
        end
      end
    end

    frame = -1;
    if (reader_tag >= 0 && address >= reader_base && 21'(address) < 21'(reader_base) + 21'(REGION_WORDS)) begin
      frame = reader_frame;
      base = reader_base;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (region_frame[r] >= 0 && address >= region_start_base[r]
            && 21'(address) < 21'(region_start_base[r]) + 21'(REGION_WORDS)) begin
          frame = region_frame[r];
          base = region_start_base[r];
        end
      end
    end
    if (frame < 0) begin
      fail_once("read after its write", $sformatf("read request for word %05h, in no region where a frame has started", address));
      return;
    end

    expected = frame_tag(frame);
    if (!word_frame.exists(address) || word_frame[address] != expected) begin
      fail_once("read after its write",
                $sformatf("read request for word %05h, index %0d of frame %0d, before its write was accepted (%s)",
                          address, address - base, frame, written_by(address)));
    end
  endfunction

  function automatic string written_by(input logic [19:0] address);
    if (!word_frame.exists(address) || word_frame[address] < 0) begin
      return "no frame since the last reset wrote it";
    end else if ((word_frame[address] >> 32) != longint'(frame_epoch)) begin
      return "last written before a reset or BIST";
    end
    return $sformatf("last written by frame %0d", int'(word_frame[address] & 64'hFFFF_FFFF));
  endfunction

  // a read may fall in a region as the registers set it, or as the last frame written there had it
  logic [19:0] frame_base [2] = '{20'h00000, 20'h2A800};

  function automatic bit in_region(input logic [19:0] address);
    for (int r = 0; r < 4; r++) begin
      logic [19:0] base;
      base = (r < 2) ? region_base[r] : frame_base[r - 2];
      if (address >= base && 21'(address) < 21'(base) + 21'(REGION_WORDS)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Frame k since a reset is written from the base of region k mod 2, one word after another.
  function automatic void accept_write(input logic [19:0] address, input logic [63:0] data);
    int region;

    if (written_frame >= 0 && address == written_base + 20'(written_word + 1)) begin
      written_word++;
      if (written_word >= int'(REGION_WORDS)) begin
        fail($sformatf("write at %05h, past the end of region %0d", address, written_region));
      end
      if (memwr_check && !memwr_skip) begin
        if (memwr_index >= case_frame_word[memwr_case_frame + 1]) begin
          fail($sformatf("frame %0d: word %0d at %05h is more than the model wrote",
                         memwr_case_frame, written_word, address));
          memwr_skip = 1'b1;
        end else if (data != case_memwr[memwr_index][63:0]) begin
          fail_once($sformatf("words of frame %0d as the model's", memwr_case_frame),
                    $sformatf("frame %0d word %0d at %05h: %016h, model %016h",
                              memwr_case_frame, written_word, address, data, case_memwr[memwr_index][63:0]));
        end
        memwr_index++;
      end
      return;
    end

    // first word of the next frame
    region = (written_frame + 1) % 2;
    if (written_frame < 0 && written_region_free && address == region_base[1 - region]) begin
      region = 1 - region;
    end
    if (address != region_base[region]) begin
      fail($sformatf("write at %05h: neither the next word nor the start of region %0d (%05h)",
                     address, region, region_base[region]));
    end
    if (memwr_check && !memwr_skip && written_frame >= 0) begin
      check_frame_words();
    end
    written_frame++;
    written_region = region;
    written_base = address;
    frame_base[region] = address;
    written_word = 0;
    written_region_free = 1'b0;
    memwr_case_frame = (written_frame == 0) ? memwr_first_case_frame : memwr_case_frame + 1;
    memwr_skip = 1'b0;
    if (data[63:14] != 50'd0) begin
      fail($sformatf("frame header at %05h is %016h, bits 63:14 not clear", address, data));
    end
    if (memwr_check) begin
      if (memwr_case_frame >= case_frames) begin
        fail($sformatf("a frame starts at %05h beyond the %0d frames of the case", address, case_frames));
        memwr_skip = 1'b1;
      end else begin
        memwr_index = case_frame_word[memwr_case_frame];
        if (data != case_memwr[memwr_index][63:0]) begin
          fail($sformatf("header of frame %0d: %016h, model %016h",
                         memwr_case_frame, data, case_memwr[memwr_index][63:0]));
        end else begin
          headers_matched++;
        end
        memwr_index++;
      end
    end
  endfunction

  // Storm frames are one line of flat patches or of noise, coded here by the specification's
  // algorithm. In line 0 every candidate from above predicts the midpoint, so vector 1
  // stands for them all. With the block's 6 vectors a vector takes 3 bits.
  localparam int STORM_VECTOR_BITS = 3;
  localparam int STORM_FULLNESS_STEP = 1536;
  localparam int STORM_FULLNESS_MAX = 12288;

  logic [63:0] storm_bits = '0;
  int          storm_bit_count = 0;

  // the bits not yet in a word sit at the bottom of storm_bits
  function automatic void storm_put(input int frame, input int value, input int width);
    logic [127:0] joined;
    joined = ({64'b0, storm_bits} << width) | (128'(value) & ((128'd1 << width) - 128'd1));
    storm_bit_count += width;
    if (storm_bit_count >= 64) begin
      storm_bit_count -= 64;
      storm_stream[frame].push_back(64'(joined >> storm_bit_count));
    end
    storm_bits = joined[63:0];
  endfunction

  function automatic int signed_width(input int value);
    int magnitude;
    int width;
    magnitude = (value < 0) ? -value - 1 : value;
    width = 1;
    while (magnitude != 0) begin
      magnitude >>= 1;
      width++;
    end
    return width;
  endfunction

  // Noise codes to more than 24 bits a group, so it takes the fullness through the qp steps.
  function automatic logic [23:0] storm_pixel(input int pattern, input bit noise, input int x);
    bit [31:0] state;
    if (!noise) begin
      return patch_pixel(pattern, x, 0);
    end
    state = 32'h85EB_CA6B ^ (32'(pattern) << 16) ^ 32'(x);
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[23:0];
  endfunction

  function automatic logic [7:0] level_clamp(input int value);
    return (value < 0) ? 8'd0 : (value > 255) ? 8'd255 : 8'(value);
  endfunction

  // The stream of a frame's whole groups, from the F carried over. A frame cut by the next
  // sof is charged at the cut like a line end, its padding and the next header, and its
  // last word is shown padded.
  function automatic void storm_code_frame(input int frame, input int pixels, input int pattern,
                                           input bit noise = 1'b0);
    int          original [3][3];
    int          left [3][3];
    int          recon [3][3];
    int          predicted [3][3];
    int          q [3][3];
    int          size [3];
    int          midpoint [3];
    int          low [3];
    int          high [3];
    logic [23:0] rgb;
    int          cost_left;
    int          cost_above;
    int          vector;
    int          qp;
    int          half;
    int          length;
    int          position;
    int          charge;
    int          value;
    int          residual;
    int          magnitude;
    int          red;
    int          green;
    int          blue;

    midpoint = '{128, 0, 0};
    low = '{0, -255, -255};
    high = '{255, 255, 255};
    storm_pixels[frame] = pixels;
    storm_header[frame] = storm_fullness;
    storm_stream[frame] = {};
    storm_decoded[frame] = {};
    storm_group_end[frame] = {};
    storm_written[frame] = 0;
    storm_cut[frame] = 1'b0;
    storm_wrong[frame] = 1'b0;
    storm_bit_count = 0;
    position = 0;
    for (int i = 0; i < 3; i++) begin
      left[i] = midpoint;
      recon[i] = midpoint;
    end

    for (int g = 0; g < pixels / 3; g++) begin
      // colour transform
      for (int i = 0; i < 3; i++) begin
        rgb = storm_pixel(pattern, noise, 3 * g + i);
        original[i][1] = int'(rgb[23:16]) - int'(rgb[7:0]);
        original[i][0] = int'(rgb[7:0]) + (original[i][1] >>> 1);
        original[i][2] = int'(rgb[15:8]) - original[i][0];
        original[i][0] = original[i][0] + (original[i][2] >>> 1);
      end

      // search, a tie to the lower vector
      cost_left = 0;
      cost_above = 0;
      for (int i = 0; i < 3; i++) begin
        for (int c = 0; c < 3; c++) begin
          cost_left += (original[i][c] > left[i][c]) ? original[i][c] - left[i][c] : left[i][c] - original[i][c];
          cost_above += (original[i][c] > midpoint[c]) ? original[i][c] - midpoint[c] : midpoint[c] - original[i][c];
        end
      end
      vector = (cost_above < cost_left) ? 1 : 0;

      // block prediction
      qp = (storm_fullness / STORM_FULLNESS_STEP > 7) ? 7 : storm_fullness / STORM_FULLNESS_STEP;
      half = (1 << qp) >> 1;
      for (int i = 0; i < 3; i++) begin
        predicted[i] = (vector == 0) ? recon[i] : midpoint;
      end
      length = 1 + STORM_VECTOR_BITS + 12;
      for (int c = 0; c < 3; c++) begin
        size[c] = 0;
        for (int i = 0; i < 3; i++) begin
          residual = original[i][c] - predicted[i][c];
          magnitude = ((residual < 0 ? -residual : residual) + half) >> qp;
          q[i][c] = (residual < 0) ? -magnitude : magnitude;
          if (q[i][c] != 0 && signed_width(q[i][c]) > size[c]) begin
            size[c] = signed_width(q[i][c]);
          end
        end
        length += 3 * size[c];
      end

      if (length < 79 - 9 * qp) begin
        storm_put(frame, 1, 1);
        storm_put(frame, vector, STORM_VECTOR_BITS);
        for (int c = 0; c < 3; c++) begin
          storm_put(frame, size[c], 4);
          for (int i = 0; i < 3; i++) begin
            storm_put(frame, q[i][c], size[c]);
            value = predicted[i][c] + q[i][c] * (1 << qp);
            recon[i][c] = (value < low[c]) ? low[c] : (value > high[c]) ? high[c] : value;
          end
        end
      end else begin
        // midpoint
        length = 79 - 9 * qp;
        storm_put(frame, 0, 1);
        for (int c = 0; c < 3; c++) begin
          for (int i = 0; i < 3; i++) begin
            value = (c == 0) ? original[i][c] >> qp : (original[i][c] + 256) >> qp;
            storm_put(frame, value, ((c == 0) ? 8 : 9) - qp);
            value = (value << qp) + half - ((c == 0) ? 0 : 256);
            recon[i][c] = (value < low[c]) ? low[c] : (value > high[c]) ? high[c] : value;
          end
        end
      end
      left = original;
      position += length;

      // the decoder's pixels
      for (int i = 0; i < 3; i++) begin
        value = recon[i][0] - (recon[i][2] >>> 1);
        green = recon[i][2] + value;
        blue = value - (recon[i][1] >>> 1);
        red = blue + recon[i][1];
        storm_decoded[frame].push_back({level_clamp(red), level_clamp(green), level_clamp(blue)});
      end
      storm_group_end[frame].push_back(position);

      // rate control; the last group of a whole line pays its padding and the next header
      charge = 0;
      if (3 * g + 3 == STORM_WIDTH) begin
        charge = (64 - position % 64) % 64;
        storm_put(frame, 0, charge);
        position += charge;
        charge += 64;
      end
      storm_fullness = storm_fullness + length - 24;
      storm_fullness = ((storm_fullness < 0) ? 0 : storm_fullness) + charge;
      if (storm_fullness > STORM_FULLNESS_MAX) begin
        storm_fullness = STORM_FULLNESS_MAX;
      end
    end

    if (storm_bit_count != 0) begin
      storm_stream[frame].push_back(storm_bits << (64 - storm_bit_count));
    end
    if (pixels < STORM_WIDTH) begin
      storm_fullness += (64 - position % 64) % 64 + 64;
      if (storm_fullness > STORM_FULLNESS_MAX) begin
        storm_fullness = STORM_FULLNESS_MAX;
      end
    end
  endfunction

  // A frame cut in mid-word may still write that word, zero-padded after its last whole
  // group, as the packer pads at an abort.
  function automatic bit storm_cut_word(input int frame, input int index, input logic [63:0] data);
    int offset;
    foreach (storm_group_end[frame][k]) begin
      offset = storm_group_end[frame][k] - 64 * index;
      if (offset > 0 && offset < 64 && data == (storm_stream[frame][index] & ~(64'hFFFF_FFFF_FFFF_FFFF >> offset))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the latest frame of a region that started at or before a cycle
  function automatic int storm_frame_at(input int region, input longint when);
    int frame;
    frame = -1;
    foreach (frame_sof_cycle[f]) begin
      if (f % 2 == region && frame_sof_cycle[f] <= when) begin
        frame = f;
      end
    end
    return frame;
  endfunction

  function automatic int storm_next_frame(input int region, input longint when);
    foreach (frame_sof_cycle[f]) begin
      if (f % 2 == region && f > storm_region_frame[region] && frame_sof_cycle[f] <= when) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic void storm_write(input logic [19:0] address, input logic [63:0] data);
    int region;
    int frame;
    int index;

    region = -1;
    for (int r = 0; r < 2; r++) begin
      if (address == region_base[r]) begin
        region = r;
      end
    end

    if (region >= 0) begin
      if (storm_in_order) begin
        frame = storm_next_frame(region, cycle - STORM_HEADER_CYCLES);
      end else begin
        frame = storm_frame_at(region, cycle - STORM_HEADER_CYCLES);
      end
      if (frame < 0 || frame <= storm_region_frame[region]) begin
        fail($sformatf("header at %05h: no frame of region %0d without a header started %0d cycles before",
                       address, region, STORM_HEADER_CYCLES));
        storm_frame = -1;
        return;
      end
      storm_region_frame[region] = frame;
      storm_frame = frame;
      storm_base = address;
      storm_word = 0;
      storm_written[frame] = 1;
      storm_headers++;
      if (data != 64'(storm_header[frame])) begin
        storm_wrong[frame] = 1'b1;
        storm_foreign++;
        fail($sformatf("frame %0d of %0d pixels: header at %05h is %016h, its own F is %0d",
                       frame, storm_pixels[frame], address, data, storm_header[frame]));
      end
    end else if (storm_frame < 0 || address != storm_base + 20'(storm_word + 1)) begin
      fail($sformatf("write at %05h: neither a region base nor the next word of a frame", address));
      storm_frame = -1;
      return;
    end else begin
      storm_word++;
      storm_written[storm_frame] = storm_word + 1;
      index = storm_word - 1;
      if (index >= storm_stream[storm_frame].size()) begin
        if (index == storm_stream[storm_frame].size()) begin
          storm_overlong++;
          fail($sformatf("frame %0d of %0d pixels: word %0d at %05h is more than its own codes (%0d words)",
                         storm_frame, storm_pixels[storm_frame], storm_word, address,
                         storm_stream[storm_frame].size() + 1));
        end
      end else if (storm_cut[storm_frame] || (data != storm_stream[storm_frame][index]
                                              && !storm_cut_word(storm_frame, index, data))) begin
        if (!storm_wrong[storm_frame]) begin
          storm_wrong[storm_frame] = 1'b1;
          storm_foreign++;
          fail($sformatf("frame %0d of %0d pixels: word %0d at %05h is %016h, its own codes give %016h%s",
                         storm_frame, storm_pixels[storm_frame], storm_word, address, data,
                         storm_stream[storm_frame][index], storm_cut[storm_frame] ? " after a cut word" : ""));
        end
      end else if (data != storm_stream[storm_frame][index]) begin
        storm_cut[storm_frame] = 1'b1;
      end
    end
    word_frame[address] = frame_tag(storm_frame);
  endfunction

  function automatic void check_frame_words();
    int expected;
    expected = case_frame_word[memwr_case_frame + 1] - case_frame_word[memwr_case_frame];
    if (written_word + 1 != expected) begin
      fail($sformatf("frame %0d: %0d words written, the model wrote %0d",
                     memwr_case_frame, written_word + 1, expected));
    end
  endfunction

  // waits until every word of the last frame of the case is written
  task automatic wait_memory_drained(input int last_case_frame, input int limit);
    longint start;
    start = cycle;
    while (!(memwr_case_frame == last_case_frame && written_frame >= 0
             && memwr_index == case_frame_word[last_case_frame + 1])
           && cycle - start < limit) begin
      @(negedge clk);
    end
    wait_clk(40);
    if (memwr_case_frame != last_case_frame || written_frame < 0) begin
      fail($sformatf("frames written up to case frame %0d, expected %0d", memwr_case_frame, last_case_frame));
    end else if (!memwr_skip) begin
      check_frame_words();
    end
  endtask

  task automatic set_region_bases(input logic [19:0] base0, input logic [19:0] base1);
    write_register(REG_FRAME_BASE0, {12'h0, base0});
    write_register(REG_FRAME_BASE1, {12'h0, base1});
    region_base[0] = base0;
    region_base[1] = base1;
  endtask
