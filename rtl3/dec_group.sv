// Group engine of the decoder: unpacks, dequantizes and rebuilds one group in the encoder's way.
// A group comes at most once in three cycles, so we take one colour component per cycle through
// the unpacking, the dequantizer and the rebuild. The left reference is the group rebuilt just
// before, and the above reference is a window on our own line buffer, which each committed group
// advances by three reads for the group after it.
module dec_group
  import odc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   root_clk,
  input  logic                   unit_enable,
  input  logic                   scan_en,
  input  logic                   flush,

  // committed group
  input  logic                   group_load,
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
      read_left <= 2'd0;
    end else if (flush) begin
      read_left <= 2'd0;
    end else if (group_load) begin
      read_left <= group_valid ? 2'd3 : 2'd0;
    end else if (read_left != 2'd0) begin
      read_left <= read_left - 2'd1;
    end
  end

  logic clk_read_position;

  odc_clock_gate u_gate_read_position (
    .clk         (root_clk),
    .enable      (unit_enable && !flush && (group_load || (read_left != 2'd0))),
    .test_enable (scan_en),
    .gclk        (clk_read_position)
  );

  always_ff @(posedge clk_read_position or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
    end else if (group_load) begin
      read_position <= read_start;
    end else begin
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

  logic clk_above;

  odc_clock_gate u_gate_above (
    .clk         (root_clk),
    .enable      (unit_enable && read_arrive),
    .test_enable (scan_en),
    .gclk        (clk_above)
  );

  always_ff @(posedge clk_above or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SPAN; j++) begin
        above[j] <= '0;
      end
    end else begin
      for (int j = 0; j < SPAN - 1; j++) begin
        above[j] <= above[j+1];
      end
      above[SPAN-1] <= line_read_pixel;
    end
  end

  // Group registers, loaded in every commit cycle of the parser whether or not the group commits.
  // The next such cycle comes three cycles after a commit at the earliest, so a committed group
  // stays here until its last component is unpacked, and the commit itself starts only the
  // sequence below.
  logic [79:0]      s1_code;
  logic             s1_bp;
  logic [VBITS-1:0] s1_vector;
  logic [2:0]       s1_qp;
  logic [10:0]      s1_x;
  logic [10:0]      s1_room;
  logic             s1_top;
  logic             s1_first;
  logic             s1_ok;
  logic [1:0]       s1_tag;

  logic clk_s1;

  odc_clock_gate u_gate_s1 (
    .clk         (root_clk),
    .enable      (unit_enable && group_load),
    .test_enable (scan_en),
    .gclk        (clk_s1)
  );

  always_ff @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_code    <= '0;
      s1_bp      <= 1'b0;
      s1_vector  <= '0;
      s1_qp      <= '0;
      s1_x       <= '0;
      s1_room    <= '0;
      s1_top     <= 1'b0;
      s1_first   <= 1'b0;
      s1_ok      <= 1'b0;
      s1_tag     <= '0;
    end else begin
      s1_code    <= group_code;
      s1_bp      <= group_bp;
      s1_vector  <= group_vector;
      s1_qp      <= group_qp;
      s1_x       <= group_x;
      s1_room    <= group_width - group_x;
      s1_top     <= group_top;
      s1_first   <= group_first;
      s1_ok      <= group_ok;
      s1_tag     <= group_tag;
    end
  end

  // component sequence: Y, Co and Cg in the three cycles after a commit, then their rebuild
  logic [2:0] unpack_run;
  logic [2:0] rebuild_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_run  <= '0;
      rebuild_run <= '0;
    end else if (flush) begin
      unpack_run  <= '0;
      rebuild_run <= '0;
    end else begin
      unpack_run  <= {unpack_run[1:0], group_valid};
      rebuild_run <= {rebuild_run[1:0], unpack_run[2]};
    end
  end

  // Where each component's values start in the group code, and how wide they are, is worked out
  // at the commit and queued, so that the section shifter starts from a register.
  logic [3:0]      mpp_y;
  logic [3:0]      mpp_c;
  logic [6:0]      size_y3;
  logic [6:0]      size_co3;
  logic [2:0][6:0] offset_next;
  logic [2:0][3:0] bits_next;
  logic [2:0][6:0] offset_queue;
  logic [2:0][3:0] bits_queue;

  assign mpp_y = 4'd8 - {1'b0, group_qp};
  assign mpp_c = 4'd9 - {1'b0, group_qp};
  assign size_y3 = 7'd3 * {3'b0, group_size_y};
  assign size_co3 = 7'd3 * {3'b0, group_size_co};

  always_comb begin
    if (group_bp) begin
      offset_next[0] = 7'(HEAD + 4);
      offset_next[1] = 7'(HEAD + 8) + size_y3;
      offset_next[2] = 7'(HEAD + 12) + size_y3 + size_co3;
      bits_next[0]   = group_size_y;
      bits_next[1]   = group_size_co;
      bits_next[2]   = group_size_cg;
    end else begin
      offset_next[0] = 7'd1;
      offset_next[1] = 7'd1 + 7'd3 * {3'b0, mpp_y};
      offset_next[2] = 7'd1 + 7'd3 * ({3'b0, mpp_y} + {3'b0, mpp_c});
      bits_next[0]   = mpp_y;
      bits_next[1]   = mpp_c;
      bits_next[2]   = mpp_c;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_queue <= '0;
      bits_queue   <= '0;
    end else if (group_load) begin
      offset_queue <= offset_next;
      bits_queue   <= bits_next;
    end else begin
      offset_queue <= {7'd0, offset_queue[2:1]};
      bits_queue   <= {4'd0, bits_queue[2:1]};
    end
  end

  // section of the current component
  logic [127:0] code_wide;
  logic [32:0]  section;

  assign code_wide = {s1_code, 48'b0};
  assign section = 33'((code_wide << offset_queue[0]) >> 95);

  logic [2:0]  s2_run;
  logic [32:0] s2_section;
  logic [3:0]  s2_bits;
  logic        s2_bp;
  logic [2:0]  s2_qp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_run <= '0;
    end else begin
      s2_run <= flush ? 3'b0 : unpack_run;
    end
  end

  logic clk_s2;

  odc_clock_gate u_gate_s2 (
    .clk         (root_clk),
    .enable      (unit_enable && (unpack_run != 3'b0)),
    .test_enable (scan_en),
    .gclk        (clk_s2)
  );

  always_ff @(posedge clk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      s2_section <= '0;
      s2_bits    <= '0;
      s2_bp      <= 1'b0;
      s2_qp      <= '0;
    end else begin
      s2_section <= section;
      s2_bits    <= bits_queue[0];
      s2_bp      <= s1_bp;
      s2_qp      <= s1_qp;
    end
  end

  // split into three values (two's complement in BP, unsigned in MPP) and dequantize
  logic signed [11:0] value [3];
  logic signed [11:0] half;
  logic signed [11:0] offset_mpp;
  logic signed [11:0] term_next [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      value[i] = '0;
      for (int k = 1; k <= 11; k++) begin
        if (s2_bits == 4'(k)) begin
          for (int b = 0; b < 12; b++) begin
            if (b < k) begin
              value[i][b] = s2_section[32 - i*k - k + 1 + b];
            end else begin
              value[i][b] = s2_bp && s2_section[32 - i*k];
            end
          end
        end
      end
    end
  end

  assign half = 12'sd1 <<< s2_qp >>> 1;
  assign offset_mpp = s2_run[0] ? half : half - 12'sd256;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      term_next[i] = value[i] <<< s2_qp;
      if (!s2_bp) begin
        term_next[i] = term_next[i] + offset_mpp;
      end
    end
  end

  logic signed [11:0] term [3][3];

  // one gate per component
  logic [2:0] clk_term;

  for (genvar c = 0; c < 3; c++) begin : g_term
    odc_clock_gate u_gate_term (
      .clk         (root_clk),
      .enable      (unit_enable && s2_run[c]),
      .test_enable (scan_en),
      .gclk        (clk_term[c])
    );

    always_ff @(posedge clk_term[c] or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          term[c][i] <= '0;
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          term[c][i] <= term_next[i];
        end
      end
    end
  end

  // above prediction, taken from the window in the last unpacking cycle
  logic [3:0]  edge_low;
  logic [3:0]  edge_high;
  logic [3:0]  slot [3];
  logic [25:0] predicted [3];

  // window slots below edge_low or above edge_high lie outside the line and take the edge pixel
  assign edge_low = (s1_x < 11'(BP_RANGE)) ? 4'(BP_RANGE - s1_x) : 4'd0;
  assign edge_high = (s1_room + 11'(BP_RANGE) - 11'd1 < 11'(SPAN - 1)) ? 4'(s1_room + 11'(BP_RANGE) - 11'd1) : 4'(SPAN - 1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      slot[i] = 4'(i) + 4'(s1_vector) - 4'd1;
      if (slot[i] < edge_low) begin
        slot[i] = edge_low;
      end else if (slot[i] > edge_high) begin
        slot[i] = edge_high;
      end
      predicted[i] = '0;
      for (int j = 0; j < SPAN; j++) begin
        if (slot[i] == 4'(j)) begin
          predicted[i] = above[j];
        end
      end
      if (s1_top) begin
        predicted[i] = MIDPOINT;
      end
    end
  end

  logic [2:0][25:0] s3_above;
  logic             s3_bp;
  logic             s3_left;
  logic             s3_line_start;
  logic [10:0]      s3_x;
  logic             s3_first;
  logic             s3_ok;
  logic [1:0]       s3_tag;

  logic clk_s3;

  odc_clock_gate u_gate_s3 (
    .clk         (root_clk),
    .enable      (unit_enable && unpack_run[2]),
    .test_enable (scan_en),
    .gclk        (clk_s3)
  );

  always_ff @(posedge clk_s3 or negedge rst_n) begin
    if (!rst_n) begin
      s3_above      <= '0;
      s3_bp         <= 1'b0;
      s3_left       <= 1'b0;
      s3_line_start <= 1'b0;
      s3_x          <= '0;
      s3_first      <= 1'b0;
      s3_ok         <= 1'b0;
      s3_tag        <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        s3_above[i] <= predicted[i];
      end
      s3_bp         <= s1_bp;
      s3_left       <= (s1_vector == '0);
      s3_line_start <= (s1_x == 11'd0);
      s3_x          <= s1_x;
      s3_first      <= s1_first;
      s3_ok         <= s1_ok;
      s3_tag        <= s1_tag;
    end
  end

  // rebuild of the current component for the three pixels: the sum, then the clamp to its range
  logic signed [9:0]  previous [3];
  logic signed [9:0]  above_value [3];
  logic signed [9:0]  base [3];
  logic signed [11:0] addend [3];
  logic signed [12:0] sum [3];
  logic [2:0]         clamp_run;
  logic [7:0]         rebuilt_y [3];
  logic [8:0]         rebuilt_co [3];
  logic [8:0]         rebuilt_cg [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (rebuild_run[0]) begin
        previous[i]    = s3_line_start ? 10'sd128 : $signed({2'b0, rebuilt_y[i]});
        above_value[i] = $signed({2'b0, s3_above[i][7:0]});
        addend[i]      = term[0][i];
      end else if (rebuild_run[1]) begin
        previous[i]    = s3_line_start ? 10'sd0 : $signed({rebuilt_co[i][8], rebuilt_co[i]});
        above_value[i] = $signed({s3_above[i][16], s3_above[i][16:8]});
        addend[i]      = term[1][i];
      end else begin
        previous[i]    = s3_line_start ? 10'sd0 : $signed({rebuilt_cg[i][8], rebuilt_cg[i]});
        above_value[i] = $signed({s3_above[i][25], s3_above[i][25:17]});
        addend[i]      = term[2][i];
      end
      if (!s3_bp) begin
        base[i] = 10'sd0;
      end else if (s3_left) begin
        base[i] = previous[i];
      end else begin
        base[i] = above_value[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_run <= '0;
      for (int i = 0; i < 3; i++) begin
        sum[i] <= '0;
      end
    end else begin
      clamp_run <= flush ? 3'b0 : rebuild_run;
      for (int i = 0; i < 3; i++) begin
        sum[i] <= $signed({{3{base[i][9]}}, base[i]}) + $signed({addend[i][11], addend[i]});
      end
    end
  end

  logic clk_rebuilt_y;

  odc_clock_gate u_gate_rebuilt_y (
    .clk         (root_clk),
    .enable      (unit_enable && clamp_run[0]),
    .test_enable (scan_en),
    .gclk        (clk_rebuilt_y)
  );

  always_ff @(posedge clk_rebuilt_y or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        rebuilt_y[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        rebuilt_y[i] <= (sum[i] < 13'sd0) ? 8'd0 : (sum[i] > 13'sd255) ? 8'd255 : sum[i][7:0];
      end
    end
  end

  logic clk_rebuilt_co;

  odc_clock_gate u_gate_rebuilt_co (
    .clk         (root_clk),
    .enable      (unit_enable && clamp_run[1]),
    .test_enable (scan_en),
    .gclk        (clk_rebuilt_co)
  );

  always_ff @(posedge clk_rebuilt_co or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        rebuilt_co[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        rebuilt_co[i] <= (sum[i] < -13'sd255) ? 9'h101 : (sum[i] > 13'sd255) ? 9'h0FF : sum[i][8:0];
      end
    end
  end

  logic clk_rebuilt_cg;

  odc_clock_gate u_gate_rebuilt_cg (
    .clk         (root_clk),
    .enable      (unit_enable && clamp_run[2]),
    .test_enable (scan_en),
    .gclk        (clk_rebuilt_cg)
  );

  always_ff @(posedge clk_rebuilt_cg or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        rebuilt_cg[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        rebuilt_cg[i] <= (sum[i] < -13'sd255) ? 9'h101 : (sum[i] > 13'sd255) ? 9'h0FF : sum[i][8:0];
      end
    end
  end

  logic [10:0] rebuilt_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuilt_valid <= 1'b0;
    end else begin
      rebuilt_valid <= clamp_run[2] && !flush;
    end
  end

  logic clk_rebuilt_x;

  odc_clock_gate u_gate_rebuilt_x (
    .clk         (root_clk),
    .enable      (unit_enable && rebuild_run[2]),
    .test_enable (scan_en),
    .gclk        (clk_rebuilt_x)
  );

  always_ff @(posedge clk_rebuilt_x or negedge rst_n) begin
    if (!rst_n) begin
      rebuilt_x     <= '0;
      rebuilt_first <= 1'b0;
      rebuilt_ok    <= 1'b0;
      rebuilt_tag   <= '0;
    end else begin
      rebuilt_x     <= s3_x;
      rebuilt_first <= s3_first;
      rebuilt_ok    <= s3_ok;
      rebuilt_tag   <= s3_tag;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rebuilt_pixel[i] = {rebuilt_cg[i], rebuilt_co[i], rebuilt_y[i]};
    end
  end

  // line buffer write of the rebuilt group
  assign line_write   = rebuilt_valid && rebuilt_ok && !flush;
  assign line_write_x = rebuilt_x;
  assign line_pixel0  = rebuilt_pixel[0];
  assign line_pixel1  = rebuilt_pixel[1];
  assign line_pixel2  = rebuilt_pixel[2];

endmodule
