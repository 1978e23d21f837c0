// Read prefetch of the decoder.
// We walk the frame regions in order with our own frame counter, requesting every word below the
// store manager's write count, and move on to the next frame as soon as its region is live. A
// request is made only when the input buffer has room for its two halves, counting every request
// that is still on its way, so mem_rd_ready stays high whenever the staging register is free.
module dec_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             root_clk,
  input  logic             unit_enable,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             restart,
  input  logic [1:0]       restart_frame,

  // memory read ports
  output logic             mem_rd_req_valid,
  input  logic             mem_rd_req_ready,
  output logic [19:0]      mem_rd_req_addr,
  input  logic             mem_rd_valid,
  output logic             mem_rd_ready,
  input  logic [63:0]      mem_rd_data,

  // region state
  input  logic [1:0][1:0]  region_tag,
  input  logic [1:0]       region_live,
  input  logic [1:0][19:0] region_words,
  input  logic [1:0]       region_done,
  input  logic [1:0][19:0] region_total,
  input  logic [1:0][19:0] region_base,

  // input buffer write side
  output logic             buf_write,
  output logic [8:0]       buf_write_addr,
  output logic [31:0]      buf_write_data,
  output logic [9:0]       buf_written,
  input  logic             buf_read,

  output logic             busy
);

  // frame walk
  logic [1:0]  frame;
  logic        active;
  logic [19:0] index;
  logic        region;
  logic        region_ours;
  logic        frame_fetched;

  assign region = frame[0];
  assign region_ours = region_live[region] && (region_tag[region] == frame);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fetched <= 1'b0;
    end else begin
      frame_fetched <= active && region_ours && region_done[region] && (index == region_total[region])
                       && !frame_fetched && !clear && !restart;
    end
  end

  // Requests go out at most every other cycle, which is the rate at which the staging register
  // takes responses. So the request decision does not wait for mem_rd_req_ready, and the room and
  // word checks can be registered: they are a cycle old, but no request is made in that cycle.
  logic [9:0]  space;
  logic [8:0]  outstanding;
  logic        discard;
  logic        request_slot;
  logic        request_next;
  logic        request_taken;
  logic        response;
  logic [19:0] address;
  logic        available;

  assign request_slot = !mem_rd_req_valid;
  assign request_next = active && available && !discard && !clear && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 1'b0;
    end else begin
      available <= region_ours && (index < region_words[region]) && (space >= 10'd2);
    end
  end
  assign request_taken = mem_rd_req_valid && mem_rd_req_ready;
  assign response = mem_rd_valid && mem_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame  <= 2'd0;
      active <= 1'b0;
    end else if (clear || restart) begin
      frame  <= clear ? 2'd0 : restart_frame;
      active <= 1'b0;
    end else if (frame_fetched) begin
      frame  <= frame + 2'd1;
      active <= 1'b0;
    end else if (!active) begin
      active <= region_ours;
    end
  end

  logic clk_index;

  odc_clock_gate u_gate_index (
    .clk         (root_clk),
    .enable      (unit_enable && (clear || restart || frame_fetched || (request_slot && request_next))),
    .test_enable (scan_en),
    .gclk        (clk_index)
  );

  always_ff @(posedge clk_index or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (clear || restart || frame_fetched) begin
      index <= '0;
    end else begin
      index <= index + 20'd1;
    end
  end

  logic clk_address;

  odc_clock_gate u_gate_address (
    .clk         (root_clk),
    .enable      (unit_enable && (!active || (request_slot && request_next))),
    .test_enable (scan_en),
    .gclk        (clk_address)
  );

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (!active) begin
      address <= region_base[region];
    end else begin
      address <= address + 20'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_req_valid <= 1'b0;
    end else if (request_slot) begin
      mem_rd_req_valid <= request_next;
    end else if (mem_rd_req_ready) begin
      mem_rd_req_valid <= 1'b0;
    end
  end

  logic clk_mem_rd_req_addr;

  odc_clock_gate u_gate_mem_rd_req_addr (
    .clk         (root_clk),
    .enable      (unit_enable && request_slot),
    .test_enable (scan_en),
    .gclk        (clk_mem_rd_req_addr)
  );

  always_ff @(posedge clk_mem_rd_req_addr or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_req_addr <= '0;
    end else begin
      mem_rd_req_addr <= address;
    end
  end

  // buffer space in 32-bit words, reserved when a request is made
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 10'd512;
    end else if (clear || restart) begin
      space <= 10'd512;
    end else begin
      space <= space - ((request_slot && request_next) ? 10'd2 : 10'd0) + (buf_read ? 10'd1 : 10'd0);
    end
  end

  // Responses to requests made before a restart are dropped. No new request goes out until every
  // old one has been answered, so the count tells exactly which responses are stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      discard     <= 1'b0;
    end else begin
      outstanding <= outstanding + (request_taken ? 9'd1 : 9'd0) - (response ? 9'd1 : 9'd0);
      if (clear || restart) begin
        discard <= 1'b1;
      end else if (outstanding == 9'd0 && !mem_rd_req_valid) begin
        discard <= 1'b0;
      end
    end
  end

  // staging register, written to the buffer upper half first
  logic        running;
  logic [63:0] staging;
  logic        staging_full;
  logic        staging_lower;
  logic        keep;
  logic [9:0]  write_count;

  assign keep = response && !discard && !clear && !restart;
  assign mem_rd_ready = running && (!staging_full || staging_lower);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // The staging register samples the read data whenever it is free, valid or not, so that
  // mem_rd_valid drives only the full flag. After a BIST run the unit sleeps with mem_rd_ready
  // high, so the gate must also take the unit enable to hold staging then.
  logic clk_staging;

  odc_clock_gate u_gate_staging (
    .clk         (root_clk),
    .enable      (unit_enable && mem_rd_ready),
    .test_enable (scan_en),
    .gclk        (clk_staging)
  );

  always_ff @(posedge clk_staging or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= mem_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_full  <= 1'b0;
      staging_lower <= 1'b0;
    end else if (clear || restart) begin
      staging_full  <= 1'b0;
      staging_lower <= 1'b0;
    end else begin
      if (keep) begin
        staging_full <= 1'b1;
      end else if (staging_lower) begin
        staging_full <= 1'b0;
      end
      staging_lower <= staging_full && !staging_lower;
    end
  end

  logic clk_write_count;

  odc_clock_gate u_gate_write_count (
    .clk         (root_clk),
    .enable      (unit_enable && (clear || restart || staging_full)),
    .test_enable (scan_en),
    .gclk        (clk_write_count)
  );

  always_ff @(posedge clk_write_count or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (clear || restart) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 10'd1;
    end
  end

  assign buf_write      = staging_full && !clear && !restart;
  assign buf_write_addr = write_count[8:0];
  assign buf_write_data = staging_lower ? staging[31:0] : staging[63:32];
  assign buf_written    = write_count;

  assign busy = discard || mem_rd_req_valid || (outstanding != 9'd0) || staging_full;

endmodule
