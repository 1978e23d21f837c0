// Reconstructed line above: four two-port banks, pixel x in bank x mod 4 at word x div 4.
// A group write stores its three pixels on port A of three different banks in one cycle.
// Reads use port B, one pixel a cycle, and the pixel comes out of the bank's capture
// register two cycles after the request.
module odc_linebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [10:0] wr_x,
  input  logic [25:0] wr_pixel0,
  input  logic [25:0] wr_pixel1,
  input  logic [25:0] wr_pixel2,

  input  logic        rd_valid,
  input  logic [10:0] rd_x,
  output logic [25:0] rd_pixel,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // write side: x+i for the three pixels of the group
  logic [10:0] pixel_x [3];
  logic [25:0] pixel_data [3];

  assign pixel_x[0] = wr_x;
  assign pixel_x[1] = wr_x + 11'd1;
  assign pixel_x[2] = wr_x + 11'd2;
  assign pixel_data[0] = wr_pixel0;
  assign pixel_data[1] = wr_pixel1;
  assign pixel_data[2] = wr_pixel2;

  logic [3:0]  write_en;
  logic [8:0]  write_addr [4];
  logic [31:0] write_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_en[bank] = 1'b0;
      write_addr[bank] = '0;
      write_data[bank] = '0;
      for (int i = 0; i < 3; i++) begin
        if (pixel_x[i][1:0] == 2'(bank)) begin
          write_en[bank] = wr_valid;
          write_addr[bank] = pixel_x[i][10:2];
          write_data[bank] = {6'b0, pixel_data[i]};
        end
      end
    end
  end

  // read side: remember the bank for two cycles to pick its capture register
  logic [1:0] read_bank [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank[0] <= '0;
      read_bank[1] <= '0;
    end else begin
      if (rd_valid) begin
        read_bank[0] <= rd_x[1:0];
      end
      read_bank[1] <= read_bank[0];
    end
  end

  // banks
  logic [31:0] bank_rdata [4];
  logic [31:0] bank_unused [4];

  sram_2p_512x32 u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .root_clk    (root_clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .a_en        (write_en[0]),
    .a_we        (1'b1),
    .a_addr      (write_addr[0]),
    .a_wdata     (write_data[0]),
    .a_wmask     ({32{1'b1}}),
    .a_rdata     (bank_unused[0]),
    .b_en        (rd_valid && rd_x[1:0] == 2'd0),
    .b_we        (1'b0),
    .b_addr      (rd_x[10:2]),
    .b_wdata     ('0),
    .b_wmask     ({32{1'b1}}),
    .b_rdata     (bank_rdata[0]),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_2p_512x32 u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .root_clk    (root_clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .a_en        (write_en[1]),
    .a_we        (1'b1),
    .a_addr      (write_addr[1]),
    .a_wdata     (write_data[1]),
    .a_wmask     ({32{1'b1}}),
    .a_rdata     (bank_unused[1]),
    .b_en        (rd_valid && rd_x[1:0] == 2'd1),
    .b_we        (1'b0),
    .b_addr      (rd_x[10:2]),
    .b_wdata     ('0),
    .b_wmask     ({32{1'b1}}),
    .b_rdata     (bank_rdata[1]),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_2p_512x32 u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .root_clk    (root_clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .a_en        (write_en[2]),
    .a_we        (1'b1),
    .a_addr      (write_addr[2]),
    .a_wdata     (write_data[2]),
    .a_wmask     ({32{1'b1}}),
    .a_rdata     (bank_unused[2]),
    .b_en        (rd_valid && rd_x[1:0] == 2'd2),
    .b_we        (1'b0),
    .b_addr      (rd_x[10:2]),
    .b_wdata     ('0),
    .b_wmask     ({32{1'b1}}),
    .b_rdata     (bank_rdata[2]),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  sram_2p_512x32 u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .root_clk    (root_clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .a_en        (write_en[3]),
    .a_we        (1'b1),
    .a_addr      (write_addr[3]),
    .a_wdata     (write_data[3]),
    .a_wmask     ({32{1'b1}}),
    .a_rdata     (bank_unused[3]),
    .b_en        (rd_valid && rd_x[1:0] == 2'd3),
    .b_we        (1'b0),
    .b_addr      (rd_x[10:2]),
    .b_wdata     ('0),
    .b_wmask     ({32{1'b1}}),
    .b_rdata     (bank_rdata[3]),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  assign rd_pixel = bank_rdata[read_bank[1]][25:0];

endmodule
