// TAP driver

  localparam int           IR_LENGTH = 4;
  localparam logic [3:0]   IR_CAPTURE = 4'b0001;
  localparam logic [3:0]   IR_IDCODE = 4'b0001;
  localparam logic [3:0]   IR_MBIST_STATUS = 4'b0010;
  localparam logic [3:0]   IR_MBIST_START = 4'b0011;
  localparam logic [3:0]   IR_BYPASS = 4'b1111;
  localparam logic [31:0]  IDCODE_VALUE = 32'h1000_0001;

  // the driver's idea of the controller state: in Test-Logic-Reset, or in Run-Test/Idle
  bit tap_at_reset = 1'b1;
  bit tap_busy = 1'b0;
  longint tap_updates = 0;

  function automatic void tap_state_reset();
    tap_at_reset = 1'b1;
  endfunction

  // one tck cycle: tms and tdi change after the falling edge, tdo is read at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    if (tap_at_reset) begin
      tap_step(1'b0, 1'b0, unused);
      tap_at_reset = 1'b0;
    end
  endtask

  // five cycles with tms high reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_at_reset = 1'b1;
  endtask

  // shift from Run-Test/Idle through Capture, Shift, Exit1 and Update back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic bit_out;
    while (tap_busy) begin
      @(negedge tck);
    end
    tap_busy = 1'b1;
    tap_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_updates++;
    tap_step(1'b0, 1'b0, bit_out);
    tap_busy = 1'b0;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    if (code == IR_MBIST_START) begin
      bist_requested = 1'b1;
    end
    tap_shift(1'b1, IR_LENGTH, {60'h0, code}, captured);
    if (captured[3:0] != IR_CAPTURE) begin
      fail($sformatf("TAP instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  // after Test-Logic-Reset the data register is IDCODE, without loading an instruction
  task automatic check_idcode(input string what);
    logic [63:0] data;
    tap_data(32, 64'(random_word()), data);
    if (data[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, data[31:0], IDCODE_VALUE));
    end
  endtask

  // {done, busy, fail[13:0]}
  task automatic tap_bist_status(output logic [15:0] status);
    logic [63:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(16, 64'(random_word()), data);
    status = data[15:0];
  endtask

  task automatic tap_bist_start();
    logic [63:0] data;
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'h1, data);
  endtask

  // tdo changes only after a falling edge of tck
  always @(tdo) begin
    if (checks_armed && trst_n && tck && $realtime > 100.0) begin
      fail("tdo changed while tck was high");
    end
  end
