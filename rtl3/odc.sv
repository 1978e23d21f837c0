// Overdrive frame compressor, top level
module odc (
  // pixel in
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [23:0] pix_in_data,

  // pixel out
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [23:0] pix_out_data,

  // memory write
  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [19:0] mem_wr_addr,
  output logic [63:0] mem_wr_data,

  // memory read
  output logic        mem_rd_req_valid,
  input  logic        mem_rd_req_ready,
  output logic [19:0] mem_rd_req_addr,
  input  logic        mem_rd_valid,
  output logic        mem_rd_ready,
  input  logic [63:0] mem_rd_data,

  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // test
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic aclk_core;
  logic rst_core_n;
  logic aresetn_core;

  odc_clkrst u_clkrst (
    .clk          (clk),
    .aclk         (aclk),
    .tck          (tck),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .scan_mode    (scan_mode),
    .clk_core     (clk_core),
    .aclk_core    (aclk_core),
    .rst_core_n   (rst_core_n),
    .aresetn_core (aresetn_core)
  );

  // encoder to overdrive
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_sol;
  logic [23:0] s1_data;
  logic        s1_in_frame;
  logic [1:0]  s1_frame_tag;

  // encoder to store manager
  logic        wr_valid;
  logic        wr_ready;
  logic [63:0] wr_data;
  logic        wr_first;
  logic        wr_region;
  logic        frame_start;
  logic        frame_start_region;
  logic [1:0]  frame_start_tag;
  logic [10:0] frame_start_width;
  logic [9:0]  frame_start_height;
  logic        header_queued;
  logic        frame_end;
  logic        frame_end_region;
  logic [19:0] frame_end_total;
  logic        line_done;
  logic        line_done_region;
  logic [9:0]  line_done_line;
  logic        line_done_valid;
  logic [19:0] line_done_start;

  // store manager to decoder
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

  // decoder and overdrive
  logic        fifo_valid;
  logic        fifo_first;
  logic [1:0]  fifo_tag;
  logic        fifo_ok;
  logic [23:0] fifo_data;
  logic        od_pop;
  logic        od_frame_sof;
  logic [1:0]  od_frame_tag;
  logic        od_frame_restart;
  logic        od_starved;

  // registers to units
  logic        ctrl_enable;
  logic        ctrl_force_bypass;
  logic [10:0] frame_width;
  logic [9:0]  frame_height;
  logic [19:0] base0;
  logic [19:0] base1;
  logic        tables_loaded;

  // table access
  logic        tbl_req;
  logic        tbl_we;
  logic [1:0]  tbl_sel;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_wmask;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        tbl_err;

  // events to registers
  logic        ev_overflow;
  logic        ev_starved;
  logic        ev_framing;
  logic        ev_displaced;
  logic [15:0] frame_count;

  // memory BIST
  logic [2:0]  bist_enable;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_port_b;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_hold;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [13:0] bist_fail;
  logic [4:0]  enc_bist_fail;
  logic [4:0]  dec_bist_fail;
  logic [2:0]  od_bist_fail;
  logic        sm_bist_fail;
  logic        tap_bist_request;

  // encoder
  odc_enc u_enc (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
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
    .header_queued      (header_queued),
    .frame_end          (frame_end),
    .frame_end_region   (frame_end_region),
    .frame_end_total    (frame_end_total),
    .line_done          (line_done),
    .line_done_region   (line_done_region),
    .line_done_line     (line_done_line),
    .line_done_valid    (line_done_valid),
    .line_done_start    (line_done_start),
    .ctrl_enable        (ctrl_enable),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .ev_overflow        (ev_overflow),
    .ev_framing         (ev_framing),
    .frame_count        (frame_count),
    .bist_enable        (bist_enable[0]),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_port_b        (bist_port_b),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_hold          (bist_hold),
    .bist_fail          (enc_bist_fail)
  );

  // decoder
  odc_dec u_dec (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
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
    .od_frame_restart (od_frame_restart),
    .od_starved       (od_starved),
    .bist_enable      (bist_enable[1]),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_port_b      (bist_port_b),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_hold        (bist_hold),
    .bist_fail        (dec_bist_fail)
  );

  // overdrive
  odc_od u_od (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .s1_valid          (s1_valid),
    .s1_sof            (s1_sof),
    .s1_sol            (s1_sol),
    .s1_data           (s1_data),
    .s1_in_frame       (s1_in_frame),
    .s1_frame_tag      (s1_frame_tag),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .previous_width    (frame_start_width),
    .previous_height   (frame_start_height),
    .fifo_valid        (fifo_valid),
    .fifo_first        (fifo_first),
    .fifo_tag          (fifo_tag),
    .fifo_ok           (fifo_ok),
    .fifo_data         (fifo_data),
    .od_pop            (od_pop),
    .od_frame_sof      (od_frame_sof),
    .od_frame_tag      (od_frame_tag),
    .od_frame_restart  (od_frame_restart),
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
    .bist_enable       (bist_enable[2]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_port_b       (bist_port_b),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_hold         (bist_hold),
    .bist_fail         (od_bist_fail)
  );

  // store manager
  odc_sm u_sm (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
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
    .bist_enable        (bist_enable[2]),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_port_b        (bist_port_b),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_hold          (bist_hold),
    .bist_fail          (sm_bist_fail)
  );

  // registers
  odc_regs u_regs (
    .aclk              (aclk_core),
    .aresetn           (aresetn_core),
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .ctrl_enable       (ctrl_enable),
    .ctrl_force_bypass (ctrl_force_bypass),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .base0             (base0),
    .base1             (base1),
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
    .ev_overflow       (ev_overflow),
    .ev_starved        (ev_starved),
    .ev_framing        (ev_framing),
    .ev_displaced      (ev_displaced),
    .frame_count       (frame_count),
    .bist_hold         (bist_hold),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // memory BIST sequencer
  odc_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .tap_request (tap_bist_request),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_hold   (bist_hold),
    .collar_fail ({sm_bist_fail, od_bist_fail, dec_bist_fail, enc_bist_fail}),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // test access port
  odc_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_request (tap_bist_request),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // The chains are stitched after placement, which drives scan_out from the
  // last flip-flop of each chain and connects scan_in to the first.
  assign scan_out = '0;

endmodule
