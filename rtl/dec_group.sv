// Group engine of the decoder: unpacks, dequantizes and rebuilds one group in the encoder's way.
// The left reference is the group rebuilt just before, and the above reference comes from our own
// line buffer. Each committed group starts three line buffer reads for the group after it, so the
// window of the line above is complete three cycles after a commit, when the predictor needs it.
module dec_group
  import odc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  // committed group
  input  logic                   group_valid,
  input  logic                   group_bp,
  input  logic [VBITS-1:0]       group_vector,
  input  logic [2:0]             group_qp,
  input  logic [3:0]             group_size_y,
  input  logic [3:0]             group_size_co,
  input  logic [3:0]             group_size_cg,
  input  logic [10:0]            group_x,
  input  logic [10:0]            group_next_x,
  input  logic [10:0]            group_width,
  input  logic                   group_top,
  input  logic                   group_first,
  input  logic                   group_ok,
  input  logic [1:0]             group_tag,
  input  logic [79:0]            group_code,

  // line buffer
  output logic                   line_write,
  output logic [10:0]            line_write_x,
  output logic [PIXEL_BITS-1:0]  line_pixel0,
  output logic [PIXEL_BITS-1:0]  line_pixel1,
  output logic [PIXEL_BITS-1:0]  line_pixel2,
  output logic                   line_read,
  output logic [10:0]            line_read_x,
  input  logic [PIXEL_BITS-1:0]  line_read_pixel,

  // rebuilt group
  output logic                   rebuilt_valid,
  output logic                   rebuilt_first,
  output logic                   rebuilt_ok,
  output logic [1:0]             rebuilt_tag,
  output logic [2:0][25:0]       rebuilt_pixel
);

  localparam int HEAD = 1 + VBITS;
  localparam int SHIFT_MAX = BP_VECTORS - 2 - BP_RANGE;
  localparam int SPAN = BP_VECTORS + 1;
  localparam logic [25:0] MIDPOINT = {9'd0, 9'd0, 8'd128};

  // line buffer reads for the next group: positions next_x + SHIFT_MAX + 0..2, wrapping into the
  // start of the line, which by then holds this line's pixels for the line below
  logic [1:0]  read_left;
  logic [10:0] read_position;
  logic [11:0] read_first;
  logic [10:0] read_start;

  assign read_first = {1'b0, group_next_x} + 12'(SHIFT_MAX);
  assign read_start = (read_first >= {1'b0, group_width}) ? 11'(read_first - {1'b0, group_width}) : read_first[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left     <= 2'd0;
      read_position <= '0;
    end else if (flush) begin
      read_left     <= 2'd0;
    end else if (group_valid) begin
      read_left     <= 2'd3;
      read_position <= read_start;
    end else if (read_left != 2'd0) begin
      read_left     <= read_left - 2'd1;
      read_position <= (read_position + 11'd1 == group_width) ? 11'd0 : read_position + 11'd1;
    end
  end

  assign line_read = (read_left != 2'd0);
  assign line_read_x = read_position;

  // window of the line above, newest pixel last
  logic                  read_wait;
  logic                  read_arrive;
  logic [PIXEL_BITS-1:0] above [SPAN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait   <= 1'b0;
      read_arrive <= 1'b0;
    end else if (flush) begin
      read_wait   <= 1'b0;
      read_arrive <= 1'b0;
    end else begin
      read_wait   <= line_read;
      read_arrive <= read_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SPAN; j++) begin
        above[j] <= '0;
      end
    end else if (read_arrive) begin
      for (int j = 0; j < SPAN - 1; j++) begin
        above[j] <= above[j+1];
      end
      above[SPAN-1] <= line_read_pixel;
    end
  end

  // stage 1: section of each component
  logic             s1_valid;
  logic [79:0]      s1_code;
  logic             s1_bp;
  logic [VBITS-1:0] s1_vector;
  logic [2:0]       s1_qp;
  logic [3:0]       s1_size_y;
  logic [3:0]       s1_size_co;
  logic [3:0]       s1_size_cg;
  logic [10:0]      s1_x;
  logic [10:0]      s1_room;
  logic             s1_top;
  logic             s1_first;
  logic             s1_ok;
  logic [1:0]       s1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_code    <= '0;
      s1_bp      <= 1'b0;
      s1_vector  <= '0;
      s1_qp      <= '0;
      s1_size_y  <= '0;
      s1_size_co <= '0;
      s1_size_cg <= '0;
      s1_x       <= '0;
      s1_room    <= '0;
      s1_top     <= 1'b0;
      s1_first   <= 1'b0;
      s1_ok      <= 1'b0;
      s1_tag     <= '0;
    end else begin
      s1_valid <= group_valid && !flush;
      if (group_valid) begin
        s1_code    <= group_code;
        s1_bp      <= group_bp;
        s1_vector  <= group_vector;
        s1_qp      <= group_qp;
        s1_size_y  <= group_size_y;
        s1_size_co <= group_size_co;
        s1_size_cg <= group_size_cg;
        s1_x       <= group_x;
        s1_room    <= group_width - group_x;
        s1_top     <= group_top;
        s1_first   <= group_first;
        s1_ok      <= group_ok;
        s1_tag     <= group_tag;
      end
    end
  end

  logic [6:0]   offset_y;
  logic [6:0]   offset_co;
  logic [6:0]   offset_cg;
  logic [3:0]   bits_y;
  logic [3:0]   bits_co;
  logic [3:0]   bits_cg;
  logic [3:0]   mpp_y;
  logic [3:0]   mpp_c;
  logic [6:0]   size_y3;
  logic [6:0]   size_co3;
  logic [127:0] code_wide;
  logic [32:0]  section_y;
  logic [32:0]  section_co;
  logic [32:0]  section_cg;
  logic [3:0]   edge_low;
  logic [3:0]   edge_high;

  assign mpp_y = 4'd8 - {1'b0, s1_qp};
  assign mpp_c = 4'd9 - {1'b0, s1_qp};
  assign size_y3 = 7'd3 * {3'b0, s1_size_y};
  assign size_co3 = 7'd3 * {3'b0, s1_size_co};

  assign offset_y  = s1_bp ? 7'(HEAD + 4) : 7'd1;
  assign offset_co = s1_bp ? 7'(HEAD + 8) + size_y3 : 7'd1 + 7'd3 * {3'b0, mpp_y};
  assign offset_cg = s1_bp ? 7'(HEAD + 12) + size_y3 + size_co3 : 7'd1 + 7'd3 * {3'b0, mpp_y} + 7'd3 * {3'b0, mpp_c};
  assign bits_y  = s1_bp ? s1_size_y : mpp_y;
  assign bits_co = s1_bp ? s1_size_co : mpp_c;
  assign bits_cg = s1_bp ? s1_size_cg : mpp_c;

  assign code_wide = {s1_code, 48'b0};
  assign section_y  = 33'((code_wide << offset_y) >> 95);
  assign section_co = 33'((code_wide << offset_co) >> 95);
  assign section_cg = 33'((code_wide << offset_cg) >> 95);

  // window slots below edge_low or above edge_high lie outside the line and take the edge pixel
  assign edge_low = (s1_x < 11'(BP_RANGE)) ? 4'(BP_RANGE - s1_x) : 4'd0;
  assign edge_high = (s1_room + 11'(BP_RANGE) - 11'd1 < 11'(SPAN - 1)) ? 4'(s1_room + 11'(BP_RANGE) - 11'd1) : 4'(SPAN - 1);

  logic             s2_valid;
  logic [2:0][32:0] s2_section;
  logic [2:0][3:0]  s2_bits;
  logic             s2_bp;
  logic [VBITS-1:0] s2_vector;
  logic [2:0]       s2_qp;
  logic [10:0]      s2_x;
  logic [3:0]       s2_edge_low;
  logic [3:0]       s2_edge_high;
  logic             s2_top;
  logic             s2_first;
  logic             s2_ok;
  logic [1:0]       s2_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_section   <= '0;
      s2_bits      <= '0;
      s2_bp        <= 1'b0;
      s2_vector    <= '0;
      s2_qp        <= '0;
      s2_x         <= '0;
      s2_edge_low  <= '0;
      s2_edge_high <= '0;
      s2_top       <= 1'b0;
      s2_first     <= 1'b0;
      s2_ok        <= 1'b0;
      s2_tag       <= '0;
    end else begin
      s2_valid <= s1_valid && !flush;
      if (s1_valid) begin
        s2_section[0] <= section_y;
        s2_section[1] <= section_co;
        s2_section[2] <= section_cg;
        s2_bits[0]    <= bits_y;
        s2_bits[1]    <= bits_co;
        s2_bits[2]    <= bits_cg;
        s2_bp         <= s1_bp;
        s2_vector     <= s1_vector;
        s2_qp         <= s1_qp;
        s2_x          <= s1_x;
        s2_edge_low   <= edge_low;
        s2_edge_high  <= edge_high;
        s2_top        <= s1_top;
        s2_first      <= s1_first;
        s2_ok         <= s1_ok;
        s2_tag        <= s1_tag;
      end
    end
  end

  // stage 2: split each section into three values (two's complement in BP, unsigned in MPP)
  logic signed [11:0] value [3][3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        value[c][i] = '0;
        for (int k = 1; k <= 11; k++) begin
          if (s2_bits[c] == 4'(k)) begin
            for (int b = 0; b < 12; b++) begin
              if (b < k) begin
                value[c][i][b] = s2_section[c][32 - i*k - k + 1 + b];
              end else begin
                value[c][i][b] = s2_bp && s2_section[c][32 - i*k];
              end
            end
          end
        end
      end
    end
  end

  logic                     s3_valid;
  logic signed [11:0]       s3_value [3][3];
  logic                     s3_bp;
  logic [VBITS-1:0]         s3_vector;
  logic [2:0]               s3_qp;
  logic [10:0]              s3_x;
  logic [3:0]               s3_edge_low;
  logic [3:0]               s3_edge_high;
  logic                     s3_top;
  logic                     s3_first;
  logic                     s3_ok;
  logic [1:0]               s3_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 3; i++) begin
          s3_value[c][i] <= '0;
        end
      end
      s3_bp        <= 1'b0;
      s3_vector    <= '0;
      s3_qp        <= '0;
      s3_x         <= '0;
      s3_edge_low  <= '0;
      s3_edge_high <= '0;
      s3_top       <= 1'b0;
      s3_first     <= 1'b0;
      s3_ok        <= 1'b0;
      s3_tag       <= '0;
    end else begin
      s3_valid <= s2_valid && !flush;
      if (s2_valid) begin
        for (int c = 0; c < 3; c++) begin
          for (int i = 0; i < 3; i++) begin
            s3_value[c][i] <= value[c][i];
          end
        end
        s3_bp        <= s2_bp;
        s3_vector    <= s2_vector;
        s3_qp        <= s2_qp;
        s3_x         <= s2_x;
        s3_edge_low  <= s2_edge_low;
        s3_edge_high <= s2_edge_high;
        s3_top       <= s2_top;
        s3_first     <= s2_first;
        s3_ok        <= s2_ok;
        s3_tag       <= s2_tag;
      end
    end
  end

  // stage 3: dequantized terms and the above prediction
  logic signed [11:0] half;
  logic signed [11:0] term [3][3];
  logic [3:0]         slot [3];
  logic [25:0]        predicted [3];

  assign half = 12'sd1 <<< s3_qp >>> 1;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        term[c][i] = s3_value[c][i] <<< s3_qp;
        if (!s3_bp) begin
          term[c][i] = term[c][i] + half - ((c == 0) ? 12'sd0 : 12'sd256);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot[i] = 4'(i) + 4'(s3_vector) - 4'd1;
      if (slot[i] < s3_edge_low) begin
        slot[i] = s3_edge_low;
      end else if (slot[i] > s3_edge_high) begin
        slot[i] = s3_edge_high;
      end
      predicted[i] = '0;
      for (int j = 0; j < SPAN; j++) begin
        if (slot[i] == 4'(j)) begin
          predicted[i] = above[j];
        end
      end
      if (s3_top) begin
        predicted[i] = MIDPOINT;
      end
    end
  end

  logic                         s4_valid;
  logic signed [11:0]           s4_term [3][3];
  logic [2:0][25:0]             s4_above;
  logic                         s4_bp;
  logic                         s4_left;
  logic                         s4_line_start;
  logic [10:0]                  s4_x;
  logic                         s4_first;
  logic                         s4_ok;
  logic [1:0]                   s4_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid      <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 3; i++) begin
          s4_term[c][i] <= '0;
        end
      end
      s4_above      <= '0;
      s4_bp         <= 1'b0;
      s4_left       <= 1'b0;
      s4_line_start <= 1'b0;
      s4_x          <= '0;
      s4_first      <= 1'b0;
      s4_ok         <= 1'b0;
      s4_tag        <= '0;
    end else begin
      s4_valid <= s3_valid && !flush;
      if (s3_valid) begin
        for (int c = 0; c < 3; c++) begin
          for (int i = 0; i < 3; i++) begin
            s4_term[c][i] <= term[c][i];
          end
        end
        for (int i = 0; i < 3; i++) begin
          s4_above[i] <= predicted[i];
        end
        s4_bp         <= s3_bp;
        s4_left       <= (s3_vector == '0);
        s4_line_start <= (s3_x == 11'd0);
        s4_x          <= s3_x;
        s4_first      <= s3_first;
        s4_ok         <= s3_ok;
        s4_tag        <= s3_tag;
      end
    end
  end

  // stage 4: rebuild, clamped to each component's range
  logic [2:0][25:0] left;
  logic [2:0][25:0] base;
  logic [2:0][25:0] rebuilt;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      left[i] = s4_line_start ? MIDPOINT : rebuilt_pixel[i];
      if (!s4_bp) begin
        base[i] = '0;
      end else if (s4_left) begin
        base[i] = left[i];
      end else begin
        base[i] = s4_above[i];
      end
    end
  end

  logic signed [12:0] luma [3];
  logic signed [12:0] orange [3];
  logic signed [12:0] green [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      luma[i]   = $signed({5'b0, base[i][7:0]}) + $signed({s4_term[0][i][11], s4_term[0][i]});
      orange[i] = $signed({{4{base[i][16]}}, base[i][16:8]}) + $signed({s4_term[1][i][11], s4_term[1][i]});
      green[i]  = $signed({{4{base[i][25]}}, base[i][25:17]}) + $signed({s4_term[2][i][11], s4_term[2][i]});
      rebuilt[i][7:0]   = (luma[i] < 13'sd0) ? 8'd0 : (luma[i] > 13'sd255) ? 8'd255 : luma[i][7:0];
      rebuilt[i][16:8]  = (orange[i] < -13'sd255) ? 9'h101 : (orange[i] > 13'sd255) ? 9'h0FF : orange[i][8:0];
      rebuilt[i][25:17] = (green[i] < -13'sd255) ? 9'h101 : (green[i] > 13'sd255) ? 9'h0FF : green[i][8:0];
    end
  end

  logic [10:0] rebuilt_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuilt_valid <= 1'b0;
      rebuilt_pixel <= '0;
      rebuilt_x     <= '0;
      rebuilt_first <= 1'b0;
      rebuilt_ok    <= 1'b0;
      rebuilt_tag   <= '0;
    end else begin
      rebuilt_valid <= s4_valid && !flush;
      if (s4_valid) begin
        rebuilt_pixel <= rebuilt;
        rebuilt_x     <= s4_x;
        rebuilt_first <= s4_first;
        rebuilt_ok    <= s4_ok;
        rebuilt_tag   <= s4_tag;
      end
    end
  end

  // line buffer write of the rebuilt group
  assign line_write   = rebuilt_valid && rebuilt_ok && !flush;
  assign line_write_x = rebuilt_x;
  assign line_pixel0  = rebuilt_pixel[0];
  assign line_pixel1  = rebuilt_pixel[1];
  assign line_pixel2  = rebuilt_pixel[2];

endmodule
