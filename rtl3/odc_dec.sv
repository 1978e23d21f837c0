// Decoder: fetches the previous frame, rebuilds it and queues its pixels for the overdrive unit.
// The prefetcher fills the input buffer from the frame store, the parser walks the group codes
// with the encoder's rate control, and the group engine rebuilds each group against its own line
// buffer. The decoder runs up to sixteen pixels ahead of the overdrive unit, frame after frame,
// and restarts at the input's frame when it starves, falls two frames behind or the overdrive unit
// starts a frame afresh.
module odc_dec
  import odc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // memory read
  output logic             mem_rd_req_valid,
  input  logic             mem_rd_req_ready,
  output logic [19:0]      mem_rd_req_addr,
  input  logic             mem_rd_valid,
  output logic             mem_rd_ready,
  input  logic [63:0]      mem_rd_data,

  // frame regions
  input  logic [1:0][1:0]  region_tag,
  input  logic [1:0]       region_live,
  input  logic [1:0][9:0]  region_lines,
  input  logic [1:0][19:0] region_words,
  input  logic [1:0]       region_done,
  input  logic [1:0][19:0] region_total,
  input  logic [1:0][10:0] region_width,
  input  logic [1:0][9:0]  region_height,
  input  logic [1:0][19:0] region_base,

  // line start pointers
  output logic             ptr_req,
  output logic             ptr_region,
  output logic [9:0]       ptr_line,
  input  logic             ptr_ack,
  input  logic             ptr_valid,
  input  logic [19:0]      ptr_start,

  // overdrive unit
  output logic             fifo_valid,
  output logic             fifo_first,
  output logic [1:0]       fifo_tag,
  output logic             fifo_ok,
  output logic [23:0]      fifo_data,
  input  logic             od_pop,
  input  logic             od_frame_sof,
  input  logic [1:0]       od_frame_tag,
  input  logic             od_frame_restart,
  input  logic             od_starved,

  // memory BIST
  input  logic             bist_hold,
  input  logic             bist_enable,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic             bist_port_b,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic [4:0]       bist_fail
);

  // clock gate
  logic gclk;
  logic fetch_busy;
  logic wake;
  logic wake_held;
  logic unit_enable;

  // The unit sleeps from reset or BIST until the first frame starts. The held term keeps the
  // clock one cycle longer, so the BIST collars also register the fall of their enable.
  assign wake = region_live[0] || region_live[1] || fetch_busy || od_frame_sof || od_starved
                || bist_hold || bist_enable || bist_valid || bist_clear;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wake_held <= 1'b0;
    end else begin
      wake_held <= wake;
    end
  end

  assign unit_enable = wake || wake_held;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The unit acts on bist_hold a cycle late, from its own register. The BIST sequencer leaves room
  // for that around every change of bist_enable.
  logic hold;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= bist_hold;
    end
  end

  // prefetch and input buffer
  logic        restart;
  logic [1:0]  restart_frame;
  logic        flush;
  logic        buf_write;
  logic [8:0]  buf_write_addr;
  logic [31:0] buf_write_data;
  logic [9:0]  buf_written;
  logic        buf_read;
  logic [8:0]  buf_read_addr;
  logic [31:0] buf_read_data;
  logic [31:0] buf_unused;

  assign flush = restart || hold;

  dec_fetch u_fetch (
    .clk              (gclk),
    .rst_n            (rst_n),
    .root_clk         (clk),
    .unit_enable      (unit_enable),
    .scan_en          (scan_en),
    .clear            (hold),
    .restart          (restart),
    .restart_frame    (restart_frame),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_data      (mem_rd_data),
    .region_tag       (region_tag),
    .region_live      (region_live),
    .region_words     (region_words),
    .region_done      (region_done),
    .region_total     (region_total),
    .region_base      (region_base),
    .buf_write        (buf_write),
    .buf_write_addr   (buf_write_addr),
    .buf_write_data   (buf_write_data),
    .buf_written      (buf_written),
    .buf_read         (buf_read),
    .busy             (fetch_busy)
  );

  sram_2p_512x32 u_inbuf (
    .clk         (gclk),
    .rst_n       (rst_n),
    .root_clk    (clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .a_en        (buf_write),
    .a_we        (1'b1),
    .a_addr      (buf_write_addr),
    .a_wdata     (buf_write_data),
    .a_wmask     ({32{1'b1}}),
    .a_rdata     (buf_unused),
    .b_en        (buf_read),
    .b_we        (1'b0),
    .b_addr      (buf_read_addr),
    .b_wdata     ('0),
    .b_wmask     ({32{1'b1}}),
    .b_rdata     (buf_read_data),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  // bit window and parser
  logic [4:0]        consumed_word;
  logic [4:0]        select_word;
  logic [4:0]        select_bit;
  logic [2:0]        header_slot;
  logic [4:0]        filled;
  logic [79:0]       window;
  logic signed [9:0] window_bits;
  logic [13:0]       header_fullness;
  logic              space_ok;

  dec_window u_window (
    .clk           (gclk),
    .rst_n         (rst_n),
    .root_clk      (clk),
    .unit_enable   (unit_enable),
    .scan_en       (scan_en),
    .flush         (flush),
    .buf_written   (buf_written),
    .buf_read      (buf_read),
    .buf_read_addr (buf_read_addr),
    .buf_read_data (buf_read_data),
    .consumed_word (consumed_word),
    .select_word   (select_word),
    .select_bit    (select_bit),
    .header_slot   (header_slot),
    .filled        (filled),
    .window        (window),
    .window_bits   (window_bits),
    .header_fullness (header_fullness)
  );

  logic             group_load;
  logic             group_valid;
  logic             group_bp;
  logic [VBITS-1:0] group_vector;
  logic [2:0]       group_qp;
  logic [3:0]       group_size_y;
  logic [3:0]       group_size_co;
  logic [3:0]       group_size_cg;
  logic [10:0]      group_x;
  logic [10:0]      group_next_x;
  logic [10:0]      group_width;
  logic             group_top;
  logic             group_first;
  logic             group_ok;
  logic [1:0]       group_tag;

  dec_parse u_parse (
    .clk           (gclk),
    .rst_n         (rst_n),
    .root_clk      (clk),
    .unit_enable   (unit_enable),
    .scan_en       (scan_en),
    .clear         (hold),
    .od_frame_sof  (od_frame_sof),
    .od_frame_tag  (od_frame_tag),
    .od_frame_restart (od_frame_restart),
    .od_starved    (od_starved),
    .restart       (restart),
    .restart_frame (restart_frame),
    .region_tag    (region_tag),
    .region_live   (region_live),
    .region_lines  (region_lines),
    .region_done   (region_done),
    .region_total  (region_total),
    .region_width  (region_width),
    .region_height (region_height),
    .ptr_req       (ptr_req),
    .ptr_region    (ptr_region),
    .ptr_line      (ptr_line),
    .ptr_ack       (ptr_ack),
    .ptr_valid     (ptr_valid),
    .ptr_start     (ptr_start),
    .consumed_word (consumed_word),
    .select_word   (select_word),
    .select_bit    (select_bit),
    .header_slot   (header_slot),
    .filled        (filled),
    .window        (window),
    .window_bits   (window_bits),
    .header_fullness (header_fullness),
    .space_ok      (space_ok),
    .group_load    (group_load),
    .group_valid   (group_valid),
    .group_bp      (group_bp),
    .group_vector  (group_vector),
    .group_qp      (group_qp),
    .group_size_y  (group_size_y),
    .group_size_co (group_size_co),
    .group_size_cg (group_size_cg),
    .group_x       (group_x),
    .group_next_x  (group_next_x),
    .group_width   (group_width),
    .group_top     (group_top),
    .group_first   (group_first),
    .group_ok      (group_ok),
    .group_tag     (group_tag)
  );

  // group engine and line buffer
  logic                  line_write;
  logic [10:0]           line_write_x;
  logic [PIXEL_BITS-1:0] line_pixel0;
  logic [PIXEL_BITS-1:0] line_pixel1;
  logic [PIXEL_BITS-1:0] line_pixel2;
  logic                  line_read;
  logic [10:0]           line_read_x;
  logic [PIXEL_BITS-1:0] line_read_pixel;
  logic                  rebuilt_valid;
  logic                  rebuilt_first;
  logic                  rebuilt_ok;
  logic [1:0]            rebuilt_tag;
  logic [2:0][25:0]      rebuilt_pixel;

  dec_group u_group (
    .clk             (gclk),
    .rst_n           (rst_n),
    .root_clk        (clk),
    .unit_enable     (unit_enable),
    .scan_en         (scan_en),
    .flush           (flush),
    .group_load      (group_load),
    .group_valid     (group_valid),
    .group_bp        (group_bp),
    .group_vector    (group_vector),
    .group_qp        (group_qp),
    .group_size_y    (group_size_y),
    .group_size_co   (group_size_co),
    .group_size_cg   (group_size_cg),
    .group_x         (group_x),
    .group_next_x    (group_next_x),
    .group_width     (group_width),
    .group_top       (group_top),
    .group_first     (group_first),
    .group_ok        (group_ok),
    .group_tag       (group_tag),
    .group_code      (window),
    .line_write      (line_write),
    .line_write_x    (line_write_x),
    .line_pixel0     (line_pixel0),
    .line_pixel1     (line_pixel1),
    .line_pixel2     (line_pixel2),
    .line_read       (line_read),
    .line_read_x     (line_read_x),
    .line_read_pixel (line_read_pixel),
    .rebuilt_valid   (rebuilt_valid),
    .rebuilt_first   (rebuilt_first),
    .rebuilt_ok      (rebuilt_ok),
    .rebuilt_tag     (rebuilt_tag),
    .rebuilt_pixel   (rebuilt_pixel)
  );

  // the line buffer is idle while BIST holds the unit
  odc_linebuf u_linebuf (
    .clk         (gclk),
    .rst_n       (rst_n),
    .root_clk    (clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .wr_valid    (line_write && !hold),
    .wr_x        (line_write_x),
    .wr_pixel0   (line_pixel0),
    .wr_pixel1   (line_pixel1),
    .wr_pixel2   (line_pixel2),
    .rd_valid    (line_read && !hold),
    .rd_x        (line_read_x),
    .rd_pixel    (line_read_pixel),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3:0])
  );

  // colour transform and output FIFO
  logic        push;
  logic        push_first;
  logic        push_ok;
  logic [1:0]  push_tag;
  logic [23:0] push_data;

  dec_color u_color (
    .clk           (gclk),
    .rst_n         (rst_n),
    .root_clk      (clk),
    .unit_enable   (unit_enable),
    .scan_en       (scan_en),
    .flush         (flush),
    .rebuilt_valid (rebuilt_valid),
    .rebuilt_first (rebuilt_first),
    .rebuilt_ok    (rebuilt_ok),
    .rebuilt_tag   (rebuilt_tag),
    .rebuilt_pixel (rebuilt_pixel),
    .push          (push),
    .push_first    (push_first),
    .push_ok       (push_ok),
    .push_tag      (push_tag),
    .push_data     (push_data)
  );

  dec_fifo u_fifo (
    .clk         (gclk),
    .rst_n       (rst_n),
    .root_clk    (clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .flush       (flush),
    .push        (push),
    .push_first  (push_first),
    .push_ok     (push_ok),
    .push_tag    (push_tag),
    .push_data   (push_data),
    .reserve     (group_valid),
    .space_ok    (space_ok),
    .fifo_valid  (fifo_valid),
    .fifo_first  (fifo_first),
    .fifo_tag    (fifo_tag),
    .fifo_ok     (fifo_ok),
    .fifo_data   (fifo_data),
    .od_pop      (od_pop)
  );

endmodule
