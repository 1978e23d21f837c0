// Group engine. A group takes three stages: quantize (qp from the fullness, then
// the residuals against the chosen prediction and the midpoint code), measure and
// decide (sizes, lengths, mode and the reconstruction), and update (fullness and
// the 64-bit phase). The next group may enter quantize in the cycle after update
// and reads the left reference and the fullness straight from these registers, so
// both loops close in three stages. The reconstruction goes to the line buffer
// during update.
module enc_group
  import odc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              root_clk,
  input  logic              unit_enable,
  input  logic              scan_en,
  input  logic              bist_hold,

  input  logic              grp_valid,
  input  logic [VBITS-1:0]  grp_vector,
  input  logic              grp_left,
  input  logic [25:0]       grp_pred [3],
  input  logic [25:0]       grp_orig [3],
  input  logic              grp_first,
  input  logic              grp_line_end,
  input  logic              grp_frame_end,
  input  logic              grp_start,
  input  logic              grp_abort,
  input  logic              grp_region,

  // line buffer write
  output logic              lb_valid,
  output logic [10:0]       lb_x,
  output logic [25:0]       lb_pixel [3],

  // group code, stable for three cycles from upd_valid
  output logic              upd_valid,
  output logic              upd_mode,
  output logic [VBITS-1:0]  upd_vector,
  output logic [10:0]       upd_code [3][3],
  output logic [3:0]        upd_width [3],
  output logic [3:0]        upd_size [3],
  output logic [6:0]        upd_length,
  output logic [5:0]        upd_pad,
  output logic              upd_line_end,
  output logic              upd_frame_end,
  output logic              upd_start,
  output logic              upd_abort,
  output logic              upd_region,
  output logic [13:0]       upd_fullness,
  output logic              active
);

  localparam int BP_FIXED = 1 + VBITS + 12;
  localparam int MPP_LENGTH = 79;

  function automatic logic signed [10:0] component(input logic [25:0] pixel, input int c);
    case (c)
      0:       return {3'b0, pixel[7:0]};
      1:       return {{2{pixel[16]}}, pixel[16:8]};
      default: return {{2{pixel[25]}}, pixel[25:17]};
    endcase
  endfunction

  function automatic logic [3:0] bit_length(input logic [8:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 9; b++) begin
      if (value[b]) begin
        length = 4'(b + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [2:0] quantizer(input logic [13:0] fullness);
    logic [2:0] step;
    step = 3'd0;
    for (int k = 1; k <= QP_MAX; k++) begin
      if (fullness >= 14'(k * FULLNESS_STEP)) begin
        step = 3'(k);
      end
    end
    return step;
  endfunction

  // Block prediction wins when 1 + VBITS + 12 + 3 * sum(s) < 79 - 9 * qp, which is
  // sum(s) < ceil((66 - VBITS - 9 * qp) / 3); the quantize stage looks that bound up
  // so the decision needs no multiply.
  function automatic logic [4:0] size_limit(input logic [2:0] step);
    int room;
    room = MPP_LENGTH - BP_FIXED - 9 * int'(step);
    return (room <= 0) ? 5'd0 : 5'((room + 2) / 3);
  endfunction

  // loop state
  logic [13:0] fullness;
  logic [5:0]  phase;
  logic [25:0] recon [3];

  // quantize
  logic [2:0]  qp;
  logic [25:0] pred [3];
  logic [9:0]  half;
  logic [9:0]  low_mask;

  assign qp       = quantizer(fullness);
  assign half     = 10'((1 << qp) >> 1);
  assign low_mask = 10'((1 << qp) - 1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pred[i] = grp_left ? recon[i] : grp_pred[i];
    end
  end

  // |r| + h as (r xor sign) + h + sign, one adder after the residual
  logic        quant_neg [3][3];
  logic [8:0]  quant_mag [3][3];
  logic [9:0]  quant_step [3][3];
  logic [25:0] mpp_recon [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [10:0] residual;
        logic [9:0]         ones;
        logic [9:0]         rounded;
        residual = component(grp_orig[i], c) - component(pred[i], c);
        ones     = residual[9:0] ^ {10{residual[10]}};
        rounded  = ones + half + {9'b0, residual[10]};
        quant_neg[i][c]  = residual[10];
        quant_mag[i][c]  = 9'(rounded >> qp);
        quant_step[i][c] = rounded & ~low_mask;
      end
    end
  end

  // the midpoint code works on C + 256, which is C with its sign bit inverted
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [7:0] luma;
      logic [8:0] co_offset;
      logic [8:0] cg_offset;
      luma      = (grp_orig[i][7:0] & ~low_mask[7:0]) | half[7:0];
      co_offset = ({~grp_orig[i][16], grp_orig[i][15:8]} & ~low_mask[8:0]) | half[8:0];
      cg_offset = ({~grp_orig[i][25], grp_orig[i][24:17]} & ~low_mask[8:0]) | half[8:0];
      mpp_recon[i] = {~cg_offset[8], cg_offset[7:0], ~co_offset[8], co_offset[7:0], luma};
    end
  end

  logic              q_valid;
  logic              q_start;
  logic              q_abort;
  logic              q_region;
  logic              q_neg [3][3];
  logic [8:0]        q_mag [3][3];
  logic [9:0]        q_step [3][3];
  logic [25:0]       q_pred [3];
  logic [25:0]       q_mpp [3];
  logic [2:0]        q_qp;
  logic [4:0]        q_limit;
  logic [VBITS-1:0]  q_vector;
  logic              q_first;
  logic              q_line_end;
  logic              q_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid  <= 1'b0;
      q_start  <= 1'b0;
      q_abort  <= 1'b0;
      q_region <= 1'b0;
    end else begin
      q_valid  <= grp_valid && !bist_hold;
      q_start  <= grp_start && !bist_hold;
      q_abort  <= grp_abort && !bist_hold;
      q_region <= grp_region;
    end
  end

  logic clk_quantize;

  odc_clock_gate u_gate_quantize (
    .clk         (root_clk),
    .enable      (unit_enable && grp_valid),
    .test_enable (scan_en),
    .gclk        (clk_quantize)
  );

  always_ff @(posedge clk_quantize or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        for (int c = 0; c < 3; c++) begin
          q_neg[i][c]  <= 1'b0;
          q_mag[i][c]  <= '0;
          q_step[i][c] <= '0;
        end
        q_pred[i] <= '0;
        q_mpp[i]  <= '0;
      end
      q_qp        <= '0;
      q_limit     <= '0;
      q_vector    <= '0;
      q_first     <= 1'b0;
      q_line_end  <= 1'b0;
      q_frame_end <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        for (int c = 0; c < 3; c++) begin
          q_neg[i][c]  <= quant_neg[i][c];
          q_mag[i][c]  <= quant_mag[i][c];
          q_step[i][c] <= quant_step[i][c];
        end
        q_pred[i] <= pred[i];
        q_mpp[i]  <= mpp_recon[i];
      end
      q_qp        <= qp;
      q_limit     <= size_limit(qp);
      q_vector    <= grp_vector;
      q_first     <= grp_first;
      q_line_end  <= grp_line_end;
      q_frame_end <= grp_frame_end;
    end
  end

  // measure and decide
  // A negative q = -m is ~(m - 1) in two's complement, so w(q) is the bit length of
  // u = m - 1 (m for q >= 0) plus one, and the size is that of the OR of the three u.
  logic       nonzero [3][3];
  logic       negative [3][3];
  logic [8:0] ones_value [3][3];
  logic [3:0] size [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0] merged;
      logic       any;
      merged = '0;
      any = 1'b0;
      for (int i = 0; i < 3; i++) begin
        nonzero[i][c]    = q_mag[i][c] != 9'd0;
        negative[i][c]   = q_neg[i][c] && nonzero[i][c];
        ones_value[i][c] = negative[i][c] ? q_mag[i][c] - 9'd1 : q_mag[i][c];
        merged = merged | ones_value[i][c];
        any = any || nonzero[i][c];
      end
      size[c] = any ? bit_length(merged) + 4'd1 : 4'd0;
    end
  end

  logic [5:0] size_sum;
  logic [6:0] bp_length;
  logic [6:0] mpp_length;
  logic       choose_bp;

  assign size_sum   = {2'b0, size[0]} + {2'b0, size[1]} + {2'b0, size[2]};
  assign choose_bp  = size_sum < {1'b0, q_limit};
  assign bp_length  = 7'(BP_FIXED) + 7'd3 * {1'b0, size_sum};
  assign mpp_length = 7'(MPP_LENGTH) - 7'd9 * {4'b0, q_qp};

  // reconstruction of block prediction, P + q * 2^qp in one adder
  logic [25:0] bp_recon [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [11:0] sum;
        logic signed [11:0] low;
        logic signed [11:0] high;
        low  = (c == 0) ? 12'sd0 : -12'sd255;
        high = 12'sd255;
        sum  = 12'(component(q_pred[i], c)) + $signed({2'b0, q_step[i][c]} ^ {12{q_neg[i][c]}})
               + $signed({11'b0, q_neg[i][c]});
        if (sum < low) begin
          sum = low;
        end else if (sum > high) begin
          sum = high;
        end
        case (c)
          0:       bp_recon[i][7:0]   = sum[7:0];
          1:       bp_recon[i][16:8]  = sum[8:0];
          default: bp_recon[i][25:17] = sum[8:0];
        endcase
      end
    end
  end

  // code values: signed q for block prediction, the midpoint q otherwise
  logic [10:0] code_value [3][3];
  logic [3:0]  field_width [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < 3; c++) begin
        logic [8:0] offset;
        case (c)
          0:       offset = {1'b0, q_mpp[i][7:0]};
          1:       offset = {~q_mpp[i][16], q_mpp[i][15:8]};
          default: offset = {~q_mpp[i][25], q_mpp[i][24:17]};
        endcase
        code_value[i][c] = choose_bp ? {2'b0, ones_value[i][c]} ^ {11{negative[i][c]}}
                                     : {2'b0, offset >> q_qp};
      end
    end
    field_width[0] = choose_bp ? size[0] : 4'd8 - {1'b0, q_qp};
    field_width[1] = choose_bp ? size[1] : 4'd9 - {1'b0, q_qp};
    field_width[2] = choose_bp ? size[2] : 4'd9 - {1'b0, q_qp};
  end

  logic              d_valid;
  logic              d_start;
  logic              d_abort;
  logic              d_region;
  logic              d_mode;
  logic [6:0]        d_length;
  logic [VBITS-1:0]  d_vector;
  logic              d_line_end;
  logic              d_frame_end;
  logic [10:0]       d_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid  <= 1'b0;
      d_start  <= 1'b0;
      d_abort  <= 1'b0;
      d_region <= 1'b0;
    end else begin
      d_valid  <= q_valid && !bist_hold;
      d_start  <= q_start && !bist_hold;
      d_abort  <= q_abort && !bist_hold;
      d_region <= q_region;
    end
  end

  logic clk_decide;

  odc_clock_gate u_gate_decide (
    .clk         (root_clk),
    .enable      (unit_enable && q_valid),
    .test_enable (scan_en),
    .gclk        (clk_decide)
  );

  always_ff @(posedge clk_decide or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        recon[i] <= '0;
        for (int c = 0; c < 3; c++) begin
          upd_code[i][c] <= '0;
        end
      end
      for (int c = 0; c < 3; c++) begin
        upd_width[c] <= '0;
        upd_size[c]  <= '0;
      end
      d_mode      <= 1'b0;
      d_length    <= '0;
      d_vector    <= '0;
      d_line_end  <= 1'b0;
      d_frame_end <= 1'b0;
      d_x         <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        recon[i] <= choose_bp ? bp_recon[i] : q_mpp[i];
        for (int c = 0; c < 3; c++) begin
          upd_code[i][c] <= code_value[i][c];
        end
      end
      for (int c = 0; c < 3; c++) begin
        upd_width[c] <= field_width[c];
        upd_size[c]  <= size[c];
      end
      d_mode      <= choose_bp;
      d_length    <= choose_bp ? bp_length : mpp_length;
      d_vector    <= q_vector;
      d_line_end  <= q_line_end;
      d_frame_end <= q_frame_end;
      d_x         <= q_first ? 11'd0 : d_x + 11'd3;
    end
  end

  // Update; the floor at 0 can only act before the line and frame charges are added.
  // A cut frame pays the padding of its last line and the next header word, like a
  // frame end. The charge is taken while the abort is in the quantize stage, because
  // the next frame's first group can enter quantize, and its header leave, one cycle
  // later, and both must see it. A group updating in that cycle is the last one
  // before the cut and takes the charge with its own.
  logic               ends_line;
  logic               ends_frame;
  logic [5:0]         next_phase;
  logic [5:0]         pad;
  logic [6:0]         charge;
  logic signed [14:0] delta;
  logic [14:0]        charged;
  logic [13:0]        next_fullness;
  logic [14:0]        cut_charged;
  logic [13:0]        cut_fullness;

  assign ends_line  = d_line_end || q_abort;
  assign ends_frame = d_frame_end || q_abort;
  assign next_phase = phase + d_length[5:0];
  assign pad        = d_line_end ? 6'd0 - next_phase : 6'd0;
  assign charge     = (ends_line ? {1'b0, 6'd0 - next_phase} : 7'd0)
                      + (ends_frame ? 7'(HEADER_BITS) : 7'd0);
  assign delta      = $signed({1'b0, fullness}) + $signed({8'b0, d_length}) - 15'(BITS_PER_GROUP);
  assign charged    = delta + {8'b0, charge};

  always_comb begin
    if (delta[14]) begin
      next_fullness = {7'b0, charge};
    end else if (charged > 15'(FULLNESS_MAX)) begin
      next_fullness = 14'(FULLNESS_MAX);
    end else begin
      next_fullness = charged[13:0];
    end
  end

  // a cut with no group updating in its cycle
  assign cut_charged  = {1'b0, fullness} + {9'b0, 6'd0 - phase} + 15'(HEADER_BITS);
  assign cut_fullness = (cut_charged > 15'(FULLNESS_MAX)) ? 14'(FULLNESS_MAX) : cut_charged[13:0];

  // Fullness stays on the unit clock. Its reset value (64) is not zero, and a
  // simulation that starts in reset with no falling edge on rst_n loads it only
  // from clock edges in reset, which a gate enabled by bist_hold || d_valid blocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fullness <= 14'(FULLNESS_RESET);
      phase    <= '0;
    end else if (bist_hold) begin
      fullness <= 14'(FULLNESS_RESET);
      phase    <= '0;
    end else if (d_valid) begin
      fullness <= next_fullness;
      phase    <= ends_line ? 6'd0 : next_phase;
    end else if (q_abort) begin
      fullness <= cut_fullness;
      phase    <= '0;
    end
  end

  assign lb_valid = d_valid && !bist_hold;
  assign lb_x     = d_x;
  assign lb_pixel = recon;

  assign upd_valid     = d_valid;
  assign upd_mode      = d_mode;
  assign upd_vector    = d_vector;
  assign upd_length    = d_length;
  assign upd_pad       = pad;
  assign upd_line_end  = d_line_end;
  assign upd_frame_end = d_frame_end;
  assign upd_start     = d_start;
  assign upd_abort     = d_abort;
  assign upd_region    = d_region;
  assign upd_fullness  = fullness;

  assign active = grp_valid || grp_start || grp_abort || q_valid || q_start || q_abort
                  || d_valid || d_start || d_abort;

endmodule
