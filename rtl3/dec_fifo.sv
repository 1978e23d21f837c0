// Sixteen-pixel output FIFO toward the overdrive unit, with space reserved per committed group
module dec_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        push,
  input  logic        push_first,
  input  logic        push_ok,
  input  logic [1:0]  push_tag,
  input  logic [23:0] push_data,

  input  logic        reserve,
  output logic        space_ok,

  output logic        fifo_valid,
  output logic        fifo_first,
  output logic [1:0]  fifo_tag,
  output logic        fifo_ok,
  output logic [23:0] fifo_data,
  input  logic        od_pop
);

  localparam int DEPTH = 16;

  logic [27:0] entry [DEPTH];
  logic [4:0]  write_count;
  logic [4:0]  read_count;
  logic        pop;

  assign fifo_valid = (write_count != read_count);
  assign pop = od_pop && fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      read_count  <= '0;
    end else if (flush) begin
      write_count <= '0;
      read_count  <= '0;
    end else begin
      if (push) begin
        write_count <= write_count + 5'd1;
      end
      if (pop) begin
        read_count <= read_count + 5'd1;
      end
    end
  end

  // one gate per entry
  logic [DEPTH-1:0] clk_entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    odc_clock_gate u_gate_entry (
      .clk         (root_clk),
      .enable      (unit_enable && push && !flush && (write_count[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gclk        (clk_entry[e])
    );

    always_ff @(posedge clk_entry[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry[e] <= '0;
      end else begin
        entry[e] <= {push_first, push_tag, push_ok, push_data};
      end
    end
  end

  assign {fifo_first, fifo_tag, fifo_ok, fifo_data} = entry[read_count[3:0]];

  // A group is committed only when its three pixels are sure of a place.
  logic [4:0] credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 5'(DEPTH);
    end else if (flush) begin
      credit <= 5'(DEPTH);
    end else begin
      credit <= credit - (reserve ? 5'd3 : 5'd0) + (pop ? 5'd1 : 5'd0);
    end
  end

  assign space_ok = (credit >= 5'd3);

endmodule
