// Group code writer. A group's code is built over the three cycles after its
// update, one component a cycle, while the engine holds the values steady; the
// finished code goes to the packer right-aligned with its length. Frame start
// and abort markers take the same three-cycle path, so order is kept.
module enc_code
  import odc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              root_clk,
  input  logic              unit_enable,
  input  logic              scan_en,
  input  logic              bist_hold,

  input  logic              upd_valid,
  input  logic              upd_mode,
  input  logic [VBITS-1:0]  upd_vector,
  input  logic [10:0]       upd_code [3][3],
  input  logic [3:0]        upd_width [3],
  input  logic [3:0]        upd_size [3],
  input  logic [6:0]        upd_length,
  input  logic [5:0]        upd_pad,
  input  logic              upd_line_end,
  input  logic              upd_frame_end,
  input  logic              upd_start,
  input  logic              upd_abort,
  input  logic              upd_region,
  input  logic [13:0]       upd_fullness,

  output logic              item_valid,
  output logic              item_group,
  output logic              item_start,
  output logic              item_abort,
  output logic [79:0]       item_code,
  output logic [6:0]        item_length,
  output logic [5:0]        item_pad,
  output logic              item_line_end,
  output logic              item_frame_end,
  output logic              item_region,
  output logic              active
);

  // steps of the group in flight
  logic step1;
  logic step2;
  logic step3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
    end else begin
      step1 <= upd_valid && !bist_hold;
      step2 <= step1 && !bist_hold;
      step3 <= step2 && !bist_hold;
    end
  end

  // one component's fields, right-aligned: size (block prediction only) and three values
  logic [1:0]  component;
  logic [3:0]  width;
  logic [10:0] mask;
  logic [36:0] chunk;
  logic [5:0]  chunk_length;

  assign component = upd_valid ? 2'd0 : step1 ? 2'd1 : 2'd2;
  assign width     = upd_width[component];
  assign mask      = 11'((1 << width) - 1);

  // the three values sit at w, 2w and 3w, each placed by its own shifter
  always_comb begin
    logic [5:0] double_width;
    logic [5:0] triple_width;
    double_width = {1'b0, width, 1'b0};
    triple_width = double_width + {2'b0, width};
    chunk = (37'(upd_mode ? upd_size[component] : 4'd0) << triple_width)
            | (37'(upd_code[0][component] & mask) << double_width)
            | (37'(upd_code[1][component] & mask) << width)
            | 37'(upd_code[2][component] & mask);
    chunk_length = triple_width + (upd_mode ? 6'd4 : 6'd0);
  end

  logic [36:0] chunk_reg;
  logic [5:0]  chunk_length_reg;
  logic [79:0] code;
  logic [79:0] code_next;

  logic clk_chunk;

  odc_clock_gate u_gate_chunk (
    .clk         (root_clk),
    .enable      (unit_enable && (upd_valid || step1 || step2)),
    .test_enable (scan_en),
    .gclk        (clk_chunk)
  );

  always_ff @(posedge clk_chunk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_reg        <= '0;
      chunk_length_reg <= '0;
    end else begin
      chunk_reg        <= chunk;
      chunk_length_reg <= chunk_length;
    end
  end

  // leader, length, padding and line flags of the group, taken at its update
  logic clk_update;

  odc_clock_gate u_gate_update (
    .clk         (root_clk),
    .enable      (unit_enable && upd_valid),
    .test_enable (scan_en),
    .gclk        (clk_update)
  );

  // the first step starts from the leader: 1 and the vector, or a single 0
  logic [VBITS:0] leader;

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      leader <= '0;
    end else begin
      leader <= upd_mode ? {1'b1, upd_vector} : '0;
    end
  end

  assign code_next = ((step1 ? 80'(leader) : code) << chunk_length_reg) | 80'(chunk_reg);

  logic clk_code;

  odc_clock_gate u_gate_code (
    .clk         (root_clk),
    .enable      (unit_enable && (step1 || step2)),
    .test_enable (scan_en),
    .gclk        (clk_code)
  );

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= code_next;
    end
  end

  // length, padding and line flags of the group
  logic [6:0] length;
  logic [5:0] pad;
  logic       line_end;
  logic       frame_end;

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      length    <= '0;
      pad       <= '0;
      line_end  <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      length    <= upd_length;
      pad       <= upd_pad;
      line_end  <= upd_line_end;
      frame_end <= upd_frame_end;
    end
  end

  // markers wait three cycles like a group
  logic        marker_start [3];
  logic        marker_abort [3];
  logic        marker_region [3];
  logic [13:0] marker_fullness [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        marker_start[s]    <= 1'b0;
        marker_abort[s]    <= 1'b0;
        marker_region[s]   <= 1'b0;
        marker_fullness[s] <= '0;
      end
    end else begin
      marker_start[0]    <= upd_start && !bist_hold;
      marker_abort[0]    <= upd_abort && !bist_hold;
      marker_region[0]   <= upd_region;
      marker_fullness[0] <= upd_fullness;
      for (int s = 1; s < 3; s++) begin
        marker_start[s]    <= marker_start[s-1] && !bist_hold;
        marker_abort[s]    <= marker_abort[s-1] && !bist_hold;
        marker_region[s]   <= marker_region[s-1];
        marker_fullness[s] <= marker_fullness[s-1];
      end
    end
  end

  // to the packer; a frame start carries the header word, F in its low bits
  assign item_valid     = step3 || marker_start[2] || marker_abort[2];
  assign item_group     = step3;
  assign item_start     = marker_start[2];
  assign item_abort     = marker_abort[2];
  assign item_code      = step3 ? code_next : 80'(marker_fullness[2]);
  assign item_length    = step3 ? length : 7'(HEADER_BITS);
  assign item_pad       = step3 ? pad : 6'd0;
  assign item_line_end  = step3 && line_end;
  assign item_frame_end = step3 && frame_end;
  assign item_region    = marker_region[2];

  assign active = upd_valid || step1 || step2 || step3 || upd_start || upd_abort
                  || marker_start[0] || marker_start[1] || marker_start[2]
                  || marker_abort[0] || marker_abort[1] || marker_abort[2];

endmodule
