// Input registers and framing. The pixel pins go straight into the stage-1
// registers, whose outputs also feed the overdrive unit. Framing follows x and y
// through each accepted frame, flags misplaced sol and sof, and hands every
// accepted pixel to the colour transform with its position flags and the
// line-buffer read that runs READ_AHEAD pixels ahead of it.
module enc_framing
  import odc_pkg::*;
#(
  parameter int READ_AHEAD = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic [23:0] pix_in_data,

  input  logic        ctrl_enable,
  input  logic [10:0] frame_width,
  input  logic [9:0]  frame_height,
  input  logic        bist_hold,

  // stage 1 toward the overdrive unit
  output logic        s1_valid,
  output logic        s1_sof,
  output logic        s1_sol,
  output logic [23:0] s1_data,
  output logic        s1_in_frame,
  output logic [1:0]  s1_frame_tag,

  // stage 2 toward the colour transform
  output logic        px_valid,
  output logic [23:0] px_rgb,
  output logic        px_start,
  output logic        px_abort,
  output logic        px_region,
  output logic [1:0]  px_phase,
  output logic        px_head,
  output logic        px_eol,
  output logic        px_line0,
  output logic        px_last_line,
  output logic        px_wrap,
  output logic [2:0]  px_prefix,

  // line-buffer read
  output logic        rd_valid,
  output logic [10:0] rd_x,

  // frame events
  output logic        frame_start,
  output logic        frame_start_region,
  output logic [1:0]  frame_start_tag,
  output logic [10:0] frame_start_width,
  output logic [9:0]  frame_start_height,
  output logic [9:0]  region_height [2],
  output logic        ev_framing,
  output logic [15:0] frame_count,
  output logic        active
);

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_sol   <= 1'b0;
      s1_data  <= '0;
    end else begin
      s1_valid <= pix_in_valid;
      s1_sof   <= pix_in_sof;
      s1_sol   <= pix_in_sol;
      s1_data  <= pix_in_data;
    end
  end

  // frame state, describing the next pixel of the frame; the flags are kept
  // ready so that an accepted sof only selects between two sets of values
  logic        in_frame;
  logic [10:0] next_x;
  logic [10:0] next_ahead;
  logic [10:0] next_rem;
  logic [1:0]  next_phase;
  logic        next_line0;
  logic [9:0]  next_lines_left;
  logic        next_eol;
  logic        next_last_line;
  logic        next_wrap;
  logic        next_head;
  logic [10:0] width_less_one;
  logic [1:0]  next_tag;
  logic [1:0]  frame_tag;

  // decisions on the pixel in stage 1
  logic sof_seen;
  logic accept;
  logic continuing;
  logic sol_bad;
  logic encode;
  logic abort;

  assign sof_seen   = s1_valid && s1_sof;
  // a sof without sol still starts the frame, and is reported as a framing error
  assign accept     = sof_seen && ctrl_enable && !bist_hold;
  assign continuing = s1_valid && !s1_sof && in_frame && !bist_hold;
  assign sol_bad    = continuing && (s1_sol != (next_x == 11'd0));
  assign encode     = accept || (continuing && !sol_bad);
  assign abort      = !bist_hold && ((sof_seen && in_frame) || sol_bad);

  assign s1_in_frame  = encode;
  assign s1_frame_tag = accept ? next_tag : frame_tag;

  // position of the pixel in stage 1 (a frame is at least three pixels wide)
  logic [10:0] pixel_x;
  logic [1:0]  pixel_phase;
  logic        pixel_line0;
  logic        pixel_eol;
  logic        pixel_last_line;
  logic        pixel_wrap;
  logic        pixel_head;
  logic [10:0] pixel_read;

  assign pixel_x          = accept ? 11'd0 : next_x;
  assign pixel_phase      = accept ? 2'd0 : next_phase;
  assign pixel_line0      = accept ? 1'b1 : next_line0;
  assign pixel_eol        = accept ? 1'b0 : next_eol;
  assign pixel_last_line  = accept ? (frame_height == 10'd1) : next_last_line;
  assign pixel_wrap       = accept ? 1'b0 : next_wrap;
  assign pixel_head       = accept ? 1'b1 : next_head;
  assign pixel_read       = pixel_wrap ? 11'(READ_AHEAD - 1) - next_rem
                                       : (accept ? 11'(READ_AHEAD) : next_ahead);

  // the next pixel's position, from the accepted sof or from the registers
  logic [10:0] rem_after;
  logic [9:0]  lines_after;

  assign rem_after   = accept ? frame_width - 11'd2 : (next_eol ? width_less_one : next_rem - 11'd1);
  assign lines_after = accept ? frame_height - 10'd1
                              : (next_eol ? next_lines_left - 10'd1 : next_lines_left);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (bist_hold) begin
      in_frame <= 1'b0;
    end else if (encode) begin
      in_frame <= !(pixel_eol && pixel_last_line);
    end else if (sof_seen || sol_bad) begin
      in_frame <= 1'b0;
    end
  end

  // Frame state and stage 2 load on every accepted pixel. Neither encode nor
  // accept is ever set during bist_hold, so their gates need no hold term.
  logic clk_pixel;

  odc_clock_gate u_gate_pixel (
    .clk         (root_clk),
    .enable      (unit_enable && encode),
    .test_enable (scan_en),
    .gclk        (clk_pixel)
  );

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      next_x          <= '0;
      next_ahead      <= '0;
      next_rem        <= '0;
      next_phase      <= '0;
      next_line0      <= 1'b0;
      next_lines_left <= '0;
      next_eol        <= 1'b0;
      next_last_line  <= 1'b0;
      next_wrap       <= 1'b0;
      next_head       <= 1'b0;
    end else begin
      next_x          <= pixel_eol ? 11'd0 : pixel_x + 11'd1;
      next_ahead      <= pixel_eol ? 11'(READ_AHEAD) : (accept ? 11'(READ_AHEAD + 1) : next_ahead + 11'd1);
      next_rem        <= rem_after;
      next_phase      <= (pixel_eol || pixel_phase == 2'd2) ? 2'd0 : pixel_phase + 2'd1;
      next_line0      <= pixel_line0 && !pixel_eol;
      next_lines_left <= lines_after;
      next_eol        <= rem_after == 11'd0;
      next_last_line  <= lines_after == 10'd0;
      next_wrap       <= rem_after < 11'(READ_AHEAD);
      next_head       <= pixel_eol || pixel_x < 11'd2;
    end
  end

  // frame numbers and geometry, latched at an accepted sof
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
    end else if (bist_hold) begin
      next_tag <= '0;
    end else if (accept) begin
      next_tag <= next_tag + 2'd1;
    end
  end

  logic clk_frame;

  odc_clock_gate u_gate_frame (
    .clk         (root_clk),
    .enable      (unit_enable && accept),
    .test_enable (scan_en),
    .gclk        (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      width_less_one     <= '0;
      frame_tag          <= '0;
      frame_count        <= '0;
      frame_start_width  <= 11'(RESET_WIDTH);
      frame_start_height <= 10'(RESET_HEIGHT);
      frame_start_region <= 1'b0;
      frame_start_tag    <= '0;
    end else begin
      width_less_one     <= frame_width - 11'd1;
      frame_tag          <= next_tag;
      frame_count        <= frame_count + 16'd1;
      frame_start_width  <= frame_width;
      frame_start_height <= frame_height;
      frame_start_region <= next_tag[0];
      frame_start_tag    <= next_tag;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_region
    logic clk_region_height;

    odc_clock_gate u_gate_region_height (
      .clk         (root_clk),
      .enable      (unit_enable && accept && next_tag[0] == 1'(r)),
      .test_enable (scan_en),
      .gclk        (clk_region_height)
    );

    always_ff @(posedge clk_region_height or negedge rst_n) begin
      if (!rst_n) begin
        region_height[r] <= 10'(RESET_HEIGHT);
      end else begin
        region_height[r] <= frame_height;
      end
    end
  end

  // pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      ev_framing  <= 1'b0;
    end else begin
      frame_start <= accept;
      ev_framing  <= !bist_hold && ((sof_seen && (in_frame || !s1_sol)) || sol_bad);
    end
  end

  // stage 2: accepted pixel, tokens and the line-buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_start <= 1'b0;
      px_abort <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      px_valid <= encode;
      px_start <= accept;
      px_abort <= abort;
      rd_valid <= encode && (pixel_wrap ? !pixel_last_line : !pixel_line0);
    end
  end

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      px_region    <= 1'b0;
      px_phase     <= '0;
      px_head      <= 1'b0;
      px_eol       <= 1'b0;
      px_line0     <= 1'b0;
      px_last_line <= 1'b0;
      px_wrap      <= 1'b0;
      px_prefix    <= '0;
      rd_x         <= '0;
      px_rgb       <= '0;
    end else begin
      px_region    <= accept ? next_tag[0] : frame_tag[0];
      px_phase     <= pixel_phase;
      px_head      <= pixel_head;
      px_eol       <= pixel_eol;
      px_line0     <= pixel_line0;
      px_last_line <= pixel_last_line;
      px_wrap      <= pixel_wrap;
      px_prefix    <= 3'(READ_AHEAD - 1) - next_rem[2:0];
      rd_x         <= pixel_read;
      px_rgb       <= s1_data;
    end
  end

  assign active = s1_valid || px_valid || px_abort || frame_start || ev_framing;

endmodule
