// Core-clock side of the registers: sticky status, counters, tables_loaded and the BIST start pulse
module regs_status (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        ev_overflow,
  input  logic        ev_starved,
  input  logic        ev_framing,
  input  logic        ev_displaced,
  input  logic        bist_done,
  input  logic [13:0] bist_fail,
  input  logic        bist_busy,
  input  logic        bist_hold,

  input  logic [5:0]  status_clear,
  input  logic        tables_set,
  input  logic        bist_request,

  output logic [5:0]  status,
  output logic        tables_loaded,
  output logic [15:0] displaced_count,
  output logic        core_up,
  output logic        bist_start,
  output logic        active
);

  // Strobes from the AXI side last one aclk cycle, which is two core cycles,
  // so only their first core cycle acts. A second clear would otherwise erase
  // an event that arrived between the two.
  logic strobe;
  logic strobe_seen;
  logic strobe_first;

  assign strobe       = (status_clear != 6'd0) || tables_set || bist_request;
  assign strobe_first = !strobe_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= strobe;
    end
  end

  // sticky status
  logic       bist_done_q;
  logic       bist_finished;
  logic [5:0] events;
  logic [5:0] clears;

  assign bist_finished = bist_done && !bist_done_q;
  assign events        = {bist_finished && (bist_fail != 14'd0), bist_finished,
                          ev_displaced, ev_framing, ev_starved, ev_overflow};
  assign clears        = strobe_first ? status_clear : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_q <= 1'b0;
      status      <= '0;
    end else begin
      bist_done_q <= bist_done;
      status      <= (status & ~clears) | events;
    end
  end

  // tables and BIST start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_loaded <= 1'b0;
      bist_start    <= 1'b0;
    end else begin
      bist_start <= bist_request && strobe_first;
      if (bist_start || bist_busy || bist_hold) begin
        tables_loaded <= 1'b0;
      end else if (tables_set && strobe_first) begin
        tables_loaded <= 1'b1;
      end
    end
  end

  // displaced pixels, saturating
  logic clk_displaced_count;

  odc_clock_gate u_gate_displaced_count (
    .clk         (root_clk),
    .enable      (active && ev_displaced && (displaced_count != 16'hFFFF)),
    .test_enable (scan_en),
    .gclk        (clk_displaced_count)
  );

  always_ff @(posedge clk_displaced_count or negedge rst_n) begin
    if (!rst_n) begin
      displaced_count <= '0;
    end else begin
      displaced_count <= displaced_count + 16'd1;
    end
  end

  // Set one cycle after the core reset ends. The AXI side samples it to end a
  // table access with SLVERR when the core is or was in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign active = strobe || strobe_seen || bist_start || (events != 6'd0) || (bist_done != bist_done_q)
                  || ((bist_busy || bist_hold) && tables_loaded) || !core_up;

endmodule
