// Bilinear blend of one table cell: along the current level, then the previous level
module od_interp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] corners,
  input  logic [3:0]  current_fraction,
  input  logic [3:0]  previous_fraction,
  output logic [7:0]  level
);

  // edge 5: top and bottom rows
  logic [4:0]  current_weight;
  logic [11:0] top_next;
  logic [11:0] bottom_next;
  logic [11:0] top;
  logic [11:0] bottom;

  assign current_weight = 5'd16 - {1'b0, current_fraction};

  assign top_next    = 12'(corners[7:0] * current_weight) + 12'(corners[15:8] * current_fraction);
  assign bottom_next = 12'(corners[23:16] * current_weight) + 12'(corners[31:24] * current_fraction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top    <= '0;
      bottom <= '0;
    end else begin
      top    <= top_next;
      bottom <= bottom_next;
    end
  end

  // edge 6: blend and round
  logic [4:0]  previous_weight;
  logic [15:0] sum;

  assign previous_weight = 5'd16 - {1'b0, previous_fraction};

  assign sum = 16'(top * previous_weight) + 16'(bottom * previous_fraction) + 16'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= 8'(sum >> 8);
    end
  end

endmodule
