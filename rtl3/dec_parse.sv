// Group code parser and frame sequencing of the decoder.
// One group takes three cycles: stage A decodes mode, vector and sizes from the aligned window,
// stage B takes the code length with the current quantizer and commits the group (bit position and
// fullness), and stage C aligns the window to the next group and handles line and frame ends.
// Pointer entries are fetched one line ahead, so a line start costs no cycle. A line whose entry is
// invalid, or starts at another word than ours, ends the frame: its groups go out marked invalid
// and the rest of its words are skipped up to the frame total.
module dec_parse
  import odc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   root_clk,
  input  logic                   unit_enable,
  input  logic                   scan_en,
  input  logic                   clear,

  // overdrive unit
  input  logic                   od_frame_sof,
  input  logic [1:0]             od_frame_tag,
  input  logic                   od_frame_restart,
  input  logic                   od_starved,
  output logic                   restart,
  output logic [1:0]             restart_frame,

  // region state
  input  logic [1:0][1:0]        region_tag,
  input  logic [1:0]             region_live,
  input  logic [1:0][9:0]        region_lines,
  input  logic [1:0]             region_done,
  input  logic [1:0][19:0]       region_total,
  input  logic [1:0][10:0]       region_width,
  input  logic [1:0][9:0]        region_height,

  // pointer table
  output logic                   ptr_req,
  output logic                   ptr_region,
  output logic [9:0]             ptr_line,
  input  logic                   ptr_ack,
  input  logic                   ptr_valid,
  input  logic [19:0]            ptr_start,

  // bit window
  output logic [4:0]             consumed_word,
  output logic [4:0]             select_word,
  output logic [4:0]             select_bit,
  output logic [2:0]             header_slot,
  input  logic [4:0]             filled,
  input  logic [79:0]            window,
  input  logic signed [9:0]      window_bits,
  input  logic [13:0]            header_fullness,

  input  logic                   space_ok,

  // committed group
  output logic                   group_load,
  output logic                   group_valid,
  output logic                   group_bp,
  output logic [VBITS-1:0]       group_vector,
  output logic [2:0]             group_qp,
  output logic [3:0]             group_size_y,
  output logic [3:0]             group_size_co,
  output logic [3:0]             group_size_cg,
  output logic [10:0]            group_x,
  output logic [10:0]            group_next_x,
  output logic [10:0]            group_width,
  output logic                   group_top,
  output logic                   group_first,
  output logic                   group_ok,
  output logic [1:0]             group_tag
);

  localparam int HEAD = 1 + VBITS;

  typedef enum logic [1:0] {
    STAGE_A,
    STAGE_B,
    STAGE_C
  } stage_t;

  stage_t      stage;
  logic [1:0]  frame;
  logic [1:0]  next_frame;
  logic        starting;
  logic [10:0] width;
  logic [9:0]  height;
  logic [10:0] x;
  logic [9:0]  line;
  logic        last_group;
  logic        last_line;
  logic        first_group;
  logic        frame_bad;
  logic [9:0]  position;
  logic [19:0] word_index;
  logic [13:0] fullness;
  logic [2:0]  qp;
  logic [1:0]  input_frame;

  // restart on starvation, when the input has moved two frames past us, or when the overdrive
  // unit starts a frame afresh
  logic [1:0] decoding;
  logic [1:0] lag;
  logic       reset_frame;
  logic [1:0] reset_to;

  assign decoding = starting ? next_frame : frame;
  assign lag = od_frame_tag - decoding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart       <= 1'b0;
      restart_frame <= 2'd0;
      input_frame   <= 2'd0;
    end else begin
      restart       <= !clear && ((od_frame_sof && (od_frame_restart || (lag >= 2'd2))) || od_starved);
      restart_frame <= od_frame_sof ? od_frame_tag : input_frame;
      if (clear) begin
        input_frame <= 2'd0;
      end else if (od_frame_sof) begin
        input_frame <= od_frame_tag;
      end
    end
  end

  assign reset_frame = clear || restart;
  assign reset_to = clear ? 2'd0 : restart_frame;

  // stage A: sizes
  logic             code_bp;
  logic [VBITS-1:0] code_vector;
  logic [3:0]       size_y;
  logic [3:0]       size_co;
  logic [3:0]       size_cg;
  logic [4:0]       size_pair;
  logic [5:0]       size_total;
  logic [111:0]     padded;
  logic [2:0]       qp_now;
  logic [6:0]       header_end;

  assign code_bp = window[79];
  assign code_vector = window[78 -: VBITS];
  assign size_y = window[79-HEAD -: 4];
  assign padded = {window, 32'b0};

  always_comb begin
    size_co = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (size_y == 4'(k)) begin
        size_co = window[79-HEAD-4-3*k -: 4];
      end
    end
  end

  assign size_pair = {1'b0, size_y} + {1'b0, size_co};

  always_comb begin
    size_cg = 4'd0;
    for (int k = 0; k < 31; k++) begin
      if (size_pair == 5'(k)) begin
        size_cg = padded[111-HEAD-8-3*k -: 4];
      end
    end
  end

  assign size_total = {1'b0, size_pair} + {2'b0, size_cg};
  assign header_end = code_bp ? 7'(HEAD + 12) + 7'd3 * {2'b0, size_pair} : 7'd1;

  always_comb begin
    qp_now = 3'd0;
    for (int k = 1; k <= QP_MAX; k++) begin
      if (fullness >= 14'(k * FULLNESS_STEP)) begin
        qp_now = 3'(k);
      end
    end
  end

  logic             decoded_bp;
  logic [VBITS-1:0] decoded_vector;
  logic [3:0]       decoded_size_y;
  logic [3:0]       decoded_size_co;
  logic [3:0]       decoded_size_cg;
  logic [5:0]       decoded_total;
  logic             decoded_header;

  logic clk_decoded;

  odc_clock_gate u_gate_decoded (
    .clk         (root_clk),
    .enable      (unit_enable && (stage == STAGE_A)),
    .test_enable (scan_en),
    .gclk        (clk_decoded)
  );

  always_ff @(posedge clk_decoded or negedge rst_n) begin
    if (!rst_n) begin
      decoded_bp      <= 1'b0;
      decoded_vector  <= '0;
      decoded_size_y  <= '0;
      decoded_size_co <= '0;
      decoded_size_cg <= '0;
      decoded_total   <= '0;
      decoded_header  <= 1'b0;
      qp              <= '0;
    end else begin
      decoded_bp      <= code_bp;
      decoded_vector  <= code_vector;
      decoded_size_y  <= size_y;
      decoded_size_co <= size_co;
      decoded_size_cg <= size_cg;
      decoded_total   <= size_total;
      decoded_header  <= ($signed({3'b0, header_end}) <= window_bits);
      qp              <= qp_now;
    end
  end

  // stage B: length and commit
  logic               aligned;
  logic [7:0]         length_mpp;
  logic [7:0]         length;
  logic               enough;
  logic               commit;
  logic [9:0]         position_sum;
  logic [3:0]         word_step;

  // The sizes were read from the window of stage A, and the group as a whole is checked against
  // the window of this cycle, which is one cycle newer. That cycle lets an eight-word ring keep up
  // with 79-bit groups. The fullness takes the length in stage C.
  assign length_mpp = 8'd79 - 8'd9 * {5'b0, qp};
  assign length = decoded_bp ? 8'(HEAD + 12) + {1'b0, decoded_total, 1'b0} + {2'b0, decoded_total} : length_mpp;
  assign enough = decoded_header && ($signed({2'b0, length}) <= window_bits);
  assign commit = (stage == STAGE_B) && space_ok && (frame_bad || enough);
  assign position_sum = position + {2'b0, length};
  assign word_step = position_sum[9:6] - position[9:6];

  // stage C: line and frame ends
  logic        stage_c;
  logic [9:0]  position_round;
  logic [9:0]  position_frame;
  logic [4:0]  round_ahead;
  logic        header_ready;
  logic [5:0]  pad;
  logic signed [8:0]  length_pending;
  logic signed [15:0] fullness_sum;
  logic signed [15:0] fullness_padded;
  logic [13:0]        fullness_group;
  logic [13:0]        fullness_line;
  logic [3:0]  step_pending;
  logic [19:0] word_round;
  logic        at_frame;
  logic        at_line;
  logic [1:0]  start_frame;
  logic        frame_region;
  logic        frame_ours;
  logic        skip_done;
  logic        ptr_have;
  logic        ptr_entry_valid;
  logic [19:0] ptr_entry_start;
  logic        start_ok;
  logic        frame_start;
  logic        frame_wait;
  logic        line_start;
  logic        group_step;
  logic        frame_check;
  logic        line_check;

  assign stage_c = (stage == STAGE_C) && !reset_frame;
  assign position_round = {position[9:6] + {3'b0, !aligned}, 6'b0};
  assign position_frame = position_round + 10'd64;
  assign round_ahead = filled - position_round[9:5];
  assign header_ready = $signed(round_ahead) >= 5'sd2;
  assign header_slot = position_round[7:5] + 3'd1;
  assign pad = 6'd0 - position[5:0];
  // The group's update and the line padding are summed side by side rather than one after the
  // other. A group that takes the fullness below zero leaves the padding alone, and the padding
  // (at most 63 bits) can then never reach the cap.
  assign fullness_sum = $signed({2'b0, fullness}) + 16'(length_pending);
  assign fullness_padded = $signed({2'b0, fullness}) + 16'(length_pending) + $signed({10'b0, pad});

  always_comb begin
    if (fullness_sum < 16'sd0) begin
      fullness_group = 14'd0;
      fullness_line  = {8'b0, pad};
    end else begin
      fullness_group = (fullness_sum > 16'(FULLNESS_MAX)) ? 14'(FULLNESS_MAX) : fullness_sum[13:0];
      fullness_line  = (fullness_padded > 16'(FULLNESS_MAX)) ? 14'(FULLNESS_MAX) : fullness_padded[13:0];
    end
  end
  assign word_round = word_index + {16'b0, step_pending + {3'b0, !aligned}};

  assign at_frame = starting || (last_group && last_line);
  assign at_line = !starting && last_group && !last_line;
  assign start_frame = starting ? next_frame : frame + 2'd1;
  assign frame_region = frame[0];
  assign frame_ours = region_live[frame_region] && (region_tag[frame_region] == frame);
  assign skip_done = frame_ours && region_done[frame_region] && (word_index == region_total[frame_region]);
  assign start_ok = ptr_have && header_ready && (!frame_bad || skip_done);

  assign frame_start = stage_c && at_frame && start_ok;
  assign frame_wait = stage_c && at_frame && !start_ok;
  assign line_start = stage_c && at_line && (frame_bad || ptr_have);
  assign group_step = stage_c && !at_frame && !at_line;

  assign frame_check = ptr_entry_valid && (ptr_entry_start == 20'd1);
  assign line_check = ptr_entry_valid && (ptr_entry_start == word_round);

  // skip the rest of an invalid frame, one 64-bit word at a time
  logic [4:0] skip_ahead;
  logic       skip;

  assign skip_ahead = filled - position[9:5];
  assign skip = frame_bad && !skip_done && frame_ours && region_done[frame_region]
                && ($signed(skip_ahead) >= 5'sd2) && !reset_frame;

  // stage sequence
  stage_t stage_next;

  always_comb begin
    stage_next = stage;
    if (reset_frame) begin
      stage_next = STAGE_C;
    end else begin
      case (stage)
        STAGE_A: stage_next = STAGE_B;
        STAGE_B: stage_next = commit ? STAGE_C : STAGE_A;
        default: begin
          if (frame_start || line_start || group_step) begin
            stage_next = STAGE_A;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_C;
    end else begin
      stage <= stage_next;
    end
  end

  // Window position for the next cycle. Which end of a line or frame stage C handles is known a
  // cycle ahead and registered, to keep the select short.
  logic       select_frame;
  logic       select_line;
  logic [9:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_frame <= 1'b1;
      select_line  <= 1'b0;
    end else begin
      select_frame <= reset_frame || ((stage_next == STAGE_C) && at_frame);
      select_line  <= !reset_frame && (stage_next == STAGE_C) && at_line && !frame_bad;
    end
  end

  always_comb begin
    if (select_frame) begin
      select = position_frame;
    end else if (select_line) begin
      select = position_round;
    end else begin
      select = position;
    end
  end

  assign select_word = select[9:5];
  assign select_bit = select[4:0];
  assign consumed_word = position[9:5];

  // The pointer check of a line start is registered and acts in the next cycle, stage A of the
  // line's first group, which is still ahead of that group's commit.
  logic check_pending;
  logic check_passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_passed  <= 1'b0;
    end else begin
      check_pending <= (frame_start || (line_start && !frame_bad)) && !reset_frame;
      check_passed  <= frame_start ? frame_check : line_check;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= 2'd0;
      next_frame  <= 2'd0;
      starting    <= 1'b1;
      first_group <= 1'b0;
      frame_bad   <= 1'b0;
    end else if (reset_frame) begin
      frame       <= reset_to;
      next_frame  <= reset_to;
      starting    <= 1'b1;
      first_group <= 1'b0;
      frame_bad   <= 1'b0;
    end else if (frame_start) begin
      frame       <= start_frame;
      starting    <= 1'b0;
      first_group <= 1'b1;
      frame_bad   <= 1'b0;
    end else begin
      if (frame_wait) begin
        starting   <= 1'b1;
        next_frame <= start_frame;
      end
      if (commit) begin
        first_group <= 1'b0;
      end
      if (check_pending && !check_passed) begin
        frame_bad <= 1'b1;
      end
    end
  end

  logic clk_frame_size;

  odc_clock_gate u_gate_frame_size (
    .clk         (root_clk),
    .enable      (unit_enable && frame_start),
    .test_enable (scan_en),
    .gclk        (clk_frame_size)
  );

  always_ff @(posedge clk_frame_size or negedge rst_n) begin
    if (!rst_n) begin
      width  <= 11'(RESET_WIDTH);
      height <= 10'(RESET_HEIGHT);
    end else begin
      width  <= region_width[start_frame[0]];
      height <= region_height[start_frame[0]];
    end
  end

  // group and line counters
  logic clk_x;

  odc_clock_gate u_gate_x (
    .clk         (root_clk),
    .enable      (unit_enable && (reset_frame || frame_start || line_start || group_step)),
    .test_enable (scan_en),
    .gclk        (clk_x)
  );

  always_ff @(posedge clk_x or negedge rst_n) begin
    if (!rst_n) begin
      x          <= '0;
      last_group <= 1'b0;
    end else if (reset_frame || frame_start || line_start) begin
      x          <= '0;
      last_group <= 1'b0;
    end else begin
      x          <= x + 11'd3;
      last_group <= (x + 11'd6 == width);
    end
  end

  logic clk_line;

  odc_clock_gate u_gate_line (
    .clk         (root_clk),
    .enable      (unit_enable && (reset_frame || frame_start || line_start)),
    .test_enable (scan_en),
    .gclk        (clk_line)
  );

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      line      <= '0;
      last_line <= 1'b0;
    end else if (reset_frame) begin
      line      <= '0;
      last_line <= 1'b0;
    end else if (frame_start) begin
      line      <= '0;
      last_line <= (region_height[start_frame[0]] == 10'd1);
    end else begin
      line      <= line + 10'd1;
      last_line <= (line + 10'd2 == height);
    end
  end

  // bit position and fullness
  logic rounding;

  assign rounding = (line_start || frame_wait) && !frame_bad;

  // The enables below leave out the higher branches that do not write their register. Those
  // never meet the lower ones: a commit comes in stage B and the other steps in stage C, and a
  // skip needs a bad frame where a group step needs a good one.
  logic clk_position;

  odc_clock_gate u_gate_position (
    .clk         (root_clk),
    .enable      (unit_enable && (reset_frame || (commit && !frame_bad) || frame_start || rounding || skip)),
    .test_enable (scan_en),
    .gclk        (clk_position)
  );

  always_ff @(posedge clk_position or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (reset_frame) begin
      position <= '0;
    end else if (commit && !frame_bad) begin
      position <= position_sum;
    end else if (frame_start) begin
      position <= position_frame;
    end else if (rounding) begin
      position <= position_round;
    end else begin
      position <= position + 10'd64;
    end
  end

  logic clk_fullness;

  odc_clock_gate u_gate_fullness (
    .clk         (root_clk),
    .enable      (unit_enable && (reset_frame || frame_start || rounding || (group_step && !frame_bad))),
    .test_enable (scan_en),
    .gclk        (clk_fullness)
  );

  always_ff @(posedge clk_fullness or negedge rst_n) begin
    if (!rst_n) begin
      fullness <= 14'(FULLNESS_RESET);
    end else if (reset_frame) begin
      fullness <= 14'(FULLNESS_RESET);
    end else if (frame_start) begin
      fullness <= header_fullness;
    end else if (rounding) begin
      fullness <= fullness_line;
    end else begin
      fullness <= fullness_group;
    end
  end

  // Whether the position sits on a 64-bit word is kept in a register, so that the rounding at a
  // line end does not lengthen the window select of stage C.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b1;
    end else if (reset_frame) begin
      aligned <= 1'b1;
    end else if (commit && !frame_bad) begin
      aligned <= (position[5:0] == 6'd0 - length[5:0]);
    end else if (frame_start || rounding || skip) begin
      aligned <= 1'b1;
    end
  end

  // The word index and the fullness take a commit's step and length in the following stage C, to
  // keep the wide sums out of the commit cycle. Both are applied once, also when stage C waits.
  logic clk_word_index;

  odc_clock_gate u_gate_word_index (
    .clk         (root_clk),
    .enable      (unit_enable && (reset_frame || frame_start || rounding || (group_step && !frame_bad) || skip)),
    .test_enable (scan_en),
    .gclk        (clk_word_index)
  );

  always_ff @(posedge clk_word_index or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (reset_frame) begin
      word_index <= '0;
    end else if (frame_start) begin
      word_index <= 20'd1;
    end else if (rounding) begin
      word_index <= word_round;
    end else if (group_step && !frame_bad) begin
      word_index <= word_index + {16'b0, step_pending};
    end else begin
      word_index <= word_index + 20'd1;
    end
  end

  logic clk_pending;

  odc_clock_gate u_gate_pending (
    .clk         (root_clk),
    .enable      (unit_enable && (reset_frame || (commit && !frame_bad) || frame_start || rounding || (group_step && !frame_bad))),
    .test_enable (scan_en),
    .gclk        (clk_pending)
  );

  always_ff @(posedge clk_pending or negedge rst_n) begin
    if (!rst_n) begin
      step_pending   <= '0;
      length_pending <= '0;
    end else if (reset_frame) begin
      step_pending   <= '0;
      length_pending <= '0;
    end else if (commit && !frame_bad) begin
      step_pending   <= word_step;
      length_pending <= $signed({1'b0, length}) - 9'sd24;
    end else begin
      step_pending   <= '0;
      length_pending <= '0;
    end
  end

  // pointer entries, one line ahead
  logic [1:0] target_frame;
  logic [9:0] target_line;
  logic       target_region;
  logic       target_ours;
  logic       ptr_want;
  logic       ptr_drop;
  logic       ptr_answer;
  logic       ptr_use;
  logic       ptr_retarget;
  logic [1:0] retarget_frame;

  assign target_region = target_frame[0];
  assign target_ours = region_live[target_region] && (region_tag[target_region] == target_frame);
  assign ptr_want = !ptr_have && !ptr_req && target_ours && (region_lines[target_region] > target_line);
  assign ptr_answer = ptr_req && ptr_ack;
  assign ptr_use = frame_start || (line_start && !frame_bad);
  assign ptr_retarget = reset_frame || (check_pending && !check_passed);
  assign retarget_frame = reset_frame ? reset_to : frame + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_frame <= 2'd0;
    end else if (ptr_retarget) begin
      target_frame <= retarget_frame;
    end else if (ptr_use && !(target_line + 10'd1 < region_height[target_region])) begin
      target_frame <= target_frame + 2'd1;
    end
  end

  logic clk_target_line;

  odc_clock_gate u_gate_target_line (
    .clk         (root_clk),
    .enable      (unit_enable && (ptr_retarget || ptr_use)),
    .test_enable (scan_en),
    .gclk        (clk_target_line)
  );

  always_ff @(posedge clk_target_line or negedge rst_n) begin
    if (!rst_n) begin
      target_line <= '0;
    end else if (ptr_retarget) begin
      target_line <= '0;
    end else if (target_line + 10'd1 < region_height[target_region]) begin
      target_line <= target_line + 10'd1;
    end else begin
      target_line <= '0;
    end
  end

  // An entry asked for before a retarget still arrives and is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_req  <= 1'b0;
      ptr_drop <= 1'b0;
      ptr_have <= 1'b0;
    end else begin
      if (ptr_answer) begin
        ptr_req <= 1'b0;
      end else if (ptr_want && !ptr_retarget) begin
        ptr_req <= 1'b1;
      end

      if (ptr_retarget) begin
        ptr_drop <= ptr_req && !ptr_ack;
      end else if (ptr_answer) begin
        ptr_drop <= 1'b0;
      end

      if (ptr_retarget || ptr_use) begin
        ptr_have <= 1'b0;
      end else if (ptr_answer && !ptr_drop) begin
        ptr_have <= 1'b1;
      end
    end
  end

  // a request is made only while none is open, so it never meets an answer
  logic clk_ptr_line;

  odc_clock_gate u_gate_ptr_line (
    .clk         (root_clk),
    .enable      (unit_enable && ptr_want && !ptr_retarget),
    .test_enable (scan_en),
    .gclk        (clk_ptr_line)
  );

  always_ff @(posedge clk_ptr_line or negedge rst_n) begin
    if (!rst_n) begin
      ptr_region <= 1'b0;
      ptr_line   <= '0;
    end else begin
      ptr_region <= target_region;
      ptr_line   <= target_line;
    end
  end

  logic clk_ptr_entry;

  odc_clock_gate u_gate_ptr_entry (
    .clk         (root_clk),
    .enable      (unit_enable && !(ptr_retarget || ptr_use) && ptr_answer && !ptr_drop),
    .test_enable (scan_en),
    .gclk        (clk_ptr_entry)
  );

  always_ff @(posedge clk_ptr_entry or negedge rst_n) begin
    if (!rst_n) begin
      ptr_entry_valid <= 1'b0;
      ptr_entry_start <= '0;
    end else begin
      ptr_entry_valid <= ptr_valid;
      ptr_entry_start <= ptr_start;
    end
  end

  // committed group
  assign group_load    = (stage == STAGE_B);
  assign group_valid   = commit;
  assign group_bp      = decoded_bp;
  assign group_vector  = decoded_vector;
  assign group_qp      = qp;
  assign group_size_y  = decoded_size_y;
  assign group_size_co = decoded_size_co;
  assign group_size_cg = decoded_size_cg;
  assign group_x       = x;
  assign group_next_x  = last_group ? 11'd0 : x + 11'd3;
  assign group_width   = width;
  assign group_top     = (line == 10'd0);
  assign group_first   = first_group;
  assign group_ok      = !frame_bad;
  assign group_tag     = frame;

endmodule
