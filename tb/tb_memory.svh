// Frame memory controller model and the checks on its two streams

  localparam logic [19:0] REGION_WORDS = 20'h2A800;

  localparam int WRITE_ALWAYS = 0;
  localparam int WRITE_RANDOM = 1;
  localparam int WRITE_BURSTY = 2;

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
      if (armed) begin
        accept_write(mem_wr_addr, mem_wr_data);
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
      read_queue.push_back('{mem_rd_req_addr, data, cycle + read_latency + random_range(0, read_jitter)});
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
