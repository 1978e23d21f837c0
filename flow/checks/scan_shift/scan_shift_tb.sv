// Scan shift and capture bench for the stitched or routed netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 25.0;

  logic tck = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // core resets inactive, TAP in reset
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b0;
  logic tdi = 1'b0;

  // drive_inputs and every other input port, written for each netlist from
  // its port list, idle in shift and set from the stimulus in each capture
  `include "inputs.svh"

  wire irq, tdo;
  wire pix_out_valid, pix_out_sof, pix_out_sol;
  wire [23:0] pix_out_data;
  wire mem_wr_valid, mem_rd_req_valid, mem_rd_ready;
  wire [19:0] mem_wr_addr, mem_rd_req_addr;
  wire [63:0] mem_wr_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  odc dut (.*);

  // probe_capture, written for each netlist: every clock gate's enable and
  // every chained flip-flop's D
  `include "probes.svh"

  // One line of the stimulus file per tck cycle: the scan_in byte and scan_en,
  // and one line of the inputs file per capture. scan_in, scan_en and the
  // inputs change after the falling edge, and scan_out is recorded just ahead
  // of the rising edge. In each capture cycle the probes are recorded at the
  // same time.
  int cycles;
  int captures;
  string stimulus_file, inputs_file, record_file, probe_file;
  logic [8:0] stimulus [];
  logic [INPUT_BITS-1:0] input_levels [];
  int record;
  int probe;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("inputs=%s", inputs_file)
        || !$value$plusargs("record=%s", record_file) || !$value$plusargs("probe=%s", probe_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift bench: FAIL, +stimulus, +inputs, +record, +probe and +cycles are needed");
      $fatal(1);
    end
    stimulus = new[cycles];
    $readmemh(stimulus_file, stimulus);
    captures = 0;
    foreach (stimulus[cycle]) begin
      if (stimulus[cycle][8] === 1'b0) begin
        captures++;
      end
    end
    input_levels = new[captures];
    $readmemh(inputs_file, input_levels);
    captures = 0;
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
      if (scan_en) begin
        drive_inputs('0);
      end else if ($isunknown(input_levels[captures])) begin
        $display("scan shift bench: FAIL, input line %0d is not set", captures + 1);
        $fatal(1);
      end else begin
        drive_inputs(input_levels[captures]);
        captures++;
      end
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
