// Unit testbench of the overdrive unit
`timescale 1ns / 1ps

module od_tb;

  localparam int LATENCY = 7;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // stage-1 pixel as the encoder drives it
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_sol;
  logic [23:0] s1_data;
  logic        s1_in_frame;
  logic [1:0]  s1_frame_tag;

  logic        fifo_valid;
  logic        fifo_first;
  logic [1:0]  fifo_tag;
  logic        fifo_ok;
  logic [23:0] fifo_data;
  logic        od_pop;
  logic        od_frame_sof;
  logic [1:0]  od_frame_tag;
  logic        od_starved;

  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_sol;
  logic [23:0] pix_out_data;

  logic        ctrl_force_bypass;
  logic        tables_loaded;

  logic        tbl_req;
  logic        tbl_we;
  logic [1:0]  tbl_sel;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_wmask;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        tbl_err;

  logic        ev_starved;
  logic        ev_displaced;
  logic        bist_hold;
  logic [2:0]  bist_fail;

  odc_od dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s1_valid          (s1_valid),
    .s1_sof            (s1_sof),
    .s1_sol            (s1_sol),
    .s1_data           (s1_data),
    .s1_in_frame       (s1_in_frame),
    .s1_frame_tag      (s1_frame_tag),
    .fifo_valid        (fifo_valid),
    .fifo_first        (fifo_first),
    .fifo_tag          (fifo_tag),
    .fifo_ok           (fifo_ok),
    .fifo_data         (fifo_data),
    .od_pop            (od_pop),
    .od_frame_sof      (od_frame_sof),
    .od_frame_tag      (od_frame_tag),
    .od_starved        (od_starved),
    .pix_out_valid     (pix_out_valid),
    .pix_out_sof       (pix_out_sof),
    .pix_out_sol       (pix_out_sol),
    .pix_out_data      (pix_out_data),
    .ctrl_force_bypass (ctrl_force_bypass),
    .tables_loaded     (tables_loaded),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_sel           (tbl_sel),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_wmask         (tbl_wmask),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .tbl_err           (tbl_err),
    .ev_starved        (ev_starved),
    .ev_displaced      (ev_displaced),
    .bist_enable       (1'b0),
    .bist_valid        (1'b0),
    .bist_write        (1'b0),
    .bist_port_b       (1'b0),
    .bist_addr         (9'd0),
    .bist_data         (1'b0),
    .bist_clear        (1'b0),
    .bist_hold         (bist_hold),
    .bist_fail         (bist_fail)
  );

  // reference tables and the formula of the specification
  logic [31:0] tables [3][256];

  function automatic logic [7:0] overdrive_level(input logic [31:0] word, input logic [7:0] previous,
                                                 input logic [7:0] current);
    int t00;
    int t01;
    int t10;
    int t11;
    int a;
    int b;
    int top;
    int bottom;
    t00 = int'(word[7:0]);
    t01 = int'(word[15:8]);
    t10 = int'(word[23:16]);
    t11 = int'(word[31:24]);
    a = int'(previous[3:0]);
    b = int'(current[3:0]);
    top = t00 * (16 - b) + t01 * b;
    bottom = t10 * (16 - b) + t11 * b;
    return 8'((top * (16 - a) + bottom * a + 128) >> 8);
  endfunction

  function automatic logic [23:0] overdrive_pixel(input logic [23:0] previous, input logic [23:0] current);
    logic [23:0] result;
    for (int c = 0; c < 3; c++) begin
      logic [7:0] p;
      logic [7:0] q;
      p = previous[23 - 8 * c -: 8];
      q = current[23 - 8 * c -: 8];
      result[23 - 8 * c -: 8] = overdrive_level(tables[c][{p[7:4], q[7:4]}], p, q);
    end
    return result;
  endfunction

  // decoder FIFO model
  typedef struct packed {
    logic        first;
    logic [1:0]  tag;
    logic        ok;
    logic [23:0] data;
  } entry_t;

  entry_t fifo [$];

  task automatic push_frame(input logic [1:0] tag, input int pixels, input int ok_percent);
    entry_t e;
    for (int i = 0; i < pixels; i++) begin
      e.first = (i == 0);
      e.tag = tag;
      e.ok = ($urandom_range(99) < ok_percent);
      e.data = 24'($urandom);
      fifo.push_back(e);
    end
  endtask

  // stimulus, one record per cycle
  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        sol;
    logic        in_frame;
    logic [1:0]  tag;
    logic [23:0] data;
  } pixel_t;

  pixel_t stimulus [$];

  task automatic queue_frame(input logic [1:0] tag, input int width, input int lines, input int gap_percent,
                             input bit in_frame);
    pixel_t p;
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < width; x++) begin
        while ($urandom_range(99) < gap_percent) begin
          p = '0;
          p.data = 24'($urandom);
          p.sof = 1'($urandom);
          stimulus.push_back(p);
        end
        p.valid = 1'b1;
        p.sof = (x == 0) && (y == 0);
        p.sol = (x == 0);
        p.in_frame = in_frame;
        p.tag = tag;
        p.data = 24'($urandom);
        stimulus.push_back(p);
      end
    end
  endtask

  task automatic queue_idle(input int cycles);
    pixel_t p;
    for (int i = 0; i < cycles; i++) begin
      p = '0;
      stimulus.push_back(p);
    end
  endtask

  task automatic wait_stimulus();
    while (stimulus.size() != 0) begin
      @(negedge clk);
    end
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  // checks
  int errors = 0;
  int checked_pixels = 0;
  int overdriven_pixels = 0;
  int pops = 0;
  int starved_pulses = 0;
  int expected_starved = 0;
  int displaced_pulses = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  typedef struct {
    bit          valid;
    bit          sof;
    bit          sol;
    logic [23:0] value;
    logic [23:0] current;
    bit          overdrive;
  } expect_t;

  expect_t expected [longint];
  bit      displaced_at [longint];
  bit      starve_at [longint];
  bit      sof_at [longint];
  logic [1:0] sof_tag_at [longint];

  bit model_active;
  bit pop_pending;

  // The model follows the frame rules of the specification and runs at the
  // falling edge, half a cycle before the unit samples its inputs.
  always @(negedge clk) begin
    cycle++;

    // outputs of this cycle
    if (!rst_n) begin
      if (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_sol !== 1'b0 || pix_out_data !== 24'd0) begin
        fail("pixel outputs not 0 in reset");
      end
    end else begin
      if (expected.exists(cycle)) begin
        expect_t e;
        logic [23:0] want;
        e = expected[cycle];
        want = (e.overdrive && !displaced_at.exists(cycle)) ? e.value : e.current;
        if (pix_out_valid !== 1'b1 || pix_out_sof !== e.sof || pix_out_sol !== e.sol) begin
          fail($sformatf("framing: valid %b sof %b sol %b, expected 1 %b %b", pix_out_valid, pix_out_sof,
                         pix_out_sol, e.sof, e.sol));
        end else if (pix_out_data !== want) begin
          fail($sformatf("data %06x, expected %06x (overdrive %0d, current %06x)", pix_out_data, want,
                         e.overdrive, e.current));
        end
        checked_pixels++;
        if (e.overdrive && !displaced_at.exists(cycle)) begin
          overdriven_pixels++;
        end
        expected.delete(cycle);
      end else if (pix_out_valid !== 1'b0 || pix_out_sof !== 1'b0 || pix_out_sol !== 1'b0) begin
        fail("pix_out_valid, sof or sol without an input pixel seven cycles earlier");
      end
      if (od_starved !== starve_at.exists(cycle) || ev_starved !== od_starved) begin
        fail("od_starved pulse");
      end
      starved_pulses += int'(od_starved);
      if (od_frame_sof !== sof_at.exists(cycle)) begin
        fail("od_frame_sof pulse");
      end else if (od_frame_sof && od_frame_tag !== sof_tag_at[cycle]) begin
        fail("od_frame_tag");
      end
      if (ev_displaced === 1'b1) begin
        displaced_at[cycle + 4] = 1'b1;
        displaced_pulses++;
      end
    end

    // pop of the previous cycle
    if (pop_pending) begin
      void'(fifo.pop_front());
      pops++;
    end
    pop_pending = 1'b0;

    // next input pixel
    if (stimulus.size() != 0) begin
      pixel_t p;
      p = stimulus.pop_front();
      s1_valid = p.valid;
      s1_sof = p.sof;
      s1_sol = p.sol;
      s1_in_frame = p.in_frame;
      s1_frame_tag = p.tag;
      s1_data = p.data;
    end else begin
      s1_valid = 1'b0;
      s1_sof = 1'b0;
      s1_sol = 1'b0;
      s1_in_frame = 1'b0;
    end
    fifo_valid = (fifo.size() != 0);
    if (fifo.size() != 0) begin
      {fifo_first, fifo_tag, fifo_ok, fifo_data} = fifo[0];
    end else begin
      {fifo_first, fifo_tag, fifo_ok, fifo_data} = '0;
    end

    #1;
    if (rst_n) begin
      bit allowed;
      bit want_pop;
      expect_t e;

      allowed = tables_loaded && !ctrl_force_bypass && !bist_hold;
      want_pop = 1'b0;
      e.overdrive = 1'b0;

      if (s1_valid) begin
        if (s1_sof && s1_in_frame) begin
          model_active = fifo.size() != 0 && fifo[0].first && fifo[0].tag == s1_frame_tag - 2'd1 && allowed;
          sof_at[cycle + 1] = 1'b1;
          sof_tag_at[cycle + 1] = s1_frame_tag;
        end
        if (!s1_in_frame) begin
          model_active = 1'b0;
        end else if (model_active && fifo.size() == 0) begin
          model_active = 1'b0;
          starve_at[cycle + 1] = 1'b1;
          expected_starved++;
        end else if (model_active) begin
          want_pop = 1'b1;
          e.overdrive = fifo[0].ok && allowed;
          e.value = overdrive_pixel(fifo[0].data, s1_data);
        end
        e.valid = 1'b1;
        e.sof = s1_sof;
        e.sol = s1_sol;
        e.current = s1_data;
        expected[cycle + LATENCY - 1] = e;
      end

      if (od_pop !== want_pop) begin
        fail($sformatf("od_pop %b, expected %b", od_pop, want_pop));
      end
      pop_pending = want_pop;
    end
  end

  // table access as the register unit drives it
  task automatic table_access(input bit write, input int select, input int index, input logic [31:0] data,
                              input logic [31:0] mask, output logic [31:0] rdata, output bit error,
                              output int cycles);
    @(negedge clk);
    tbl_req = 1'b1;
    tbl_we = write;
    tbl_sel = 2'(select);
    tbl_index = 8'(index);
    tbl_wdata = data;
    tbl_wmask = mask;
    cycles = 0;
    while (tbl_ack !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100) begin
        $fatal(1, "table access never acknowledged");
      end
    end
    rdata = tbl_rdata;
    error = tbl_err;
    tbl_req = 1'b0;
    while (tbl_ack !== 1'b0) begin
      @(negedge clk);
    end
    if (write && !error) begin
      tables[select][index] = (tables[select][index] & ~mask) | (data & mask);
    end
  endtask

  task automatic table_write(input int select, input int index, input logic [31:0] data,
                             input logic [31:0] mask);
    logic [31:0] rdata;
    bit error;
    int cycles;
    table_access(1'b1, select, index, data, mask, rdata, error, cycles);
    if (error) begin
      fail("table write ended with an error");
    end
  endtask

  task automatic table_check(input int select, input int index);
    logic [31:0] rdata;
    bit error;
    int cycles;
    table_access(1'b0, select, index, 32'd0, 32'd0, rdata, error, cycles);
    if (error || rdata !== tables[select][index]) begin
      fail($sformatf("table %0d word %0d read %08x, expected %08x", select, index, rdata, tables[select][index]));
    end
  endtask

  // sequence
  int frame_pixels;
  int cycles_taken;
  int displaced_before;
  logic [31:0] read_back;
  bit access_error;

  initial begin
    rst_n = 1'b0;
    s1_valid = 1'b0;
    s1_sof = 1'b0;
    s1_sol = 1'b0;
    s1_in_frame = 1'b0;
    s1_frame_tag = '0;
    s1_data = '0;
    ctrl_force_bypass = 1'b0;
    tables_loaded = 1'b0;
    bist_hold = 1'b0;
    tbl_req = 1'b0;
    tbl_we = 1'b0;
    tbl_sel = '0;
    tbl_index = '0;
    tbl_wdata = '0;
    tbl_wmask = '0;
    model_active = 1'b0;
    pop_pending = 1'b0;
    void'($urandom(1));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // pixels outside frames go out in bypass
    queue_frame(2'd0, 40, 1, 20, 1'b0);
    wait_stimulus();

    // random tables, loaded with full and partial masks
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 256; i++) begin
        tables[c][i] = 32'($urandom);
        table_write(c, i, tables[c][i], 32'hFFFF_FFFF);
      end
    end
    table_write(1, 17, 32'h1234_5678, 32'hFF00_00FF);
    for (int i = 0; i < 48; i++) begin
      table_check($urandom_range(2), $urandom_range(255));
    end
    table_check(1, 17);
    tables_loaded = 1'b1;

    // frame 0 finds no previous frame
    frame_pixels = 64 * 3;
    queue_frame(2'd0, 64, 3, 10, 1'b1);
    wait_stimulus();
    if (pops != 0) begin
      fail("frame without a previous frame popped the FIFO");
    end

    // frames 1 to 5 overdriven, with gaps and invalid entries
    for (int k = 1; k <= 5; k++) begin
      push_frame(2'(k - 1), frame_pixels, 90);
      queue_frame(2'(k), 64, 3, (k == 5) ? 0 : 25, 1'b1);
      wait_stimulus();
      if (fifo.size() != 0) begin
        fail("FIFO not drained by an overdriven frame");
      end
    end

    // a FIFO head of the wrong frame bypasses the whole frame
    push_frame(2'd3, frame_pixels, 100);
    queue_frame(2'd2, 64, 3, 10, 1'b1);
    wait_stimulus();
    if (fifo.size() != frame_pixels) begin
      fail("frame with a wrong tag popped the FIFO");
    end
    fifo.delete();

    // starvation half way through the frame
    push_frame(2'd2, frame_pixels / 2, 100);
    queue_frame(2'd3, 64, 3, 5, 1'b1);
    wait_stimulus();
    if (starved_pulses != 1) begin
      fail("starvation not reported once");
    end

    // force_bypass at sof keeps the FIFO, in mid-frame it only bypasses
    push_frame(2'd3, frame_pixels, 100);
    ctrl_force_bypass = 1'b1;
    queue_frame(2'd0, 64, 3, 5, 1'b1);
    wait_stimulus();
    ctrl_force_bypass = 1'b0;
    fifo.delete();
    push_frame(2'd0, frame_pixels, 100);
    queue_frame(2'd1, 64, 3, 0, 1'b1);
    repeat (80) @(negedge clk);
    ctrl_force_bypass = 1'b1;
    repeat (20) @(negedge clk);
    ctrl_force_bypass = 1'b0;
    wait_stimulus();

    // table access in a dense frame displaces one pixel after 16 cycles
    displaced_before = displaced_pulses;
    push_frame(2'd1, frame_pixels, 100);
    queue_frame(2'd2, 64, 3, 0, 1'b1);
    repeat (40) @(negedge clk);
    table_access(1'b1, 0, 5, tables[0][5], 32'hFFFF_FFFF, read_back, access_error, cycles_taken);
    // request, 16 waiting cycles, the displacing slot, sample, capture
    if (access_error || cycles_taken != 20) begin
      fail($sformatf("displacing access took %0d cycles", cycles_taken));
    end
    table_access(1'b0, 2, 9, 32'd0, 32'd0, read_back, access_error, cycles_taken);
    if (access_error || read_back !== tables[2][9]) begin
      fail("displacing read returned wrong data");
    end
    wait_stimulus();
    if (displaced_pulses - displaced_before != 2) begin
      fail($sformatf("%0d pixels displaced, expected 2", displaced_pulses - displaced_before));
    end

    // with gaps the access finds a free slot
    displaced_before = displaced_pulses;
    push_frame(2'd2, frame_pixels, 100);
    queue_frame(2'd3, 64, 3, 50, 1'b1);
    repeat (40) @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      table_access(1'b1, i % 3, 100 + i, tables[i % 3][100 + i], 32'hFFFF_FFFF, read_back, access_error,
                   cycles_taken);
      if (access_error || cycles_taken >= 20) begin
        fail($sformatf("access with free slots took %0d cycles", cycles_taken));
      end
    end
    wait_stimulus();
    if (displaced_pulses != displaced_before) begin
      fail("access displaced a pixel although free slots came");
    end

    // BIST hold refuses a table access and bypasses pixels
    bist_hold = 1'b1;
    table_access(1'b1, 0, 0, 32'd0, 32'hFFFF_FFFF, read_back, access_error, cycles_taken);
    if (!access_error) begin
      fail("table access under BIST hold without an error");
    end
    push_frame(2'd3, frame_pixels, 100);
    queue_frame(2'd0, 64, 3, 0, 1'b1);
    wait_stimulus();
    bist_hold = 1'b0;
    fifo.delete();

    // tables not loaded
    tables_loaded = 1'b0;
    push_frame(2'd0, frame_pixels, 100);
    queue_frame(2'd1, 64, 3, 0, 1'b1);
    wait_stimulus();
    fifo.delete();
    tables_loaded = 1'b1;

    // reset in mid-frame clears the pipeline
    push_frame(2'd1, frame_pixels, 100);
    queue_frame(2'd2, 64, 3, 0, 1'b1);
    repeat (50) @(negedge clk);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    stimulus.delete();
    expected.delete();
    starve_at.delete();
    sof_at.delete();
    displaced_at.delete();
    model_active = 1'b0;
    pop_pending = 1'b0;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    fifo.delete();
    queue_frame(2'd0, 32, 2, 0, 1'b0);
    wait_stimulus();

    if (expected.size() != 0) begin
      fail("expected outputs never came");
    end
    if (starved_pulses != expected_starved) begin
      fail("starvation count");
    end
    $display("pixels checked %0d, overdriven %0d, pops %0d, displaced %0d, starved %0d",
             checked_pixels, overdriven_pixels, pops, displaced_pulses, starved_pulses);
    if (errors != 0 || checked_pixels < 2500 || overdriven_pixels < 1000) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
