// Packer. Group codes queue in a four-entry FIFO and are appended to a 112-bit
// accumulator that fills from the top; a 32-bit word goes to the rate buffer in
// every cycle that holds one. It writes the header at each frame start, pads
// each line to a 64-bit word, counts word indexes, and reports each line and the
// frame once their last word is in the rate buffer. After an overflow or an
// abort the frame's remaining words are dropped, always whole 64-bit words, and
// an aborted frame's remaining lines are reported invalid one every other cycle.
// A frame is stale once the input side has started a later frame in its region.
// A stale frame's remaining words are dropped as well, and its line and frame
// reports, sweep included, are never sent, because the region is no longer its own.
// When the item queue overflows, the frame being packed is cut as if aborted, and
// items are dropped until a start that was queued after the lost item.
module enc_pack
  import odc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,
  input  logic        bist_hold,

  input  logic        item_valid,
  input  logic        item_group,
  input  logic        item_start,
  input  logic        item_abort,
  input  logic [79:0] item_code,
  input  logic [6:0]  item_length,
  input  logic [5:0]  item_pad,
  input  logic        item_line_end,
  input  logic        item_frame_end,
  input  logic        item_region,

  input  logic [9:0]  region_height [2],

  // frame starts accepted on the input side
  input  logic        frame_start,
  input  logic        frame_start_region,

  // rate buffer port A and the reader's position
  output logic        buf_write,
  output logic [8:0]  buf_addr,
  output logic [31:0] buf_data,
  output logic [9:0]  write_pointer,
  input  logic [9:0]  read_pointer,

  // frame start marks for the reader
  output logic        mark_push,
  output logic [9:0]  mark_addr,
  output logic        mark_region,
  input  logic        mark_full,

  output logic        line_done,
  output logic        line_done_region,
  output logic [9:0]  line_done_line,
  output logic        line_done_valid,
  output logic [19:0] line_done_start,
  output logic        frame_end,
  output logic        frame_end_region,
  output logic [19:0] frame_end_total,
  output logic        ev_overflow,
  output logic        active
);

  localparam int DEPTH = 4;
  localparam int ACC_BITS = 112;

  // item queue, shifting toward entry 0 so that the head comes straight from flip-flops
  logic        queue_group [DEPTH];
  logic        queue_start [DEPTH];
  logic        queue_abort [DEPTH];
  logic [79:0] queue_code [DEPTH];
  logic [6:0]  queue_length [DEPTH];
  logic [5:0]  queue_pad [DEPTH];
  logic        queue_line_end [DEPTH];
  logic        queue_frame_end [DEPTH];
  logic        queue_region [DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_slot;
  logic        queue_pop;
  logic        queue_push;
  logic        lost;
  logic [2:0]  lost_ahead;
  logic        lost_start [2];

  assign queue_push = item_valid && (queue_count != 3'(DEPTH) || queue_pop);
  assign queue_slot = queue_count - 3'(queue_pop);

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic load;
    logic shift;

    assign load  = queue_push && queue_slot == 3'(e);
    assign shift = queue_pop && !load && e < DEPTH - 1;

    logic clk_queue;

    odc_clock_gate u_gate_queue (
      .clk         (root_clk),
      .enable      (unit_enable && (load || shift)),
      .test_enable (scan_en),
      .gclk        (clk_queue)
    );

    always_ff @(posedge clk_queue or negedge rst_n) begin
      if (!rst_n) begin
        queue_group[e]     <= 1'b0;
        queue_start[e]     <= 1'b0;
        queue_abort[e]     <= 1'b0;
        queue_code[e]      <= '0;
        queue_length[e]    <= '0;
        queue_pad[e]       <= '0;
        queue_line_end[e]  <= 1'b0;
        queue_frame_end[e] <= 1'b0;
        queue_region[e]    <= 1'b0;
      end else if (shift) begin
        queue_group[e]     <= queue_group[(e+1)%DEPTH];
        queue_start[e]     <= queue_start[(e+1)%DEPTH];
        queue_abort[e]     <= queue_abort[(e+1)%DEPTH];
        queue_code[e]      <= queue_code[(e+1)%DEPTH];
        queue_length[e]    <= queue_length[(e+1)%DEPTH];
        queue_pad[e]       <= queue_pad[(e+1)%DEPTH];
        queue_line_end[e]  <= queue_line_end[(e+1)%DEPTH];
        queue_frame_end[e] <= queue_frame_end[(e+1)%DEPTH];
        queue_region[e]    <= queue_region[(e+1)%DEPTH];
      end else begin
        queue_group[e]     <= item_group;
        queue_start[e]     <= item_start;
        queue_abort[e]     <= item_abort;
        queue_code[e]      <= item_code;
        queue_length[e]    <= item_length;
        queue_pad[e]       <= item_pad;
        queue_line_end[e]  <= item_line_end;
        queue_frame_end[e] <= item_frame_end;
        queue_region[e]    <= item_region;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (bist_hold) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  logic        head_valid;
  logic        head_group;
  logic        head_start;
  logic        head_abort;
  logic [79:0] head_code;
  logic [6:0]  head_length;
  logic [5:0]  head_pad;
  logic        head_line_end;
  logic        head_frame_end;
  logic        head_region;

  assign head_valid     = queue_count != 3'd0;
  assign head_group     = queue_group[0];
  assign head_start     = queue_start[0];
  assign head_abort     = queue_abort[0];
  assign head_code      = queue_code[0];
  assign head_length    = queue_length[0];
  assign head_pad       = queue_pad[0];
  assign head_line_end  = queue_line_end[0];
  assign head_frame_end = queue_frame_end[0];
  assign head_region    = queue_region[0];

  // accumulator and frame state
  logic [ACC_BITS-1:0] acc;
  logic [7:0]          count;
  logic                half;
  logic                half_keep;
  logic [2:0]          pending;
  logic                pending_last;
  logic                frame_on;
  logic                frame_region;
  logic [9:0]          frame_height;
  logic [9:0]          line;
  logic [19:0]         word_index;
  logic [19:0]         written;
  logic [19:0]         line_start;
  logic                dead;
  logic                header_next;
  logic                abort_done;

  logic drained;
  assign drained = count == 8'd0 && !half && pending == 3'd0;

  // what the head item does this cycle
  logic resume;
  logic drop;
  logic cut;
  logic do_group;
  logic do_abort;
  logic do_start;

  assign resume   = head_valid && head_start && lost_ahead == 3'd0;
  assign drop     = lost && head_valid && !resume;
  assign cut      = lost && frame_on;
  assign do_group = head_valid && head_group && !lost && count < 8'd64
                    && (!head_line_end || pending == 3'd0);
  assign do_abort = pending == 3'd0 && (cut || (head_valid && head_abort && !abort_done && !drop));
  assign do_start = head_valid && head_start && !drop && !cut && (abort_done || !head_abort) && drained;

  assign queue_pop = do_group || do_start || (do_abort && !cut && !head_start) || drop;

  // A start counts per region from the input side until the packer takes it or
  // loses it from a full queue. A region with a start on its way already holds
  // a later frame than the one the packer is on or sweeping there. Six starts of
  // a region fit in the eleven cycles from the framing to here and four more in
  // the queue, so four bits hold the count.
  logic [3:0] starts_ahead [2];
  logic       superseded [2];

  for (genvar r = 0; r < 2; r++) begin : g_ahead
    logic arrives;
    logic leaves;

    assign arrives = frame_start && frame_start_region == 1'(r);
    assign leaves  = (queue_pop && head_start && head_region == 1'(r))
                     || (item_valid && item_start && !queue_push && item_region == 1'(r));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        starts_ahead[r] <= '0;
      end else if (bist_hold) begin
        starts_ahead[r] <= '0;
      end else begin
        starts_ahead[r] <= starts_ahead[r] + 4'(arrives) - 4'(leaves);
      end
    end

    // a lost start holds its region until the packer resumes after the loss
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lost_start[r] <= 1'b0;
      end else if (bist_hold) begin
        lost_start[r] <= 1'b0;
      end else if (item_valid && item_start && !queue_push && item_region == 1'(r)) begin
        lost_start[r] <= 1'b1;
      end else if (do_start) begin
        lost_start[r] <= 1'b0;
      end
    end

    assign superseded[r] = arrives || starts_ahead[r] != 4'd0 || lost_start[r];
  end

  logic frame_stale;
  assign frame_stale = superseded[frame_region];

  // emission of the top 32 bits
  logic        emit;
  logic        first_half;
  logic [9:0]  used;
  logic        room;
  logic        keep_first;
  logic        keep;
  logic        overflow;

  assign emit       = count >= 8'd32;
  assign first_half = !half;
  assign used       = write_pointer - read_pointer;
  assign room       = used <= 10'd510;
  assign keep_first = !dead && !do_abort && !frame_stale && room && word_index < REGION_WORDS
                      && !(header_next && mark_full);
  assign keep       = first_half ? keep_first : half_keep;
  assign overflow   = emit && first_half && !keep_first && !dead && !do_abort && !frame_stale && frame_on;

  logic line_complete;
  assign line_complete = emit && pending == 3'd1;

  // append
  logic [6:0]          shift;
  logic [ACC_BITS-1:0] shifted_acc;
  logic [ACC_BITS-1:0] placed;
  logic [7:0]          count_after_emit;
  logic [5:0]          abort_pad;

  assign shift            = 7'(ACC_BITS) - head_length - {2'b0, count[4:0]};
  assign shifted_acc      = emit ? {acc[ACC_BITS-33:0], 32'b0} : acc;
  assign placed           = ACC_BITS'(head_code) << shift;
  assign count_after_emit = emit ? count - 8'd32 : count;
  assign abort_pad        = 6'd0 - ({half, 5'b0} + count[5:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc          <= '0;
      count        <= '0;
      half         <= 1'b0;
      half_keep    <= 1'b0;
      pending      <= '0;
      pending_last <= 1'b0;
      header_next  <= 1'b0;
    end else if (bist_hold) begin
      acc          <= '0;
      count        <= '0;
      half         <= 1'b0;
      half_keep    <= 1'b0;
      pending      <= '0;
      pending_last <= 1'b0;
      header_next  <= 1'b0;
    end else begin
      if (do_group || do_start) begin
        acc   <= shifted_acc | placed;
        count <= count_after_emit + {1'b0, head_length} + {2'b0, head_pad};
      end else if (do_abort && frame_on) begin
        acc   <= shifted_acc;
        count <= count_after_emit + {2'b0, abort_pad};
      end else begin
        acc   <= shifted_acc;
        count <= count_after_emit;
      end

      if (emit) begin
        half <= !half;
        if (first_half) begin
          half_keep   <= keep_first;
          header_next <= 1'b0;
        end
      end
      if (do_start) begin
        header_next <= 1'b1;
      end

      if (do_group && head_line_end) begin
        pending      <= 3'((count_after_emit + {1'b0, head_length} + {2'b0, head_pad}) >> 5);
        pending_last <= head_frame_end;
      end else if (emit && pending != 3'd0) begin
        pending <= pending - 3'd1;
      end
    end
  end

  // rate buffer write and frame start marks
  logic clk_write_pointer;

  odc_clock_gate u_gate_write_pointer (
    .clk         (root_clk),
    .enable      (unit_enable && (bist_hold || (emit && keep))),
    .test_enable (scan_en),
    .gclk        (clk_write_pointer)
  );

  always_ff @(posedge clk_write_pointer or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= bist_hold ? 10'd0 : write_pointer + 10'd1;
    end
  end

  assign buf_write   = emit && keep && !bist_hold;
  assign buf_addr    = write_pointer[8:0];
  assign buf_data    = acc[ACC_BITS-1:ACC_BITS-32];
  assign mark_push   = emit && first_half && header_next && keep_first && !bist_hold;
  assign mark_addr   = write_pointer;
  assign mark_region = frame_region;

  // frame counters
  logic [19:0] written_next;
  assign written_next = written + 20'(emit && !first_half && keep);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on   <= 1'b0;
      dead       <= 1'b0;
      abort_done <= 1'b0;
    end else if (bist_hold) begin
      frame_on   <= 1'b0;
      dead       <= 1'b0;
      abort_done <= 1'b0;
    end else begin
      if (overflow || (do_abort && frame_on)) begin
        dead <= 1'b1;
      end
      if (line_complete && pending_last) begin
        frame_on <= 1'b0;
      end
      if (do_abort) begin
        frame_on   <= 1'b0;
        abort_done <= head_start;
      end
      if (do_start) begin
        frame_on   <= 1'b1;
        dead       <= 1'b0;
        abort_done <= 1'b0;
      end
    end
  end

  // frame registers, taken at a start
  logic clk_frame;

  odc_clock_gate u_gate_frame (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold && do_start),
    .test_enable (scan_en),
    .gclk        (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      frame_region <= 1'b0;
      frame_height <= '0;
    end else begin
      frame_region <= head_region;
      frame_height <= region_height[head_region];
    end
  end

  // line number and start word
  logic clk_line;

  odc_clock_gate u_gate_line (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold && (line_complete || do_start)),
    .test_enable (scan_en),
    .gclk        (clk_line)
  );

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      line       <= '0;
      line_start <= '0;
    end else if (do_start) begin
      line       <= '0;
      line_start <= 20'd1;
    end else begin
      line       <= line + 10'd1;
      line_start <= word_index + 20'd1;
    end
  end

  // word index
  logic clk_word_index;

  odc_clock_gate u_gate_word_index (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold && ((emit && !first_half) || do_start)),
    .test_enable (scan_en),
    .gclk        (clk_word_index)
  );

  always_ff @(posedge clk_word_index or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else begin
      word_index <= do_start ? 20'd0 : word_index + 20'd1;
    end
  end

  // words written and the sweep's tick load in every cycle outside BIST
  logic clk_written;

  odc_clock_gate u_gate_written (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold),
    .test_enable (scan_en),
    .gclk        (clk_written)
  );

  always_ff @(posedge clk_written or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= do_start ? 20'd0 : written_next;
    end
  end

  // A queue overflow can only come from a storm of frame starts. The four items
  // queued at the loss came before it, so a start among them cannot end the loss;
  // lost_ahead counts them out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (bist_hold) begin
      lost <= 1'b0;
    end else if (item_valid && !queue_push) begin
      lost <= 1'b1;
    end else if (do_start) begin
      lost <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_ahead <= '0;
    end else if (item_valid && !queue_push) begin
      lost_ahead <= 3'(DEPTH);
    end else if (queue_pop && lost_ahead != 3'd0) begin
      lost_ahead <= lost_ahead - 3'd1;
    end
  end

  // invalid lines of an aborted frame
  logic        sweep_on;
  logic        sweep_tick;
  logic        sweep_region;
  logic [9:0]  sweep_line;
  logic [9:0]  sweep_height;
  logic [19:0] sweep_total;
  logic        sweep_line_fire;
  logic        sweep_end_fire;
  logic        sweep_stale;

  assign sweep_stale     = superseded[sweep_region];
  assign sweep_line_fire = sweep_on && !sweep_stale && sweep_tick && !line_complete
                           && sweep_line != sweep_height;
  assign sweep_end_fire  = sweep_on && !sweep_stale && (sweep_line == sweep_height || (do_abort && frame_on))
                           && !(line_complete && pending_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_on <= 1'b0;
    end else if (bist_hold) begin
      sweep_on <= 1'b0;
    end else if (do_abort && frame_on) begin
      sweep_on <= 1'b1;
    end else if (sweep_end_fire || sweep_stale) begin
      sweep_on <= 1'b0;
    end
  end

  always_ff @(posedge clk_written or negedge rst_n) begin
    if (!rst_n) begin
      sweep_tick <= 1'b0;
    end else begin
      sweep_tick <= !sweep_tick;
    end
  end

  logic clk_sweep;

  odc_clock_gate u_gate_sweep (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold && do_abort && frame_on),
    .test_enable (scan_en),
    .gclk        (clk_sweep)
  );

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      sweep_region <= 1'b0;
      sweep_height <= '0;
      sweep_total  <= '0;
    end else begin
      sweep_region <= frame_region;
      sweep_height <= frame_height;
      sweep_total  <= written + 20'(half && half_keep);
    end
  end

  logic clk_sweep_line;

  odc_clock_gate u_gate_sweep_line (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold && (sweep_line_fire || (do_abort && frame_on))),
    .test_enable (scan_en),
    .gclk        (clk_sweep_line)
  );

  always_ff @(posedge clk_sweep_line or negedge rst_n) begin
    if (!rst_n) begin
      sweep_line <= '0;
    end else begin
      sweep_line <= (do_abort && frame_on) ? line : sweep_line + 10'd1;
    end
  end

  // reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done   <= 1'b0;
      frame_end   <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      line_done   <= !bist_hold && ((line_complete && !frame_stale) || sweep_line_fire);
      frame_end   <= !bist_hold && ((line_complete && pending_last && !frame_stale) || sweep_end_fire);
      ev_overflow <= !bist_hold && (overflow || (item_valid && !queue_push));
    end
  end

  logic clk_line_report;

  odc_clock_gate u_gate_line_report (
    .clk         (root_clk),
    .enable      (unit_enable && (line_complete || sweep_line_fire)),
    .test_enable (scan_en),
    .gclk        (clk_line_report)
  );

  always_ff @(posedge clk_line_report or negedge rst_n) begin
    if (!rst_n) begin
      line_done_region <= 1'b0;
      line_done_line   <= '0;
      line_done_valid  <= 1'b0;
      line_done_start  <= '0;
    end else if (line_complete) begin
      line_done_region <= frame_region;
      line_done_line   <= line;
      line_done_valid  <= !dead;
      line_done_start  <= line_start;
    end else begin
      line_done_region <= sweep_region;
      line_done_line   <= sweep_line;
      line_done_valid  <= 1'b0;
      line_done_start  <= '0;
    end
  end

  logic clk_frame_report;

  odc_clock_gate u_gate_frame_report (
    .clk         (root_clk),
    .enable      (unit_enable && ((line_complete && pending_last) || sweep_end_fire)),
    .test_enable (scan_en),
    .gclk        (clk_frame_report)
  );

  always_ff @(posedge clk_frame_report or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_region <= 1'b0;
      frame_end_total  <= '0;
    end else if (line_complete && pending_last) begin
      frame_end_region <= frame_region;
      frame_end_total  <= written_next;
    end else begin
      frame_end_region <= sweep_region;
      frame_end_total  <= sweep_total;
    end
  end

  assign active = head_valid || count != 8'd0 || half || sweep_on || line_done || frame_end
                  || ev_overflow || cut;

endmodule
