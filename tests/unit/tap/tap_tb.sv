// Unit bench of the TAP, with the BIST sequencer behind it
`timescale 1ns/1ps

module tap_tb;

  localparam logic [13:0] FAIL_PATTERN = 14'b10_0100_0001_0010;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  int   errors = 0;

  always #4.255 clk = !clk;
  always #25 tck = !tck;

  logic        bist_request;
  logic        bist_busy;
  logic        bist_done;
  logic [13:0] bist_fail;
  logic [13:0] collar_fail;
  logic [2:0]  bist_enable;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_port_b;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_hold;

  odc_tap dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  odc_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bist_start  (1'b0),
    .tap_request (bist_request),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_hold   (bist_hold),
    .collar_fail (collar_fail),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // stand-in collars: the pattern appears once the last group has run
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      collar_fail <= '0;
    end else if (bist_enable[2]) begin
      collar_fail <= FAIL_PATTERN;
    end
  end

  // tdo may change only on a falling edge of tck
  realtime last_fall;

  always @(negedge tck) begin
    last_fall = $realtime;
  end

  always @(tdo) begin
    if (trst_n && $realtime != last_fall) begin
      $display("ERROR: tdo changed at %0t, away from a falling edge of tck", $realtime);
      errors++;
    end
  end

  // one tck cycle: inputs set after the falling edge, tdo sampled at the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    tick(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle through a shift back to Run-Test/Idle
  task automatic shift(input logic ir, input int length, input logic [31:0] data_in,
                       output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    if (ir) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code, input string name);
    logic [31:0] captured;
    shift(1'b1, 4, {28'b0, code}, captured);
    if (captured[3:0] != 4'b0001) begin
      $display("ERROR: %s: Capture-IR gave %b, expected 0001", name, captured[3:0]);
      errors++;
    end
  endtask

  task automatic expect_dr(input int length, input logic [31:0] data_in,
                           input logic [31:0] expected, input string name);
    logic [31:0] data_out;
    shift(1'b0, length, data_in, data_out);
    if (data_out != expected) begin
      $display("ERROR: %s: read %h, expected %h", name, data_out, expected);
      errors++;
    end else begin
      $display("%s: %h", name, data_out);
    end
  endtask

  task automatic wait_tck(input int cycles);
    repeat (cycles) @(posedge tck);
  endtask

  initial begin
    logic [31:0] data_out;

    // reset leaves IDCODE selected
    repeat (3) @(posedge tck);
    rst_n = 1'b1;
    trst_n = 1'b1;
    step(1'b0);
    expect_dr(32, 32'h0, 32'h1000_0001, "IDCODE after trst_n");

    // BYPASS: one bit of delay, captured as 0
    load_ir(4'b1111, "BYPASS");
    expect_dr(9, 32'h0AD, 32'h15A, "BYPASS");

    // an unused code behaves as BYPASS
    load_ir(4'b0110, "unused");
    expect_dr(5, 32'h1F, 32'h1E, "unused code");

    // five cycles with TMS high return to IDCODE
    repeat (5) step(1'b1);
    step(1'b0);
    expect_dr(32, 32'h0, 32'h1000_0001, "IDCODE after Test-Logic-Reset");

    // status before any run
    load_ir(4'b0010, "MBIST_STATUS");
    expect_dr(16, 32'h0, 32'h0, "status idle");

    // MBIST_START with a 0 requests nothing
    load_ir(4'b0011, "MBIST_START");
    shift(1'b0, 1, 32'h0, data_out);
    wait_tck(4);
    if (bist_request || bist_busy) begin
      $display("ERROR: MBIST_START with 0 started a run");
      errors++;
    end

    // with a 1 it starts one run, and the request falls once busy is seen
    shift(1'b0, 1, 32'h1, data_out);
    wait_tck(8);
    if (!bist_busy || bist_request) begin
      $display("ERROR: MBIST_START: busy %b, request %b", bist_busy, bist_request);
      errors++;
    end
    load_ir(4'b0010, "MBIST_STATUS");
    expect_dr(16, 32'h0, 32'h4000, "status busy");

    // about 15,400 core cycles later
    wait_tck(2800);
    expect_dr(16, 32'h0, {16'b0, 2'b10, FAIL_PATTERN}, "status done");

    // a TAP reset with the request never raised again starts nothing
    trst_n = 1'b0;
    wait_tck(2);
    trst_n = 1'b1;
    wait_tck(10);
    if (bist_busy || !bist_done) begin
      $display("ERROR: TAP reset changed the BIST state");
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
