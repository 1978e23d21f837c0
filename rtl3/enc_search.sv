// Block-prediction search, one group ahead of the group engine. Each pixel is
// compared with every candidate's source as it arrives: the original pixel three
// places to the left for v = 0, and for the others a window of the reconstructed
// line above that moves one pixel per pixel. The window is refilled at each line
// end from reads made over the last pixels of the line, and repeats its end pixels
// where a candidate falls outside the line. Sums and the minimum take four stages.
module enc_search
  import odc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              root_clk,
  input  logic              unit_enable,
  input  logic              scan_en,
  input  logic              bist_hold,

  input  logic              yc_valid,
  input  logic [7:0]        yc_y,
  input  logic signed [8:0] yc_co,
  input  logic signed [8:0] yc_cg,
  input  logic              yc_start,
  input  logic              yc_abort,
  input  logic [10:0]       yc_flags,

  input  logic [25:0]       rd_pixel,

  output logic              grp_valid,
  output logic [VBITS-1:0]  grp_vector,
  output logic              grp_left,
  output logic [25:0]       grp_pred [3],
  output logic [25:0]       grp_orig [3],
  output logic              grp_first,
  output logic              grp_line_end,
  output logic              grp_frame_end,
  output logic              grp_start,
  output logic              grp_abort,
  output logic              grp_region,
  output logic              active
);

  localparam int OFFSET_MIN = -BP_RANGE;
  localparam int OFFSET_MAX = BP_VECTORS - 2 - BP_RANGE;
  localparam int READ_AHEAD = OFFSET_MAX + 1;
  localparam int WINDOW = BP_VECTORS + 1;
  localparam int FINALISTS = (BP_VECTORS + 3) / 4;
  localparam logic [25:0] MIDPOINT = {9'd0, 9'd0, 8'd128};

  // pixel flags
  logic       flag_region;
  logic [1:0] flag_phase;
  logic       flag_head;
  logic       flag_eol;
  logic       flag_line0;
  logic       flag_last_line;
  logic       flag_wrap;
  logic [2:0] flag_prefix;

  assign {flag_region, flag_phase, flag_head, flag_eol, flag_line0, flag_last_line,
          flag_wrap, flag_prefix} = yc_flags;

  logic [25:0] current;
  assign current = {yc_cg, yc_co, yc_y};

  // window of the line above, earlier originals and the next line's first pixels
  logic [25:0] window [WINDOW];
  logic [25:0] history [3];
  logic [25:0] prefix [READ_AHEAD-1];

  // window, history and pixel costs load on every pixel
  logic clk_pixel;

  odc_clock_gate u_gate_pixel (
    .clk         (root_clk),
    .enable      (unit_enable && yc_valid),
    .test_enable (scan_en),
    .gclk        (clk_pixel)
  );

  // At a line end the window is loaded for the next line's first pixel: the
  // positions left of the line repeat its pixel 0, and the last position is the
  // read that arrives in this very cycle.
  for (genvar j = 0; j < WINDOW; j++) begin : g_window
    localparam int POSITION = OFFSET_MIN - 2 + j;
    localparam int PREFIX = (POSITION < 0) ? 0 : (POSITION < READ_AHEAD - 1) ? POSITION : 0;

    logic [25:0] line_start;
    logic [25:0] shift_in;

    if (POSITION == READ_AHEAD - 1) begin : g_read
      assign line_start = rd_pixel;
    end else begin : g_prefix
      assign line_start = prefix[PREFIX];
    end

    if (j == WINDOW - 1) begin : g_newest
      assign shift_in = flag_wrap ? window[j] : rd_pixel;
    end else begin : g_older
      assign shift_in = window[j+1];
    end

    always_ff @(posedge clk_pixel or negedge rst_n) begin
      if (!rst_n) begin
        window[j] <= '0;
      end else begin
        window[j] <= flag_eol ? line_start : shift_in;
      end
    end
  end

  for (genvar j = 0; j < READ_AHEAD - 1; j++) begin : g_prefix_entry
    logic clk_prefix;

    odc_clock_gate u_gate_prefix (
      .clk         (root_clk),
      .enable      (unit_enable && yc_valid && flag_wrap && !flag_eol && flag_prefix == 3'(j)),
      .test_enable (scan_en),
      .gclk        (clk_prefix)
    );

    always_ff @(posedge clk_prefix or negedge rst_n) begin
      if (!rst_n) begin
        prefix[j] <= '0;
      end else begin
        prefix[j] <= rd_pixel;
      end
    end
  end

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= current;
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  // candidate sources
  logic [25:0] source [BP_VECTORS];

  always_comb begin
    source[0] = flag_head ? MIDPOINT : history[2];
    for (int v = 1; v < BP_VECTORS; v++) begin
      source[v] = flag_line0 ? MIDPOINT : window[v+1];
    end
  end

  // |a - b| is taken as the one's complement (d xor sign) here, and the three sign
  // bits are added into the sum below
  function automatic logic [9:0] distance(input logic signed [9:0] a, input logic signed [9:0] b);
    logic signed [9:0] difference;
    difference = a - b;
    return {difference[9], difference[8:0] ^ {9{difference[9]}}};
  endfunction

  // group snapshot at the third pixel: the whole window, the originals and the flags
  logic [25:0] snap_above [WINDOW];
  logic [25:0] snap_orig [3];
  logic        snap_first;
  logic        snap_line_end;
  logic        snap_frame_end;

  logic clk_snap;

  odc_clock_gate u_gate_snap (
    .clk         (root_clk),
    .enable      (unit_enable && yc_valid && flag_phase == 2'd2),
    .test_enable (scan_en),
    .gclk        (clk_snap)
  );

  always_ff @(posedge clk_snap or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < WINDOW; j++) begin
        snap_above[j] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        snap_orig[i] <= '0;
      end
      snap_first     <= 1'b0;
      snap_line_end  <= 1'b0;
      snap_frame_end <= 1'b0;
    end else begin
      for (int j = 0; j < WINDOW; j++) begin
        snap_above[j] <= flag_line0 ? MIDPOINT : window[j];
      end
      snap_orig[0]   <= history[1];
      snap_orig[1]   <= history[0];
      snap_orig[2]   <= current;
      snap_first     <= flag_head;
      snap_line_end  <= flag_eol;
      snap_frame_end <= flag_eol && flag_last_line;
    end
  end

  // pixel cost per candidate, then the group cost over the three pixels
  logic [10:0] pixel_cost [BP_VECTORS];
  logic        pixel_valid;
  logic [1:0]  pixel_phase;
  logic        pixel_start;
  logic        pixel_abort;
  logic        pixel_region;

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < BP_VECTORS; v++) begin
        pixel_cost[v] <= '0;
      end
      pixel_phase <= '0;
    end else begin
      for (int v = 0; v < BP_VECTORS; v++) begin
        logic [9:0] luma;
        logic [9:0] co;
        logic [9:0] cg;
        luma = distance({2'b0, current[7:0]}, {2'b0, source[v][7:0]});
        co   = distance({current[16], current[16:8]}, {source[v][16], source[v][16:8]});
        cg   = distance({current[25], current[25:17]}, {source[v][25], source[v][25:17]});
        pixel_cost[v] <= {2'b0, luma[8:0]} + {2'b0, co[8:0]} + {2'b0, cg[8:0]}
                         + 11'(luma[9]) + 11'(co[9]) + 11'(cg[9]);
      end
      pixel_phase <= flag_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid  <= 1'b0;
      pixel_start  <= 1'b0;
      pixel_abort  <= 1'b0;
      pixel_region <= 1'b0;
    end else begin
      pixel_valid  <= yc_valid && !bist_hold;
      pixel_start  <= yc_start && !bist_hold;
      pixel_abort  <= yc_abort && !bist_hold;
      pixel_region <= flag_region;
    end
  end

  logic [11:0] cost [BP_VECTORS];
  logic        cost_done;
  logic        cost_start;
  logic        cost_abort;
  logic        cost_region;

  logic clk_cost;

  odc_clock_gate u_gate_cost (
    .clk         (root_clk),
    .enable      (unit_enable && pixel_valid),
    .test_enable (scan_en),
    .gclk        (clk_cost)
  );

  always_ff @(posedge clk_cost or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < BP_VECTORS; v++) begin
        cost[v] <= '0;
      end
    end else begin
      for (int v = 0; v < BP_VECTORS; v++) begin
        cost[v] <= ((pixel_phase == 2'd0) ? 12'd0 : cost[v]) + {1'b0, pixel_cost[v]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_done   <= 1'b0;
      cost_start  <= 1'b0;
      cost_abort  <= 1'b0;
      cost_region <= 1'b0;
    end else begin
      cost_done   <= pixel_valid && pixel_phase == 2'd2 && !bist_hold;
      cost_start  <= pixel_start && !bist_hold;
      cost_abort  <= pixel_abort && !bist_hold;
      cost_region <= pixel_region;
    end
  end

  // minimum, first among groups of four
  logic [11:0]      final_cost [FINALISTS];
  logic [VBITS-1:0] final_vector [FINALISTS];
  logic             final_done;
  logic             final_start;
  logic             final_abort;
  logic             final_region;

  logic [11:0]      pair_cost [2*FINALISTS];
  logic [VBITS-1:0] pair_vector [2*FINALISTS];
  logic [11:0]      four_cost [FINALISTS];
  logic [VBITS-1:0] four_vector [FINALISTS];

  // a tie keeps the lower vector
  for (genvar p = 0; p < 2 * FINALISTS; p++) begin : g_pair
    if (2 * p >= BP_VECTORS) begin : g_none
      assign pair_cost[p] = '1;
      assign pair_vector[p] = '0;
    end else if (2 * p + 1 >= BP_VECTORS) begin : g_single
      assign pair_cost[p] = cost[2*p];
      assign pair_vector[p] = VBITS'(2 * p);
    end else begin : g_compare
      logic right;
      assign right = cost[2*p+1] < cost[2*p];
      assign pair_cost[p] = right ? cost[2*p+1] : cost[2*p];
      assign pair_vector[p] = right ? VBITS'(2 * p + 1) : VBITS'(2 * p);
    end
  end

  for (genvar f = 0; f < FINALISTS; f++) begin : g_four
    logic right;
    assign right = pair_cost[2*f+1] < pair_cost[2*f];
    assign four_cost[f] = right ? pair_cost[2*f+1] : pair_cost[2*f];
    assign four_vector[f] = right ? pair_vector[2*f+1] : pair_vector[2*f];
  end

  logic clk_final;

  odc_clock_gate u_gate_final (
    .clk         (root_clk),
    .enable      (unit_enable && cost_done),
    .test_enable (scan_en),
    .gclk        (clk_final)
  );

  always_ff @(posedge clk_final or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FINALISTS; f++) begin
        final_cost[f] <= '0;
        final_vector[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FINALISTS; f++) begin
        final_cost[f] <= four_cost[f];
        final_vector[f] <= four_vector[f];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_done   <= 1'b0;
      final_start  <= 1'b0;
      final_abort  <= 1'b0;
      final_region <= 1'b0;
    end else begin
      final_done   <= cost_done && !bist_hold;
      final_start  <= cost_start && !bist_hold;
      final_abort  <= cost_abort && !bist_hold;
      final_region <= cost_region;
    end
  end

  // winner and its prediction from the snapshot
  logic [11:0]      best_cost;
  logic [VBITS-1:0] best_vector;

  always_comb begin
    best_cost = final_cost[0];
    best_vector = final_vector[0];
    for (int f = 1; f < FINALISTS; f++) begin
      if (final_cost[f] < best_cost) begin
        best_cost = final_cost[f];
        best_vector = final_vector[f];
      end
    end
  end

  logic [25:0] best_pred [3];

  // the left candidate's prediction is the engine's own reconstruction, or the
  // midpoint at the start of a line
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      best_pred[i] = MIDPOINT;
      for (int v = 1; v < BP_VECTORS; v++) begin
        if (best_vector == VBITS'(v)) begin
          best_pred[i] = snap_above[v-1+i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid  <= 1'b0;
      grp_start  <= 1'b0;
      grp_abort  <= 1'b0;
      grp_region <= 1'b0;
    end else begin
      grp_valid  <= final_done && !bist_hold;
      grp_start  <= final_start && !bist_hold;
      grp_abort  <= final_abort && !bist_hold;
      grp_region <= final_region;
    end
  end

  logic clk_group;

  odc_clock_gate u_gate_group (
    .clk         (root_clk),
    .enable      (unit_enable && final_done),
    .test_enable (scan_en),
    .gclk        (clk_group)
  );

  always_ff @(posedge clk_group or negedge rst_n) begin
    if (!rst_n) begin
      grp_vector    <= '0;
      grp_left      <= 1'b0;
      grp_first     <= 1'b0;
      grp_line_end  <= 1'b0;
      grp_frame_end <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        grp_pred[i] <= '0;
        grp_orig[i] <= '0;
      end
    end else begin
      grp_vector    <= best_vector;
      grp_left      <= best_vector == '0 && !snap_first;
      grp_first     <= snap_first;
      grp_line_end  <= snap_line_end;
      grp_frame_end <= snap_frame_end;
      for (int i = 0; i < 3; i++) begin
        grp_pred[i] <= best_pred[i];
        grp_orig[i] <= snap_orig[i];
      end
    end
  end

  assign active = yc_valid || yc_start || yc_abort || pixel_valid || pixel_start || pixel_abort
                  || cost_done || cost_start || cost_abort || final_done || final_start || final_abort || grp_valid
                  || grp_start || grp_abort;

  logic unused;
  assign unused = ^{best_cost};

endmodule
