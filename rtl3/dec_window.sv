// Bit window of the parser: input buffer reads into an eight-word ring, and the aligned window
module dec_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               root_clk,
  input  logic               unit_enable,
  input  logic               scan_en,
  input  logic               flush,

  // input buffer read side
  input  logic [9:0]         buf_written,
  output logic               buf_read,
  output logic [8:0]         buf_read_addr,
  input  logic [31:0]        buf_read_data,

  // parser position
  input  logic [4:0]         consumed_word,
  input  logic [4:0]         select_word,
  input  logic [4:0]         select_bit,
  input  logic [2:0]         header_slot,
  output logic [4:0]         filled,
  output logic [79:0]        window,
  output logic signed [9:0]  window_bits,
  output logic [13:0]        header_fullness
);

  logic [31:0] ring [8];
  logic [9:0]  read_count;
  logic        read_wait;
  logic        read_arrive;
  logic [9:0]  buffered;
  logic [4:0]  ahead;

  // Every slot may run ahead of the parser's word. A frame header that the parser has yet to load
  // always lies at or ahead of that word, so no slot needs to be kept behind it.
  assign buffered = buf_written - read_count;
  assign ahead = filled + {4'b0, read_wait} + {4'b0, read_arrive} - consumed_word;
  assign buf_read = !flush && (buffered != 10'd0) && ($signed(ahead) < 5'sd8);
  assign buf_read_addr = read_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait   <= 1'b0;
      read_arrive <= 1'b0;
      filled      <= '0;
    end else if (flush) begin
      read_wait   <= 1'b0;
      read_arrive <= 1'b0;
      filled      <= '0;
    end else begin
      read_wait   <= buf_read;
      read_arrive <= read_wait;
      if (read_arrive) begin
        filled <= filled + 5'd1;
      end
    end
  end

  logic clk_read_count;

  odc_clock_gate u_gate_read_count (
    .clk         (root_clk),
    .enable      (unit_enable && (flush || buf_read)),
    .test_enable (scan_en),
    .gclk        (clk_read_count)
  );

  always_ff @(posedge clk_read_count or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (flush) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 10'd1;
    end
  end

  // one gate per ring slot
  logic [7:0] clk_ring;

  for (genvar i = 0; i < 8; i++) begin : g_ring
    odc_clock_gate u_gate_ring (
      .clk         (root_clk),
      .enable      (unit_enable && read_arrive && !flush && (filled[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gclk        (clk_ring[i])
    );

    always_ff @(posedge clk_ring[i] or negedge rst_n) begin
      if (!rst_n) begin
        ring[i] <= '0;
      end else begin
        ring[i] <= buf_read_data;
      end
    end
  end

  // aligned window
  logic [2:0]   slot;
  logic [127:0] four_words;
  logic [4:0]   words_ahead;

  assign slot = select_word[2:0];
  assign four_words = {ring[slot], ring[slot + 3'd1], ring[slot + 3'd2], ring[slot + 3'd3]};
  assign words_ahead = filled - select_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= '0;
      window_bits <= '0;
    end else begin
      window      <= 80'((four_words << select_bit) >> 48);
      window_bits <= $signed({words_ahead, 5'b0}) - $signed({5'b0, select_bit});
    end
  end

  assign header_fullness = ring[header_slot][13:0];

endmodule
