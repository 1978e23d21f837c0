// Bit window of the parser: input buffer reads into a sixteen-word ring, and the aligned window
module dec_window (
  input  logic               clk,
  input  logic               rst_n,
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
  input  logic [3:0]         header_slot,
  output logic [4:0]         filled,
  output logic [79:0]        window,
  output logic signed [9:0]  window_bits,
  output logic [13:0]        header_fullness
);

  logic [31:0] ring [16];
  logic [9:0]  read_count;
  logic        read_wait;
  logic        read_arrive;
  logic [9:0]  buffered;
  logic [4:0]  ahead;

  // Keep up to fourteen words ahead of the parser's word. A group is checked against a window
  // taken three cycles earlier, so the ring must run about nine words ahead at 79-bit groups. The
  // slot behind the parser's word is never refilled, because it may hold the lower half of a
  // frame header that the parser has yet to load.
  assign buffered = buf_written - read_count;
  assign ahead = filled + {4'b0, read_wait} + {4'b0, read_arrive} - consumed_word;
  assign buf_read = !flush && (buffered != 10'd0) && ($signed(ahead) < 5'sd14);
  assign buf_read_addr = read_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count  <= '0;
      read_wait   <= 1'b0;
      read_arrive <= 1'b0;
      filled      <= '0;
    end else if (flush) begin
      read_count  <= '0;
      read_wait   <= 1'b0;
      read_arrive <= 1'b0;
      filled      <= '0;
    end else begin
      read_wait   <= buf_read;
      read_arrive <= read_wait;
      if (buf_read) begin
        read_count <= read_count + 10'd1;
      end
      if (read_arrive) begin
        filled <= filled + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        ring[i] <= '0;
      end
    end else if (read_arrive && !flush) begin
      ring[filled[3:0]] <= buf_read_data;
    end
  end

  // aligned window
  logic [127:0] four_words;
  logic [3:0]   slot;
  logic [4:0]   words_ahead;

  assign slot = select_word[3:0];
  assign four_words = {ring[slot], ring[slot + 4'd1], ring[slot + 4'd2], ring[slot + 4'd3]};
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
