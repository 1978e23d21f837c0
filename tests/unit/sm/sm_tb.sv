// Unit testbench of the store manager
`timescale 1ns / 1ps

module sm_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  logic             mem_wr_valid;
  logic             mem_wr_ready;
  logic [19:0]      mem_wr_addr;
  logic [63:0]      mem_wr_data;
  logic             wr_valid;
  logic             wr_ready;
  logic [63:0]      wr_data;
  logic             wr_first;
  logic             wr_region;
  logic             frame_start;
  logic             frame_start_region;
  logic [1:0]       frame_start_tag;
  logic [10:0]      frame_start_width;
  logic [9:0]       frame_start_height;
  logic             header_queued;
  logic             frame_end;
  logic             frame_end_region;
  logic [19:0]      frame_end_total;
  logic             line_done;
  logic             line_done_region;
  logic [9:0]       line_done_line;
  logic             line_done_valid;
  logic [19:0]      line_done_start;
  logic [19:0]      base0;
  logic [19:0]      base1;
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
  logic             bist_hold;
  logic             bist_fail;

  odc_sm dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .mem_wr_valid       (mem_wr_valid),
    .mem_wr_ready       (mem_wr_ready),
    .mem_wr_addr        (mem_wr_addr),
    .mem_wr_data        (mem_wr_data),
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
    .header_queued      (header_queued),
    .frame_end          (frame_end),
    .frame_end_region   (frame_end_region),
    .frame_end_total    (frame_end_total),
    .line_done          (line_done),
    .line_done_region   (line_done_region),
    .line_done_line     (line_done_line),
    .line_done_valid    (line_done_valid),
    .line_done_start    (line_done_start),
    .base0              (base0),
    .base1              (base1),
    .region_tag         (region_tag),
    .region_live        (region_live),
    .region_lines       (region_lines),
    .region_words       (region_words),
    .region_done        (region_done),
    .region_total       (region_total),
    .region_width       (region_width),
    .region_height      (region_height),
    .region_base        (region_base),
    .ptr_req            (ptr_req),
    .ptr_region         (ptr_region),
    .ptr_line           (ptr_line),
    .ptr_ack            (ptr_ack),
    .ptr_valid          (ptr_valid),
    .ptr_start          (ptr_start),
    .bist_enable        (1'b0),
    .bist_valid         (1'b0),
    .bist_write         (1'b0),
    .bist_port_b        (1'b0),
    .bist_addr          (9'd0),
    .bist_data          (1'b0),
    .bist_clear         (1'b0),
    .bist_hold          (bist_hold),
    .bist_fail          (bist_fail)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // encoder words and the writes they must become
  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        region;
  } word_t;

  typedef struct packed {
    logic [19:0] addr;
    logic [63:0] data;
    logic        region;
  } write_t;

  word_t  send [$];
  write_t writes [$];
  int     ready_percent = 70;
  int     valid_percent = 80;
  int     written_words = 0;
  int     accepted [2];
  bit     stall_seen;
  int     headers_to_queue = 0;

  task automatic queue_frame_words(input logic region, input logic [19:0] base, input int count);
    word_t w;
    write_t e;
    for (int i = 0; i < count; i++) begin
      w.data = {$urandom, $urandom};
      w.first = (i == 0);
      w.region = region;
      send.push_back(w);
      if (i == 0) begin
        headers_to_queue++;
      end
      if (i < 32'h2A800) begin
        e.addr = base + 20'(i);
        e.data = w.data;
        e.region = region;
        writes.push_back(e);
      end
    end
  endtask

  // encoder side
  bit taken;

  always @(negedge clk) begin
    if (!rst_n) begin
      wr_valid = 1'b0;
      taken = 1'b0;
    end else begin
      if (taken) begin
        void'(send.pop_front());
      end
      wr_valid = (send.size() != 0) && ($urandom_range(99) < valid_percent);
      if (send.size() != 0) begin
        {wr_data, wr_first, wr_region} = send[0];
      end
      #1;
      taken = wr_valid && wr_ready;
    end
  end

  // one header_queued pulse for each header put in the queue, as the encoder's rate buffer would give
  always @(negedge clk) begin
    if (!rst_n) begin
      header_queued = 1'b0;
      headers_to_queue = 0;
    end else begin
      header_queued = headers_to_queue != 0;
      if (header_queued) begin
        headers_to_queue--;
      end
    end
  end

  // memory side: one write per accepted cycle, valid and data held while not ready
  logic        held_valid;
  logic [19:0] held_addr;
  logic [63:0] held_data;

  always @(negedge clk) begin
    if (!rst_n) begin
      held_valid = 1'b0;
      if (mem_wr_valid !== 1'b0) begin
        fail("mem_wr_valid in reset");
      end
      mem_wr_ready = 1'b0;
    end else begin
      if (held_valid && (mem_wr_valid !== 1'b1 || mem_wr_addr !== held_addr || mem_wr_data !== held_data)) begin
        fail("write changed while not ready");
      end
      mem_wr_ready = ($urandom_range(99) < ready_percent);
      #1;
      held_valid = mem_wr_valid && !mem_wr_ready;
      held_addr = mem_wr_addr;
      held_data = mem_wr_data;
      if (held_valid) begin
        stall_seen = 1'b1;
      end
      if (mem_wr_valid && mem_wr_ready) begin
        write_t e;
        if (writes.size() == 0) begin
          fail($sformatf("unexpected write to %05x", mem_wr_addr));
        end else begin
          e = writes.pop_front();
          if (mem_wr_addr !== e.addr || mem_wr_data !== e.data) begin
            fail($sformatf("write %05x %016x, expected %05x %016x", mem_wr_addr, mem_wr_data, e.addr, e.data));
          end
          accepted[e.region]++;
        end
        written_words++;
      end
    end
  end

  // pulses from the encoder
  task automatic pulse_frame_start(input logic region, input logic [1:0] tag, input int width, input int height);
    @(negedge clk);
    frame_start = 1'b1;
    frame_start_region = region;
    frame_start_tag = tag;
    frame_start_width = 11'(width);
    frame_start_height = 10'(height);
    @(negedge clk);
    frame_start = 1'b0;
  endtask

  task automatic pulse_frame_end(input logic region, input int total);
    @(negedge clk);
    frame_end = 1'b1;
    frame_end_region = region;
    frame_end_total = 20'(total);
    @(negedge clk);
    frame_end = 1'b0;
  endtask

  // pointer table reference
  logic [20:0] pointers [2][720];
  bit          pointer_known [2][720];

  task automatic pulse_line(input logic region, input int line, input logic valid, input logic [19:0] start);
    @(negedge clk);
    line_done = 1'b1;
    line_done_region = region;
    line_done_line = 10'(line);
    line_done_valid = valid;
    line_done_start = start;
    pointers[region][line] = {valid, start};
    pointer_known[region][line] = 1'b1;
    @(negedge clk);
    line_done = 1'b0;
  endtask

  // Lines come back to back, as after an aborted frame.
  task automatic pulse_lines(input logic region, input int first, input int count);
    for (int line = first; line < first + count; line++) begin
      @(negedge clk);
      line_done = 1'b1;
      line_done_region = region;
      line_done_line = 10'(line);
      line_done_valid = 1'($urandom);
      line_done_start = 20'($urandom);
      pointers[region][line] = {line_done_valid, line_done_start};
      pointer_known[region][line] = 1'b1;
    end
    @(negedge clk);
    line_done = 1'b0;
  endtask

  // decoder reads
  int reads_done = 0;

  task automatic read_pointer(input logic region, input int line);
    int cycles;
    @(negedge clk);
    ptr_req = 1'b1;
    ptr_region = region;
    ptr_line = 10'(line);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles > 1000) begin
        $fatal(1, "pointer read never answered");
      end
    end while (ptr_ack !== 1'b1);
    if ({ptr_valid, ptr_start} !== pointers[region][line]) begin
      fail($sformatf("pointer %0d/%0d read %b %05x, expected %06x", region, line, ptr_valid, ptr_start,
                     pointers[region][line]));
    end
    ptr_req = 1'b0;
    reads_done++;
  endtask

  task automatic check_region(input int r, input logic live, input logic [1:0] tag, input int width,
                              input int height, input logic [19:0] base);
    if (region_live[r] !== live || region_tag[r] !== tag || region_width[r] !== 11'(width)
        || region_height[r] !== 10'(height) || region_base[r] !== base) begin
      fail($sformatf("region %0d state: live %b tag %0d %0dx%0d base %05x", r, region_live[r], region_tag[r],
                     region_width[r], region_height[r], region_base[r]));
    end
  endtask

  task automatic drain();
    while (send.size() != 0 || writes.size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  int older_accepted;
  int own_accepted;

  initial begin
    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_first = 1'b0;
    wr_region = 1'b0;
    frame_start = 1'b0;
    frame_start_region = 1'b0;
    frame_start_tag = '0;
    frame_start_width = '0;
    frame_start_height = '0;
    frame_end = 1'b0;
    frame_end_region = 1'b0;
    frame_end_total = '0;
    line_done = 1'b0;
    line_done_region = 1'b0;
    line_done_line = '0;
    line_done_valid = 1'b0;
    line_done_start = '0;
    ptr_req = 1'b0;
    ptr_region = 1'b0;
    ptr_line = '0;
    bist_hold = 1'b0;
    base0 = 20'h00140;
    base1 = 20'h2A800;
    mem_wr_ready = 1'b0;
    stall_seen = 1'b0;
    void'($urandom(3));
    older_accepted = 0;
    own_accepted = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (region_live !== 2'b00 || region_done !== 2'b00) begin
      fail("regions live after reset");
    end

    // frame 0 in region 0
    pulse_frame_start(1'b0, 2'd0, 480, 12);
    base0 = 20'h11111;
    check_region(0, 1'b1, 2'd0, 480, 12, 20'h00140);
    if (region_words[0] !== 20'd0 || region_lines[0] !== 10'd0 || region_done[0] !== 1'b0) begin
      fail("region 0 counters not cleared at frame start");
    end
    queue_frame_words(1'b0, 20'h00140, 400);
    fork
      begin
        for (int line = 0; line < 12; line++) begin
          repeat ($urandom_range(30)) @(negedge clk);
          pulse_line(1'b0, line, 1'($urandom_range(9) != 0), 20'($urandom));
          @(negedge clk);
          if (region_lines[0] !== 10'(line + 1)) begin
            fail($sformatf("region_lines %0d after line %0d", region_lines[0], line));
          end
        end
      end
      begin
        repeat (40) @(negedge clk);
        for (int i = 0; i < 30; i++) begin
          int line;
          line = $urandom_range(11);
          for (int wait_cycles = 0; region_lines[0] <= 10'(line); wait_cycles++) begin
            if (wait_cycles > 2000) begin
              $fatal(1, "region_lines stays at %0d", region_lines[0]);
            end
            @(negedge clk);
          end
          read_pointer(1'b0, line);
        end
      end
      begin
        while (send.size() != 0) begin
          @(negedge clk);
          if (region_words[0] !== 20'(accepted[0])) begin
            fail($sformatf("region_words %0d, accepted %0d", region_words[0], accepted[0]));
          end
        end
      end
    join
    drain();
    pulse_frame_end(1'b0, 400);
    if (region_done[0] !== 1'b1 || region_total[0] !== 20'd400 || region_words[0] !== 20'd400) begin
      fail("region 0 end state");
    end

    // frame 1 in region 1, pointer writes back to back against reads
    pulse_frame_start(1'b1, 2'd1, 1920, 720);
    check_region(1, 1'b1, 2'd1, 1920, 720, 20'h2A800);
    check_region(0, 1'b1, 2'd0, 480, 12, 20'h00140);
    queue_frame_words(1'b1, 20'h2A800, 300);
    fork
      pulse_lines(1'b1, 0, 720);
      begin
        repeat (3) @(negedge clk);
        for (int i = 0; i < 20; i++) begin
          read_pointer(1'b0, $urandom_range(11));
        end
      end
    join
    repeat (3) @(negedge clk);
    if (region_lines[1] !== 10'd720) begin
      fail("region 1 line count");
    end
    for (int i = 0; i < 200; i++) begin
      read_pointer(1'b1, $urandom_range(719));
    end
    read_pointer(1'b1, 0);
    read_pointer(1'b1, 719);
    drain();
    pulse_frame_end(1'b1, 300);

    // frame 2 reuses region 0 with the new base
    pulse_frame_start(1'b0, 2'd2, 960, 4);
    check_region(0, 1'b1, 2'd2, 960, 4, 20'h11111);
    if (region_done[0] !== 1'b0 || region_words[0] !== 20'd0 || region_lines[0] !== 10'd0) begin
      fail("region 0 not restarted");
    end
    if (region_done[1] !== 1'b1 || region_words[1] !== 20'd300) begin
      fail("region 1 disturbed by a start in region 0");
    end

    // words past the region end are dropped
    ready_percent = 100;
    valid_percent = 100;
    queue_frame_words(1'b0, 20'h11111, 32'h2A800 + 5);
    drain();
    if (region_words[0] !== 20'h2A800) begin
      fail($sformatf("region_words %05x after an overflowing frame", region_words[0]));
    end
    ready_percent = 70;
    valid_percent = 80;

    // BIST hold ends every region
    @(negedge clk);
    bist_hold = 1'b1;
    @(negedge clk);
    bist_hold = 1'b0;
    @(negedge clk);
    if (region_live !== 2'b00 || region_done !== 2'b00) begin
      fail("regions live after BIST hold");
    end

    // reset with writes in flight
    pulse_frame_start(1'b1, 2'd3, 480, 2);
    queue_frame_words(1'b1, 20'h2A800, 50);
    repeat (20) @(negedge clk);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    send.delete();
    writes.delete();
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    @(negedge clk);
    if (region_live !== 2'b00 || mem_wr_valid !== 1'b0) begin
      fail("state after reset");
    end
    pulse_frame_start(1'b1, 2'd0, 480, 2);
    queue_frame_words(1'b1, 20'h2A800, 20);
    pulse_line(1'b1, 0, 1'b1, 20'h00001);
    read_pointer(1'b1, 0);
    drain();

    // an older frame's words still queued at a start of their region are not counted
    ready_percent = 0;
    pulse_frame_start(1'b0, 2'd1, 480, 2);
    queue_frame_words(1'b0, 20'h11111, 30);
    repeat (10) @(negedge clk);
    older_accepted = accepted[0];
    pulse_frame_start(1'b0, 2'd3, 480, 2);
    if (region_words[0] !== 20'd0) begin
      fail("region 0 words not cleared with an older frame queued");
    end
    queue_frame_words(1'b0, 20'h11111, 20);
    ready_percent = 70;
    while (send.size() != 0 || writes.size() != 0) begin
      @(negedge clk);
      own_accepted = accepted[0] - older_accepted - 30;
      if (region_words[0] !== 20'((own_accepted > 0) ? own_accepted : 0)) begin
        fail($sformatf("region_words %0d with %0d words of the frame accepted", region_words[0], own_accepted));
      end
    end
    drain();
    if (region_words[0] !== 20'd20) begin
      fail($sformatf("region_words %0d after the frame, expected 20", region_words[0]));
    end

    $display("words written %0d, pointer reads %0d, stalls seen %0d", written_words, reads_done, stall_seen);
    if (errors != 0 || reads_done < 250 || written_words < 170000 || !stall_seen) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
