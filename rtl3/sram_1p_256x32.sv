// Single-port 256x32 macro, its BIST collar and the read-data capture register
module sram_1p_256x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          root_clk,
  input  logic          unit_enable,
  input  logic          scan_en,

  input  logic          en,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  input  logic [31:0]   wmask,
  output logic [31:0]   rdata,

  input  logic          bist_enable,
  input  logic          bist_valid,
  input  logic          bist_write,
  input  logic          bist_port_b,
  input  logic [8:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic          test_enable;
  logic          test_write;
  logic          test_read;
  logic [8:0]    test_addr;
  logic [31:0]   test_wdata;

  odc_bist_collar #(.WIDTH(32), .DEPTH(256), .TWO_PORT(1'b0)) u_collar (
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
    .rdata       (rdata)
  );

  // macro
  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en && we),
    .A_REN       (en && !we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_write || test_read),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_addr[7:0]),
    .A_BIST_DIN  (test_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read data captured at the pins, functional and BIST alike
  logic read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else begin
      read <= (en && !we && !test_enable) || test_read;
    end
  end

  logic clk_rdata;

  odc_clock_gate u_gate_rdata (
    .clk         (root_clk),
    .enable      (unit_enable && read),
    .test_enable (scan_en),
    .gclk        (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
