// Scan shift and capture bench for the stitched or routed netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 25.0;

  logic tck = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // functional inputs idle, core resets inactive, TAP in reset
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic trst_n = 1'b0;

  wire unused_irq, unused_tdo;
  wire pix_out_valid, pix_out_sof, pix_out_sol;
  wire [23:0] pix_out_data;
  wire mem_wr_valid, mem_rd_req_valid, mem_rd_ready;
  wire [19:0] mem_wr_addr, mem_rd_req_addr;
  wire [63:0] mem_wr_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  odc dut (
    .pix_in_valid(1'b0), .pix_in_sof(1'b0), .pix_in_sol(1'b0), .pix_in_data(24'h0),
    .pix_out_valid(pix_out_valid), .pix_out_sof(pix_out_sof), .pix_out_sol(pix_out_sol),
    .pix_out_data(pix_out_data),
    .mem_wr_valid(mem_wr_valid), .mem_wr_ready(1'b0), .mem_wr_addr(mem_wr_addr), .mem_wr_data(mem_wr_data),
    .mem_rd_req_valid(mem_rd_req_valid), .mem_rd_req_ready(1'b0), .mem_rd_req_addr(mem_rd_req_addr),
    .mem_rd_valid(1'b0), .mem_rd_ready(mem_rd_ready), .mem_rd_data(64'h0),
    .clk(clk), .rst_n(rst_n),
    .aclk(aclk), .aresetn(aresetn),
    .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(12'h0), .s_axi_awprot(3'h0),
    .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(12'h0), .s_axi_arprot(3'h0),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .irq(unused_irq),
    .tck(tck), .trst_n(trst_n), .tms(1'b0), .tdi(1'b0), .tdo(unused_tdo),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // probe_capture, written for each netlist: every clock gate's enable and
  // every chained flip-flop's D
  `include "probes.svh"

  // One line of the stimulus file per tck cycle: the scan_in byte and scan_en.
  // scan_in and scan_en change after the falling edge, and scan_out is
  // recorded just ahead of the rising edge. In each capture cycle the probes
  // are recorded at the same time.
  int cycles;
  string stimulus_file, record_file, probe_file;
  logic [8:0] stimulus [];
  int record;
  int probe;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("probe=%s", probe_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift bench: FAIL, +stimulus, +record, +probe and +cycles are needed");
      $fatal(1);
    end
    stimulus = new[cycles];
    $readmemh(stimulus_file, stimulus);
    record = $fopen(record_file, "w");
    probe = $fopen(probe_file, "w");
    if (record == 0 || probe == 0) begin
      $display("scan shift bench: FAIL, cannot write %s or %s", record_file, probe_file);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD / 5);
      if ($isunknown(stimulus[cycle])) begin
        $display("scan shift bench: FAIL, stimulus line %0d is not set", cycle + 1);
        $fatal(1);
      end
      scan_en = stimulus[cycle][8];
      scan_in = stimulus[cycle][7:0];
      #(HALF_PERIOD * 4 / 5 - 1.0);
      $fwrite(record, "%b %b\n", scan_en, scan_out);
      if (!scan_en) begin
        probe_capture(probe, cycle);
      end
      #1.0;
      tck = 1'b1;
      #HALF_PERIOD;
      tck = 1'b0;
    end
    $fclose(record);
    $fclose(probe);
    $display("scan shift bench: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
