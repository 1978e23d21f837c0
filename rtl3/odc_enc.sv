// Encoder: input registers, framing, colour transform, block-prediction search,
// group engine, code writer, packer and rate buffer. Pixels flow through without
// stalls, one a cycle at most; the rate buffer absorbs write stalls of the memory.
module odc_enc
  import odc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [23:0] pix_in_data,

  output logic        s1_valid,
  output logic        s1_sof,
  output logic        s1_sol,
  output logic [23:0] s1_data,
  output logic        s1_in_frame,
  output logic [1:0]  s1_frame_tag,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic        wr_first,
  output logic        wr_region,
  output logic        frame_start,
  output logic        frame_start_region,
  output logic [1:0]  frame_start_tag,
  output logic [10:0] frame_start_width,
  output logic [9:0]  frame_start_height,
  output logic        header_queued,
  output logic        frame_end,
  output logic        frame_end_region,
  output logic [19:0] frame_end_total,
  output logic        line_done,
  output logic        line_done_region,
  output logic [9:0]  line_done_line,
  output logic        line_done_valid,
  output logic [19:0] line_done_start,

  input  logic        ctrl_enable,
  input  logic [10:0] frame_width,
  input  logic [9:0]  frame_height,

  output logic        ev_overflow,
  output logic        ev_framing,
  output logic [15:0] frame_count,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_hold,
  output logic [4:0]  bist_fail
);

  localparam int READ_AHEAD = BP_VECTORS - 1 - BP_RANGE;

  // clock gate
  logic gclk;
  logic framing_active;
  logic color_active;
  logic search_active;
  logic group_active;
  logic code_active;
  logic pack_active;
  logic stream_active;
  logic clock_enable;

  assign clock_enable = ctrl_enable || pix_in_valid || bist_hold || bist_enable || bist_valid
                        || bist_clear || framing_active || color_active || search_active
                        || group_active || code_active || pack_active || stream_active;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // input registers and framing
  logic        px_valid;
  logic [23:0] px_rgb;
  logic        px_start;
  logic        px_abort;
  logic        px_region;
  logic [1:0]  px_phase;
  logic        px_head;
  logic        px_eol;
  logic        px_line0;
  logic        px_last_line;
  logic        px_wrap;
  logic [2:0]  px_prefix;
  logic        rd_valid;
  logic [10:0] rd_x;
  logic [9:0]  region_height [2];

  enc_framing #(.READ_AHEAD(READ_AHEAD)) u_framing (
    .clk                (gclk),
    .rst_n              (rst_n),
    .root_clk           (clk),
    .unit_enable        (clock_enable),
    .scan_en            (scan_en),
    .pix_in_valid       (pix_in_valid),
    .pix_in_sof         (pix_in_sof),
    .pix_in_sol         (pix_in_sol),
    .pix_in_data        (pix_in_data),
    .ctrl_enable        (ctrl_enable),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .bist_hold          (bist_hold),
    .s1_valid           (s1_valid),
    .s1_sof             (s1_sof),
    .s1_sol             (s1_sol),
    .s1_data            (s1_data),
    .s1_in_frame        (s1_in_frame),
    .s1_frame_tag       (s1_frame_tag),
    .px_valid           (px_valid),
    .px_rgb             (px_rgb),
    .px_start           (px_start),
    .px_abort           (px_abort),
    .px_region          (px_region),
    .px_phase           (px_phase),
    .px_head            (px_head),
    .px_eol             (px_eol),
    .px_line0           (px_line0),
    .px_last_line       (px_last_line),
    .px_wrap            (px_wrap),
    .px_prefix          (px_prefix),
    .rd_valid           (rd_valid),
    .rd_x               (rd_x),
    .frame_start        (frame_start),
    .frame_start_region (frame_start_region),
    .frame_start_tag    (frame_start_tag),
    .frame_start_width  (frame_start_width),
    .frame_start_height (frame_start_height),
    .region_height      (region_height),
    .ev_framing         (ev_framing),
    .frame_count        (frame_count),
    .active             (framing_active)
  );

  // colour transform
  logic              yc_valid;
  logic [7:0]        yc_y;
  logic signed [8:0] yc_co;
  logic signed [8:0] yc_cg;
  logic              yc_start;
  logic              yc_abort;
  logic [10:0]       yc_flags;

  enc_color u_color (
    .clk         (gclk),
    .rst_n       (rst_n),
    .root_clk    (clk),
    .unit_enable (clock_enable),
    .scan_en     (scan_en),
    .bist_hold   (bist_hold),
    .px_valid    (px_valid),
    .px_rgb      (px_rgb),
    .px_start    (px_start),
    .px_abort    (px_abort),
    .px_flags    ({px_region, px_phase, px_head, px_eol, px_line0, px_last_line, px_wrap, px_prefix}),
    .yc_valid    (yc_valid),
    .yc_y        (yc_y),
    .yc_co       (yc_co),
    .yc_cg       (yc_cg),
    .yc_start    (yc_start),
    .yc_abort    (yc_abort),
    .yc_flags    (yc_flags),
    .active      (color_active)
  );

  // line buffer
  logic        lb_valid;
  logic [10:0] lb_x;
  logic [25:0] lb_pixel [3];
  logic [25:0] rd_pixel;

  odc_linebuf u_linebuf (
    .clk         (gclk),
    .rst_n       (rst_n),
    .root_clk    (clk),
    .unit_enable (clock_enable),
    .scan_en     (scan_en),
    .wr_valid    (lb_valid),
    .wr_x        (lb_x),
    .wr_pixel0   (lb_pixel[0]),
    .wr_pixel1   (lb_pixel[1]),
    .wr_pixel2   (lb_pixel[2]),
    .rd_valid    (rd_valid && !bist_hold),
    .rd_x        (rd_x),
    .rd_pixel    (rd_pixel),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3:0])
  );

  // search
  logic             grp_valid;
  logic [VBITS-1:0] grp_vector;
  logic             grp_left;
  logic [25:0]      grp_pred [3];
  logic [25:0]      grp_orig [3];
  logic             grp_first;
  logic             grp_line_end;
  logic             grp_frame_end;
  logic             grp_start;
  logic             grp_abort;
  logic             grp_region;

  enc_search u_search (
    .clk           (gclk),
    .rst_n         (rst_n),
    .root_clk      (clk),
    .unit_enable   (clock_enable),
    .scan_en       (scan_en),
    .bist_hold     (bist_hold),
    .yc_valid      (yc_valid),
    .yc_y          (yc_y),
    .yc_co         (yc_co),
    .yc_cg         (yc_cg),
    .yc_start      (yc_start),
    .yc_abort      (yc_abort),
    .yc_flags      (yc_flags),
    .rd_pixel      (rd_pixel),
    .grp_valid     (grp_valid),
    .grp_vector    (grp_vector),
    .grp_left      (grp_left),
    .grp_pred      (grp_pred),
    .grp_orig      (grp_orig),
    .grp_first     (grp_first),
    .grp_line_end  (grp_line_end),
    .grp_frame_end (grp_frame_end),
    .grp_start     (grp_start),
    .grp_abort     (grp_abort),
    .grp_region    (grp_region),
    .active        (search_active)
  );

  // group engine
  logic             upd_valid;
  logic             upd_mode;
  logic [VBITS-1:0] upd_vector;
  logic [10:0]      upd_code [3][3];
  logic [3:0]       upd_width [3];
  logic [3:0]       upd_size [3];
  logic [6:0]       upd_length;
  logic [5:0]       upd_pad;
  logic             upd_line_end;
  logic             upd_frame_end;
  logic             upd_start;
  logic             upd_abort;
  logic             upd_region;
  logic [13:0]      upd_fullness;

  enc_group u_group (
    .clk           (gclk),
    .rst_n         (rst_n),
    .root_clk      (clk),
    .unit_enable   (clock_enable),
    .scan_en       (scan_en),
    .bist_hold     (bist_hold),
    .grp_valid     (grp_valid),
    .grp_vector    (grp_vector),
    .grp_left      (grp_left),
    .grp_pred      (grp_pred),
    .grp_orig      (grp_orig),
    .grp_first     (grp_first),
    .grp_line_end  (grp_line_end),
    .grp_frame_end (grp_frame_end),
    .grp_start     (grp_start),
    .grp_abort     (grp_abort),
    .grp_region    (grp_region),
    .lb_valid      (lb_valid),
    .lb_x          (lb_x),
    .lb_pixel      (lb_pixel),
    .upd_valid     (upd_valid),
    .upd_mode      (upd_mode),
    .upd_vector    (upd_vector),
    .upd_code      (upd_code),
    .upd_width     (upd_width),
    .upd_size      (upd_size),
    .upd_length    (upd_length),
    .upd_pad       (upd_pad),
    .upd_line_end  (upd_line_end),
    .upd_frame_end (upd_frame_end),
    .upd_start     (upd_start),
    .upd_abort     (upd_abort),
    .upd_region    (upd_region),
    .upd_fullness  (upd_fullness),
    .active        (group_active)
  );

  // code writer
  logic        item_valid;
  logic        item_group;
  logic        item_start;
  logic        item_abort;
  logic [79:0] item_code;
  logic [6:0]  item_length;
  logic [5:0]  item_pad;
  logic        item_line_end;
  logic        item_frame_end;
  logic        item_region;

  enc_code u_code (
    .clk            (gclk),
    .rst_n          (rst_n),
    .root_clk       (clk),
    .unit_enable    (clock_enable),
    .scan_en        (scan_en),
    .bist_hold      (bist_hold),
    .upd_valid      (upd_valid),
    .upd_mode       (upd_mode),
    .upd_vector     (upd_vector),
    .upd_code       (upd_code),
    .upd_width      (upd_width),
    .upd_size       (upd_size),
    .upd_length     (upd_length),
    .upd_pad        (upd_pad),
    .upd_line_end   (upd_line_end),
    .upd_frame_end  (upd_frame_end),
    .upd_start      (upd_start),
    .upd_abort      (upd_abort),
    .upd_region     (upd_region),
    .upd_fullness   (upd_fullness),
    .item_valid     (item_valid),
    .item_group     (item_group),
    .item_start     (item_start),
    .item_abort     (item_abort),
    .item_code      (item_code),
    .item_length    (item_length),
    .item_pad       (item_pad),
    .item_line_end  (item_line_end),
    .item_frame_end (item_frame_end),
    .item_region    (item_region),
    .active         (code_active)
  );

  // packer
  logic        buf_write;
  logic [8:0]  buf_write_addr;
  logic [31:0] buf_write_data;
  logic        buf_read;
  logic [8:0]  buf_read_addr;
  logic [31:0] buf_read_data;
  logic [31:0] buf_unused;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        mark_push;
  logic [9:0]  mark_addr;
  logic        mark_region;
  logic        mark_full;

  enc_pack u_pack (
    .clk                (gclk),
    .rst_n              (rst_n),
    .root_clk           (clk),
    .unit_enable        (clock_enable),
    .scan_en            (scan_en),
    .bist_hold          (bist_hold),
    .item_valid         (item_valid),
    .item_group         (item_group),
    .item_start         (item_start),
    .item_abort         (item_abort),
    .item_code          (item_code),
    .item_length        (item_length),
    .item_pad           (item_pad),
    .item_line_end      (item_line_end),
    .item_frame_end     (item_frame_end),
    .item_region        (item_region),
    .region_height      (region_height),
    .frame_start        (frame_start),
    .frame_start_region (frame_start_region),
    .buf_write          (buf_write),
    .buf_addr           (buf_write_addr),
    .buf_data           (buf_write_data),
    .write_pointer      (write_pointer),
    .read_pointer       (read_pointer),
    .mark_push          (mark_push),
    .mark_addr          (mark_addr),
    .mark_region        (mark_region),
    .mark_full          (mark_full),
    .line_done          (line_done),
    .line_done_region   (line_done_region),
    .line_done_line     (line_done_line),
    .line_done_valid    (line_done_valid),
    .line_done_start    (line_done_start),
    .frame_end          (frame_end),
    .frame_end_region   (frame_end_region),
    .frame_end_total    (frame_end_total),
    .ev_overflow        (ev_overflow),
    .active             (pack_active)
  );

  assign header_queued = mark_push;

  // rate buffer
  sram_2p_512x32 u_ratebuf (
    .clk         (gclk),
    .rst_n       (rst_n),
    .root_clk    (clk),
    .unit_enable (clock_enable),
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

  // 64-bit stream toward the store manager
  enc_stream u_stream (
    .clk           (gclk),
    .rst_n         (rst_n),
    .root_clk      (clk),
    .unit_enable   (clock_enable),
    .scan_en       (scan_en),
    .bist_hold     (bist_hold),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .buf_read      (buf_read),
    .buf_addr      (buf_read_addr),
    .buf_data      (buf_read_data),
    .mark_push     (mark_push),
    .mark_addr     (mark_addr),
    .mark_region   (mark_region),
    .mark_full     (mark_full),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_first      (wr_first),
    .wr_region     (wr_region),
    .active        (stream_active)
  );

endmodule
