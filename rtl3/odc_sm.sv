// Store manager. Encoder words go out on the memory write port at the base of
// their frame region plus the word index, and the state of both regions (tag,
// geometry, words accepted, lines with pointers, frame end) is kept for the
// decoder. A region counts words from its own frame's header, which is the
// first header that the encoder queued after the frame started, because older
// frames' words can still be on their way then. Line start pointers of both
// regions live in one 512x64 table.
module odc_sm (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             mem_wr_valid,
  input  logic             mem_wr_ready,
  output logic [19:0]      mem_wr_addr,
  output logic [63:0]      mem_wr_data,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [63:0]      wr_data,
  input  logic             wr_first,
  input  logic             wr_region,

  input  logic             frame_start,
  input  logic             frame_start_region,
  input  logic [1:0]       frame_start_tag,
  input  logic [10:0]      frame_start_width,
  input  logic [9:0]       frame_start_height,
  input  logic             header_queued,
  input  logic             frame_end,
  input  logic             frame_end_region,
  input  logic [19:0]      frame_end_total,
  input  logic             line_done,
  input  logic             line_done_region,
  input  logic [9:0]       line_done_line,
  input  logic             line_done_valid,
  input  logic [19:0]      line_done_start,

  input  logic [19:0]      base0,
  input  logic [19:0]      base1,

  output logic [1:0][1:0]  region_tag,
  output logic [1:0]       region_live,
  output logic [1:0][9:0]  region_lines,
  output logic [1:0][19:0] region_words,
  output logic [1:0]       region_done,
  output logic [1:0][19:0] region_total,
  output logic [1:0][10:0] region_width,
  output logic [1:0][9:0]  region_height,
  output logic [1:0][19:0] region_base,

  input  logic             ptr_req,
  input  logic             ptr_region,
  input  logic [9:0]       ptr_line,
  output logic             ptr_ack,
  output logic             ptr_valid,
  output logic [19:0]      ptr_start,

  input  logic             bist_enable,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic             bist_port_b,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  input  logic             bist_hold,
  output logic             bist_fail
);

  // unit clock gate
  logic gclk;
  logic clock_enable;
  logic stream_busy;
  logic pointers_busy;
  logic bist_enable_q;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // write stream
  logic accepted;
  logic accepted_region;
  logic accepted_first;

  sm_write_stream u_stream (
    .clk             (gclk),
    .root_clk        (clk),
    .unit_enable     (clock_enable),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_first        (wr_first),
    .wr_region       (wr_region),
    .base            (region_base[wr_region]),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_ready    (mem_wr_ready),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_data     (mem_wr_data),
    .accepted        (accepted),
    .accepted_region (accepted_region),
    .accepted_first  (accepted_first),
    .busy            (stream_busy)
  );

  // pointer table
  // A line report that meets a frame start of its own region comes from an
  // older frame, which the packer could not yet know was stale, so it is dropped.
  logic       written;
  logic       written_region;
  logic [9:0] written_lines;
  logic       line_report;

  assign line_report = line_done && !(frame_start && (frame_start_region == line_done_region));

  sm_pointers u_pointers (
    .clk              (gclk),
    .root_clk         (clk),
    .unit_enable      (clock_enable),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .line_done        (line_report),
    .line_done_region (line_done_region),
    .line_done_line   (line_done_line),
    .line_done_valid  (line_done_valid),
    .line_done_start  (line_done_start),
    .written          (written),
    .written_region   (written_region),
    .written_lines    (written_lines),
    .ptr_req          (ptr_req),
    .ptr_region       (ptr_region),
    .ptr_line         (ptr_line),
    .ptr_ack          (ptr_ack),
    .ptr_valid        (ptr_valid),
    .ptr_start        (ptr_start),
    .hold             (bist_hold),
    .busy             (pointers_busy),
    .bist_enable      (bist_enable),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_port_b      (bist_port_b),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // headers between the encoder's rate buffer and the memory
  // At most four wait in the rate buffer, one per frame start mark, and six
  // more fit in the stream registers between it and the memory.
  logic       header_accepted;
  logic [3:0] headers_pending;
  logic [3:0] headers_pending_next;

  assign header_accepted      = accepted && accepted_first;
  assign headers_pending_next = headers_pending + 4'(header_queued) - 4'(header_accepted);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      headers_pending <= '0;
    end else if (bist_hold) begin
      headers_pending <= '0;
    end else begin
      headers_pending <= headers_pending_next;
    end
  end

  // region state
  // The base is latched at frame start so that a register write in mid-frame
  // moves only later frames. Every header pending at a start belongs to an
  // older frame, and the region skips that many before its own. The packer
  // queues no header for a frame that a later start has already made stale.
  for (genvar r = 0; r < 2; r++) begin : g_region
    logic       starts;
    logic       ends;
    logic       counts;
    logic       lines_written;
    logic [3:0] headers_ahead;

    assign starts        = frame_start && (frame_start_region == 1'(r));
    assign ends          = frame_end && (frame_end_region == 1'(r));
    assign counts        = accepted && (accepted_region == 1'(r))
                           && (accepted_first ? (headers_ahead == 4'd0) : (region_words[r] != '0));
    assign lines_written = written && (written_region == 1'(r));

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        headers_ahead <= '0;
      end else if (bist_hold) begin
        headers_ahead <= '0;
      end else if (starts) begin
        headers_ahead <= headers_pending_next;
      end else if (header_accepted && headers_ahead != 4'd0) begin
        headers_ahead <= headers_ahead - 4'd1;
      end
    end

    // frame start and end registers
    logic clk_start;
    logic clk_total;

    odc_clock_gate u_gate_start (
      .clk         (clk),
      .enable      (clock_enable && starts),
      .test_enable (scan_en),
      .gclk        (clk_start)
    );

    always_ff @(posedge clk_start or negedge rst_n) begin
      if (!rst_n) begin
        region_tag[r]    <= '0;
        region_width[r]  <= '0;
        region_height[r] <= '0;
        region_base[r]   <= '0;
      end else begin
        region_tag[r]    <= frame_start_tag;
        region_width[r]  <= frame_start_width;
        region_height[r] <= frame_start_height;
        region_base[r]   <= (r == 0) ? base0 : base1;
      end
    end

    odc_clock_gate u_gate_total (
      .clk         (clk),
      .enable      (clock_enable && ends),
      .test_enable (scan_en),
      .gclk        (clk_total)
    );

    always_ff @(posedge clk_total or negedge rst_n) begin
      if (!rst_n) begin
        region_total[r] <= '0;
      end else begin
        region_total[r] <= frame_end_total;
      end
    end

    // progress flags
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        region_live[r] <= 1'b0;
        region_done[r] <= 1'b0;
      end else if (bist_hold) begin
        region_live[r] <= 1'b0;
        region_done[r] <= 1'b0;
      end else if (starts) begin
        region_live[r] <= 1'b1;
        region_done[r] <= 1'b0;
      end else if (ends) begin
        region_done[r] <= 1'b1;
      end
    end

    // line and word counts, cleared by a hold or a start
    logic restart;
    logic clk_lines;
    logic clk_words;

    assign restart = bist_hold || starts;

    odc_clock_gate u_gate_lines (
      .clk         (clk),
      .enable      (clock_enable && (restart || lines_written)),
      .test_enable (scan_en),
      .gclk        (clk_lines)
    );

    always_ff @(posedge clk_lines or negedge rst_n) begin
      if (!rst_n) begin
        region_lines[r] <= '0;
      end else begin
        region_lines[r] <= restart ? '0 : written_lines;
      end
    end

    odc_clock_gate u_gate_words (
      .clk         (clk),
      .enable      (clock_enable && (restart || counts)),
      .test_enable (scan_en),
      .gclk        (clk_words)
    );

    always_ff @(posedge clk_words or negedge rst_n) begin
      if (!rst_n) begin
        region_words[r] <= '0;
      end else if (restart) begin
        region_words[r] <= '0;
      end else begin
        region_words[r] <= accepted_first ? 20'd1 : region_words[r] + 20'd1;
      end
    end
  end

  // clock enable
  // The collar registers bist_enable on this clock, so the clock keeps running
  // for one cycle after bist_enable falls to let the collar see it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
    end
  end

  assign clock_enable = stream_busy || pointers_busy || frame_start || frame_end || header_queued
                        || bist_hold || bist_enable || bist_enable_q || bist_valid || bist_clear;

endmodule
