// Encoder words to the memory write port, with the word address and a skid register
module sm_write_stream (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_region,
  input  logic [19:0] base,

  output logic        mem_wr_valid,
  input  logic        mem_wr_ready,
  output logic [19:0] mem_wr_addr,
  output logic [63:0] mem_wr_data,

  output logic        accepted,
  output logic        accepted_region,
  output logic        accepted_first,
  output logic        busy
);

  // word index and address within the frame, restarted by the header word
  logic [19:0] next_index;
  logic [19:0] next_addr;
  logic [19:0] push_addr;
  logic        take;
  logic        push;

  assign take      = wr_valid && wr_ready;
  assign push_addr = wr_first ? base : next_addr;

  // A word past the end of its region is taken from the encoder but not
  // written, so an overflow never reaches the other frame.
  assign push = take && (wr_first || (next_index < odc_pkg::REGION_WORDS));

  logic clk_next_index;

  odc_clock_gate u_gate_next_index (
    .clk         (root_clk),
    .enable      (unit_enable && take),
    .test_enable (scan_en),
    .gclk        (clk_next_index)
  );

  always_ff @(posedge clk_next_index or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      next_addr  <= '0;
    end else begin
      next_index <= wr_first ? 20'd1 : next_index + 20'd1;
      next_addr  <= push_addr + 20'd1;
    end
  end

  // output and skid registers
  logic        out_region;
  logic        out_first;
  logic        skid_valid;
  logic [19:0] skid_addr;
  logic [63:0] skid_data;
  logic        skid_region;
  logic        skid_first;
  logic        out_free;

  assign wr_ready  = !skid_valid;
  assign out_free  = !mem_wr_valid || mem_wr_ready;

  // The output gate takes mem_wr_ready straight from the port. An enable
  // registered from it would act a cycle late and repeat or drop a word.
  logic clk_mem_wr;
  logic clk_skid;

  odc_clock_gate u_gate_mem_wr (
    .clk         (root_clk),
    .enable      (unit_enable && out_free),
    .test_enable (scan_en),
    .gclk        (clk_mem_wr)
  );

  always_ff @(posedge clk_mem_wr or negedge rst_n) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
      mem_wr_addr  <= '0;
      mem_wr_data  <= '0;
      out_region   <= 1'b0;
      out_first    <= 1'b0;
    end else if (skid_valid) begin
      mem_wr_valid <= 1'b1;
      mem_wr_addr  <= skid_addr;
      mem_wr_data  <= skid_data;
      out_region   <= skid_region;
      out_first    <= skid_first;
    end else begin
      mem_wr_valid <= push;
      mem_wr_addr  <= push_addr;
      mem_wr_data  <= wr_data;
      out_region   <= wr_region;
      out_first    <= wr_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  odc_clock_gate u_gate_skid (
    .clk         (root_clk),
    .enable      (unit_enable && !out_free && push),
    .test_enable (scan_en),
    .gclk        (clk_skid)
  );

  always_ff @(posedge clk_skid or negedge rst_n) begin
    if (!rst_n) begin
      skid_addr   <= '0;
      skid_data   <= '0;
      skid_region <= 1'b0;
      skid_first  <= 1'b0;
    end else begin
      skid_addr   <= push_addr;
      skid_data   <= wr_data;
      skid_region <= wr_region;
      skid_first  <= wr_first;
    end
  end

  assign accepted        = mem_wr_valid && mem_wr_ready;
  assign accepted_region = out_region;
  assign accepted_first  = out_first;
  assign busy            = wr_valid || mem_wr_valid || skid_valid;

endmodule
