// Inverse colour transform, one pixel of the rebuilt group per cycle, clamped to 0..255
module dec_color (
  input  logic             clk,
  input  logic             rst_n,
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

  // pixel select
  logic [1:0]  step;
  logic [1:0]  pick;
  logic        busy;
  logic [25:0] pixel;

  assign pick = rebuilt_valid ? 2'd0 : step;
  assign busy = rebuilt_valid || (step != 2'd0);
  assign pixel = rebuilt_pixel[pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (flush) begin
      step <= 2'd0;
    end else if (busy) begin
      step <= (pick == 2'd2) ? 2'd0 : pick + 2'd1;
    end
  end

  // first half: t, G and B
  logic signed [10:0] luma;
  logic signed [10:0] orange;
  logic signed [10:0] green;
  logic signed [10:0] base;

  assign luma   = $signed({3'b0, pixel[7:0]});
  assign orange = $signed({{2{pixel[16]}}, pixel[16:8]});
  assign green  = $signed({{2{pixel[25]}}, pixel[25:17]});
  assign base   = luma - (green >>> 1);

  logic               half_valid;
  logic               half_first;
  logic               half_ok;
  logic [1:0]         half_tag;
  logic signed [10:0] half_green;
  logic signed [10:0] half_blue;
  logic signed [10:0] half_orange;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid  <= 1'b0;
      half_first  <= 1'b0;
      half_ok     <= 1'b0;
      half_tag    <= '0;
      half_green  <= '0;
      half_blue   <= '0;
      half_orange <= '0;
    end else begin
      half_valid <= busy && !flush;
      if (busy) begin
        half_first  <= rebuilt_first && (pick == 2'd0);
        half_ok     <= rebuilt_ok;
        half_tag    <= rebuilt_tag;
        half_green  <= green + base;
        half_blue   <= base - (orange >>> 1);
        half_orange <= orange;
      end
    end
  end

  // second half: R and the clamps
  logic signed [10:0] red;

  assign red = half_blue + half_orange;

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
      push <= half_valid && !flush;
      if (half_valid) begin
        push_first <= half_first;
        push_ok    <= half_ok;
        push_tag   <= half_tag;
        push_data  <= {level(red), level(half_green), level(half_blue)};
      end
    end
  end

endmodule
