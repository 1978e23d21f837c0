// YCoCg-R transform over two stages, with the pixel's flags carried alongside
module enc_color (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              root_clk,
  input  logic              unit_enable,
  input  logic              scan_en,
  input  logic              bist_hold,

  input  logic              px_valid,
  input  logic [23:0]       px_rgb,
  input  logic              px_start,
  input  logic              px_abort,
  input  logic [10:0]       px_flags,

  output logic              yc_valid,
  output logic [7:0]        yc_y,
  output logic signed [8:0] yc_co,
  output logic signed [8:0] yc_cg,
  output logic              yc_start,
  output logic              yc_abort,
  output logic [10:0]       yc_flags,
  output logic              active
);

  // first stage: Co and t
  logic signed [9:0] red;
  logic signed [9:0] blue;
  logic signed [9:0] co_full;
  logic signed [9:0] t_full;

  assign red     = {2'b0, px_rgb[23:16]};
  assign blue    = {2'b0, px_rgb[7:0]};
  assign co_full = red - blue;
  assign t_full  = blue + (co_full >>> 1);

  logic              mid_valid;
  logic              mid_start;
  logic              mid_abort;
  logic [10:0]       mid_flags;
  logic signed [8:0] mid_co;
  logic [7:0]        mid_t;
  logic [7:0]        mid_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_start <= 1'b0;
      mid_abort <= 1'b0;
    end else begin
      mid_valid <= px_valid && !bist_hold;
      mid_start <= px_start && !bist_hold;
      mid_abort <= px_abort && !bist_hold;
    end
  end

  logic clk_mid;

  odc_clock_gate u_gate_mid (
    .clk         (root_clk),
    .enable      (unit_enable && px_valid),
    .test_enable (scan_en),
    .gclk        (clk_mid)
  );

  always_ff @(posedge clk_mid or negedge rst_n) begin
    if (!rst_n) begin
      mid_flags <= '0;
      mid_co    <= '0;
      mid_t     <= '0;
      mid_g     <= '0;
    end else begin
      mid_flags <= px_flags;
      mid_co    <= co_full[8:0];
      mid_t     <= t_full[7:0];
      mid_g     <= px_rgb[15:8];
    end
  end

  // second stage: Cg and Y
  logic signed [9:0] cg_full;
  logic signed [9:0] y_full;

  assign cg_full = {2'b0, mid_g} - {2'b0, mid_t};
  assign y_full  = {2'b0, mid_t} + (cg_full >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yc_valid <= 1'b0;
      yc_start <= 1'b0;
      yc_abort <= 1'b0;
    end else begin
      yc_valid <= mid_valid && !bist_hold;
      yc_start <= mid_start && !bist_hold;
      yc_abort <= mid_abort && !bist_hold;
    end
  end

  logic clk_yc;

  odc_clock_gate u_gate_yc (
    .clk         (root_clk),
    .enable      (unit_enable && mid_valid),
    .test_enable (scan_en),
    .gclk        (clk_yc)
  );

  always_ff @(posedge clk_yc or negedge rst_n) begin
    if (!rst_n) begin
      yc_flags <= '0;
      yc_y     <= '0;
      yc_co    <= '0;
      yc_cg    <= '0;
    end else begin
      yc_flags <= mid_flags;
      yc_y     <= y_full[7:0];
      yc_co    <= mid_co;
      yc_cg    <= cg_full[8:0];
    end
  end

  assign active = mid_valid || mid_start || mid_abort || yc_valid || yc_start || yc_abort;

  // t and Y always lie in 0..255, so their upper bits are dropped
  logic unused;
  assign unused = ^{co_full[9], t_full[9:8], y_full[9:8]};

endmodule
