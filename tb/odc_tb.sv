// Self-checking top-level testbench of the overdrive frame compressor
`timescale 1ns / 1ps

module odc_tb;

  // clocks and resets
  real         period_ns = 8.51;
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic        trst_n = 1'b1;

  // pixel ports
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_sol = 1'b0;
  logic [23:0] pix_in_data = '0;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_sol;
  logic [23:0] pix_out_data;

  // memory ports
  logic        mem_wr_valid;
  logic        mem_wr_ready = 1'b0;
  logic [19:0] mem_wr_addr;
  logic [63:0] mem_wr_data;
  logic        mem_rd_req_valid;
  logic        mem_rd_req_ready = 1'b0;
  logic [19:0] mem_rd_req_addr;
  logic        mem_rd_valid = 1'b0;
  logic        mem_rd_ready;
  logic [63:0] mem_rd_data = '0;

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  // test
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  odc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_sol       (pix_in_sol),
    .pix_in_data      (pix_in_data),
    .pix_out_valid    (pix_out_valid),
    .pix_out_sof      (pix_out_sof),
    .pix_out_sol      (pix_out_sol),
    .pix_out_data     (pix_out_data),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_data      (mem_wr_data),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_ready     (mem_rd_ready),
    .mem_rd_data      (mem_rd_data),
    .aclk             (aclk),
    .aresetn          (aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // core clock, with aclk rising on every second clk edge from the same process
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // test clock, 20 MHz with a phase unrelated to clk
  initial begin
    #13.7;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  `include "tb_support.svh"
  `include "tb_axi.svh"
  `include "tb_video.svh"
  `include "tb_memory.svh"
  `include "tb_tap.svh"
  `include "tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    end
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end

    case (test_name)
      "workload":  run_workload();
      "natural":   run_natural();
      "reload":    run_reload();
      "frames":    run_frames();
      "overflow":  run_overflow();
      "starve":    run_starve();
      "resets":    run_resets();
      "reset_all": run_reset_all();
      "bist":      run_bist();
      "tap":       run_tap();
      "regs":      run_regs();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
