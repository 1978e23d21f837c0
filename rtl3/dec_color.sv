// Inverse colour transform, one pixel of the rebuilt group per cycle, clamped to 0..255
module dec_color (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             root_clk,
  input  logic             unit_enable,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             rebuilt_valid,
  input  logic             rebuilt_first,
  input  logic             rebuilt_ok,
  input  logic [1:0]       rebuilt_tag,
  input  logic [2:0][25:0] rebuilt_pixel,

  output logic             push,
  output logic             push_first,
  output logic             push_ok,
  output logic [1:0]       push_tag,
  output logic [23:0]      push_data
);

  // Pixel 0 is taken as the group arrives and pixels 1 and 2 from a copy, because the group
  // engine starts to overwrite the rebuilt group in the cycle after.
  logic [1:0]       step;
  logic [1:0][25:0] held;
  logic             held_ok;
  logic [1:0]       held_tag;
  logic [25:0]      pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (flush) begin
      step <= 2'd0;
    end else if (rebuilt_valid) begin
      step <= 2'd1;
    end else if (step != 2'd0) begin
      step <= (step == 2'd2) ? 2'd0 : 2'd2;
    end
  end

  logic clk_held;

  odc_clock_gate u_gate_held (
    .clk         (root_clk),
    .enable      (unit_enable && !flush && rebuilt_valid),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  always_ff @(posedge clk_held or negedge rst_n) begin
    if (!rst_n) begin
      held     <= '0;
      held_ok  <= 1'b0;
      held_tag <= '0;
    end else begin
      held     <= {rebuilt_pixel[2], rebuilt_pixel[1]};
      held_ok  <= rebuilt_ok;
      held_tag <= rebuilt_tag;
    end
  end

  assign pixel = rebuilt_valid ? rebuilt_pixel[0] : held[step == 2'd2];

  // transform
  logic signed [10:0] luma;
  logic signed [10:0] orange;
  logic signed [10:0] green;
  logic signed [10:0] base;
  logic signed [10:0] green_out;
  logic signed [10:0] blue_out;
  logic signed [10:0] red_out;

  assign luma      = $signed({3'b0, pixel[7:0]});
  assign orange    = $signed({{2{pixel[16]}}, pixel[16:8]});
  assign green     = $signed({{2{pixel[25]}}, pixel[25:17]});
  assign base      = luma - (green >>> 1);
  assign green_out = green + base;
  assign blue_out  = base - (orange >>> 1);
  assign red_out   = blue_out + orange;

  function automatic logic [7:0] level(input logic signed [10:0] value);
    if (value < 11'sd0) begin
      return 8'd0;
    end else if (value > 11'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push       <= 1'b0;
      push_first <= 1'b0;
      push_ok    <= 1'b0;
      push_tag   <= '0;
      push_data  <= '0;
    end else begin
      push <= (rebuilt_valid || step != 2'd0) && !flush;
      push_first <= rebuilt_valid && rebuilt_first;
      push_ok    <= rebuilt_valid ? rebuilt_ok : held_ok;
      push_tag   <= rebuilt_valid ? rebuilt_tag : held_tag;
      push_data  <= {level(red_out), level(green_out), level(blue_out)};
    end
  end

endmodule
