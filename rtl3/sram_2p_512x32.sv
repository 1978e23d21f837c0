// Two-port 512x32 macro, its BIST collar and the read-data capture registers
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_wmask,
  output logic [31:0] b_rdata,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        test_enable;
  logic        test_write;
  logic        test_read;
  logic [8:0]  test_addr;
  logic [31:0] test_wdata;

  odc_bist_collar #(.WIDTH(32), .DEPTH(512), .TWO_PORT(1'b1)) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .test_enable (test_enable),
    .test_write  (test_write),
    .test_read   (test_read),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .rdata       (b_rdata)
  );

  // macro
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en && a_we),
    .A_REN       (a_en && !a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_write),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en && b_we),
    .B_REN       (b_en && !b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_wmask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (test_enable),
    .B_BIST_MEN  (test_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (test_read),
    .B_BIST_ADDR (test_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read data captured at the pins, functional and BIST alike
  logic a_read;
  logic b_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      b_read <= 1'b0;
    end else begin
      a_read <= a_en && !a_we && !test_enable;
      b_read <= (b_en && !b_we && !test_enable) || test_read;
    end
  end

  logic clk_b_rdata;

  // Port A only writes in this block, so its read register never loads. It
  // stays on the unit clock, where synthesis drops it, rather than keep a
  // gate that never opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_rdata <= '0;
    end else if (a_read) begin
      a_rdata <= a_dout;
    end
  end

  odc_clock_gate u_gate_b_rdata (
    .clk         (root_clk),
    .enable      (unit_enable && b_read),
    .test_enable (scan_en),
    .gclk        (clk_b_rdata)
  );

  always_ff @(posedge clk_b_rdata or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_dout;
    end
  end

endmodule
