// Rate buffer read side. Reads port B one 32-bit word a cycle into a four-entry
// queue, counting reads in flight against its free entries, and pairs the words
// into the 64-bit stream, upper half first. Frame start marks from the packer
// tell which word is a header and which region the words belong to.
module enc_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,
  input  logic        bist_hold,

  input  logic [9:0]  write_pointer,
  output logic [9:0]  read_pointer,

  // rate buffer port B
  output logic        buf_read,
  output logic [8:0]  buf_addr,
  input  logic [31:0] buf_data,

  input  logic        mark_push,
  input  logic [9:0]  mark_addr,
  input  logic        mark_region,
  output logic        mark_full,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic        wr_first,
  output logic        wr_region,
  output logic        active
);

  localparam int MARKS = 4;

  // frame start marks
  logic [9:0] mark_queue_addr [MARKS];
  logic       mark_queue_region [MARKS];
  logic [1:0] mark_write;
  logic [1:0] mark_read;
  logic [2:0] mark_count;
  logic       mark_hit;

  assign mark_full = mark_count == 3'(MARKS);
  assign mark_hit  = mark_count != 3'd0 && mark_queue_addr[mark_read] == read_pointer;

  for (genvar m = 0; m < MARKS; m++) begin : g_mark
    logic clk_mark_queue;

    odc_clock_gate u_gate_mark_queue (
      .clk         (root_clk),
      .enable      (unit_enable && mark_push && mark_write == 2'(m)),
      .test_enable (scan_en),
      .gclk        (clk_mark_queue)
    );

    always_ff @(posedge clk_mark_queue or negedge rst_n) begin
      if (!rst_n) begin
        mark_queue_addr[m]   <= '0;
        mark_queue_region[m] <= 1'b0;
      end else begin
        mark_queue_addr[m]   <= mark_addr;
        mark_queue_region[m] <= mark_region;
      end
    end
  end

  // reads
  logic       issue;
  logic [1:0] in_flight;
  logic [2:0] queue_count;
  logic       region;

  assign issue = !bist_hold && write_pointer != read_pointer
                 && (3'(in_flight) + queue_count) < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_write <= '0;
      mark_read  <= '0;
      mark_count <= '0;
      region     <= 1'b0;
    end else if (bist_hold) begin
      mark_write <= '0;
      mark_read  <= '0;
      mark_count <= '0;
    end else begin
      if (mark_push) begin
        mark_write <= mark_write + 2'd1;
      end
      if (issue && mark_hit) begin
        mark_read <= mark_read + 2'd1;
        region    <= mark_queue_region[mark_read];
      end
      mark_count <= mark_count + 3'(mark_push) - 3'(issue && mark_hit);
    end
  end

  logic clk_read_pointer;

  odc_clock_gate u_gate_read_pointer (
    .clk         (root_clk),
    .enable      (unit_enable && (bist_hold || issue)),
    .test_enable (scan_en),
    .gclk        (clk_read_pointer)
  );

  always_ff @(posedge clk_read_pointer or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= bist_hold ? 10'd0 : read_pointer + 10'd1;
    end
  end

  assign buf_read = issue;
  assign buf_addr = read_pointer[8:0];

  // reads in flight, with the tags of each word
  logic       flight_valid [2];
  logic       flight_first [2];
  logic       flight_region [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        flight_valid[s]  <= 1'b0;
        flight_first[s]  <= 1'b0;
        flight_region[s] <= 1'b0;
      end
    end else begin
      flight_valid[0]  <= issue;
      flight_first[0]  <= mark_hit;
      flight_region[0] <= mark_hit ? mark_queue_region[mark_read] : region;
      flight_valid[1]  <= flight_valid[0] && !bist_hold;
      flight_first[1]  <= flight_first[0];
      flight_region[1] <= flight_region[0];
    end
  end

  assign in_flight = 2'(flight_valid[0]) + 2'(flight_valid[1]);

  // word queue
  logic [31:0] queue_data [4];
  logic        queue_first [4];
  logic        queue_region [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        load;

  assign load = queue_count >= 3'd2 && (!wr_valid || wr_ready);

  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic clk_queue;

    odc_clock_gate u_gate_queue (
      .clk         (root_clk),
      .enable      (unit_enable && flight_valid[1] && queue_write == 2'(e)),
      .test_enable (scan_en),
      .gclk        (clk_queue)
    );

    always_ff @(posedge clk_queue or negedge rst_n) begin
      if (!rst_n) begin
        queue_data[e]   <= '0;
        queue_first[e]  <= 1'b0;
        queue_region[e] <= 1'b0;
      end else begin
        queue_data[e]   <= buf_data;
        queue_first[e]  <= flight_first[1];
        queue_region[e] <= flight_region[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (bist_hold) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (flight_valid[1]) begin
        queue_write <= queue_write + 2'd1;
      end
      if (load) begin
        queue_read <= queue_read + 2'd2;
      end
      queue_count <= queue_count + 3'(flight_valid[1]) - (load ? 3'd2 : 3'd0);
    end
  end

  // 64-bit word toward the store manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (bist_hold) begin
      wr_valid <= 1'b0;
    end else if (load) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  logic clk_wr_data;

  odc_clock_gate u_gate_wr_data (
    .clk         (root_clk),
    .enable      (unit_enable && !bist_hold && load),
    .test_enable (scan_en),
    .gclk        (clk_wr_data)
  );

  always_ff @(posedge clk_wr_data or negedge rst_n) begin
    if (!rst_n) begin
      wr_data   <= '0;
      wr_first  <= 1'b0;
      wr_region <= 1'b0;
    end else begin
      wr_data   <= {queue_data[queue_read], queue_data[queue_read + 2'd1]};
      wr_first  <= queue_first[queue_read];
      wr_region <= queue_region[queue_read];
    end
  end

  assign active = write_pointer != read_pointer || flight_valid[0] || flight_valid[1]
                  || queue_count != 3'd0 || wr_valid;

endmodule
