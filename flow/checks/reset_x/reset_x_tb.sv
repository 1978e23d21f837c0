// Control outputs after the minimum resets, from an all-unknown start

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real ACLK_PERIOD = 17.02;
  localparam real TCK_PERIOD = 50.0;
  localparam int RST_CYCLES = 4;
  localparam int ARESET_CYCLES = 2;
  localparam real TRST_PULSE = 10.0;
  localparam int CHECK_CYCLES = 128;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic trst_n = 1'b1;

  wire pix_out_valid, pix_out_sof, pix_out_sol;
  wire [23:0] pix_out_data;
  wire mem_wr_valid, mem_rd_req_valid, mem_rd_ready;
  wire [19:0] mem_wr_addr, mem_rd_req_addr;
  wire [63:0] mem_wr_data;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire irq, tdo;
  wire [7:0] scan_out;

  // inputs idle, functional mode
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
    .irq(irq),
    .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // clk and aclk rise together, tck runs apart
  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial forever #(ACLK_PERIOD / 2) aclk = ~aclk;
  initial begin
    #3.7;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Each reset is asserted between edges and released after its minimum
  // number of rising edges, all three together.
  realtime released [3];

  initial begin
    #1.0;
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    released[0] = $realtime;
  end

  initial begin
    #1.0;
    aresetn = 1'b0;
    repeat (ARESET_CYCLES) @(posedge aclk);
    #(ACLK_PERIOD / 4);
    aresetn = 1'b1;
    released[1] = $realtime;
  end

  initial begin
    #1.0;
    trst_n = 1'b0;
    #TRST_PULSE;
    trst_n = 1'b1;
    released[2] = $realtime;
  end

  // control outputs: data buses and scan_out are left out
  localparam int OUTPUTS = 15;
  localparam string NAMES [OUTPUTS] = '{
    "pix_out_valid", "pix_out_sof", "pix_out_sol", "mem_wr_valid", "mem_rd_req_valid", "mem_rd_ready",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
    "s_axi_rresp", "irq", "tdo"};
  logic [OUTPUTS-1:0] unknown;
  assign unknown = {
    $isunknown(pix_out_valid), $isunknown(pix_out_sof), $isunknown(pix_out_sol), $isunknown(mem_wr_valid),
    $isunknown(mem_rd_req_valid), $isunknown(mem_rd_ready), $isunknown(s_axi_awready), $isunknown(s_axi_wready),
    $isunknown(s_axi_bvalid), $isunknown(s_axi_bresp), $isunknown(s_axi_arready), $isunknown(s_axi_rvalid),
    $isunknown(s_axi_rresp), $isunknown(irq), $isunknown(tdo)};

  // Sampled on a 0.5 ns grid, so a glitch to X between clock edges is seen too.
  int failures = 0;
  realtime first_seen [OUTPUTS];
  initial begin
    realtime start;
    string label;
    if (!$value$plusargs("label=%s", label)) label = "design";
    foreach (first_seen[index]) first_seen[index] = -1.0;
    wait (rst_n && aresetn && trst_n && released[0] > 0 && released[1] > 0 && released[2] > 0);
    start = $realtime;
    $display("reset check %s: resets ended at %0.2f ns (rst_n %0.2f, aresetn %0.2f, trst_n %0.2f)",
             label, start, released[0], released[1], released[2]);
    repeat (int'(CHECK_CYCLES * CLK_PERIOD * 2)) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[OUTPUTS - 1 - index] && first_seen[index] < 0) begin
          first_seen[index] = $realtime;
          failures++;
          $display("reset check %s: %s is unknown at %0.2f ns", label, NAMES[index], $realtime);
        end
      end
      #0.5;
    end
    if (failures) begin
      $display("reset check %s: FAIL, %0d control outputs unknown after the resets", label, failures);
      $fatal(1);
    end else begin
      $display("reset check %s: PASS, %0d control outputs known for %0d clk cycles after the resets",
               label, OUTPUTS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
