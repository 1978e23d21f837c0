// Register unit. The AXI4-Lite slave and the control registers run on aclk and
// the sticky status, counters and table state on the core clock. The two clocks
// come from one source with aligned rising edges, so signals pass between the
// halves directly and are timed as single-cycle paths.
module odc_regs (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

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

  output logic        ctrl_enable,
  output logic        ctrl_force_bypass,
  output logic [10:0] frame_width,
  output logic [9:0]  frame_height,
  output logic [19:0] base0,
  output logic [19:0] base1,
  output logic        tables_loaded,

  output logic        tbl_req,
  output logic        tbl_we,
  output logic [1:0]  tbl_sel,
  output logic [7:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  output logic [31:0] tbl_wmask,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  input  logic        tbl_err,

  input  logic        ev_overflow,
  input  logic        ev_starved,
  input  logic        ev_framing,
  input  logic        ev_displaced,
  input  logic [15:0] frame_count,

  input  logic        bist_hold,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [13:0] bist_fail
);

  // clock gates, one per clock
  logic gaclk;
  logic gclk;
  logic axi_active;
  logic core_active;

  odc_clock_gate u_clock_gate (
    .clk         (aclk),
    .enable      (axi_active),
    .test_enable (scan_en),
    .gclk        (gaclk)
  );

  odc_clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (core_active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // AXI side
  logic [5:0]  status;
  logic [15:0] displaced_count;
  logic        core_up;
  logic [5:0]  status_clear;
  logic        tables_set;
  logic        bist_request;

  regs_axi u_axi (
    .aclk              (gaclk),
    .root_clk          (aclk),
    .aresetn           (aresetn),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr[11:2]),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr[11:2]),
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
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_sel           (tbl_sel),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_wmask         (tbl_wmask),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .tbl_err           (tbl_err),
    .status            (status),
    .tables_loaded     (tables_loaded),
    .displaced_count   (displaced_count),
    .frame_count       (frame_count),
    .core_up           (core_up),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .status_clear      (status_clear),
    .tables_set        (tables_set),
    .bist_request      (bist_request),
    .active            (axi_active)
  );

  // core side
  regs_status u_status (
    .clk             (gclk),
    .root_clk        (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ev_overflow     (ev_overflow),
    .ev_starved      (ev_starved),
    .ev_framing      (ev_framing),
    .ev_displaced    (ev_displaced),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_busy       (bist_busy),
    .bist_hold       (bist_hold),
    .status_clear    (status_clear),
    .tables_set      (tables_set),
    .bist_request    (bist_request),
    .status          (status),
    .tables_loaded   (tables_loaded),
    .displaced_count (displaced_count),
    .core_up         (core_up),
    .bist_start      (bist_start),
    .active          (core_active)
  );

  // protection and byte address bits are not used
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
