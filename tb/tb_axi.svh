// AXI4-Lite master and protocol monitor

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_FRAME_WIDTH  = 12'h010;
  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h014;
  localparam logic [11:0] REG_FRAME_BASE0  = 12'h018;
  localparam logic [11:0] REG_FRAME_BASE1  = 12'h01C;
  localparam logic [11:0] REG_DISPLACED    = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h024;
  localparam logic [11:0] REG_TABLES       = 12'h028;
  localparam logic [11:0] REG_BIST_CTRL    = 12'h02C;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h030;
  localparam logic [11:0] TABLE_BASE       = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h0DC0_0100;

  // STATUS bits
  localparam int ST_OVERFLOW  = 0;
  localparam int ST_STARVED   = 1;
  localparam int ST_FRAMING   = 2;
  localparam int ST_DISPLACED = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_BIST_BUSY = 8;
  localparam int ST_TABLES    = 9;

  // responses; ABORTED stands for a transfer cut off by aresetn
  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;

  int axi_fixed_order = -1;

  // Set while a run drives a second write into the slave as a table write waits for its
  // slot. The slave takes it and holds it behind that write's response.
  bit axi_write_behind_table = 1'b0;

  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  bit axi_write_taken = 1'b0;
  bit axi_read_taken = 1'b0;
  longint axi_taken_cycle = -1;

  // Address and data are taken in either order; order 0 presents both together,
  // 1 the address first and 2 the data first.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output int response);
    int order;
    int lag;
    int ready_delay;
    int count;
    bit address_done;
    bit data_done;

    if (address == REG_BIST_CTRL && strobe[0] && data[0]) begin
      bist_requested = 1'b1;
    end

    order = (axi_fixed_order >= 0) ? axi_fixed_order : random_range(0, 2);
    lag = random_range(1, 2);
    ready_delay = random_percent(70) ? 0 : random_range(1, 3);
    address_done = 1'b0;
    data_done = 1'b0;
    response = RESP_ABORTED;

    while (axi_write_busy) begin
      @(negedge clk);
    end
    axi_write_busy = 1'b1;
    axi_write_taken = 1'b0;

    // address and data
    aclk_point();
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random_word());
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    count = 0;
    while (!(address_done && data_done)) begin
      if (!aresetn) begin
        axi_write_busy = 1'b0;
        return;
      end
      s_axi_awvalid = !address_done && (order != 2 || count >= lag);
      s_axi_wvalid = !data_done && (order != 1 || count >= lag);
      #1;
      if (!aresetn) begin
        axi_write_busy = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      count++;
      if (count > 2000) begin
        fail($sformatf("AXI write to %03h not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_write_busy = 1'b0;
        return;
      end
      aclk_point();
    end
    axi_write_taken = 1'b1;
    axi_taken_cycle = cycle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'(random_word());
    s_axi_wdata = random_word();
    s_axi_wstrb = 4'(random_word());

    // response
    count = 0;
    forever begin
      if (!aresetn) begin
        axi_write_busy = 1'b0;
        return;
      end
      s_axi_bready = (count >= ready_delay);
      #1;
      if (!aresetn) begin
        axi_write_busy = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = int'(s_axi_bresp);
        break;
      end
      count++;
      if (count > 4000) begin
        fail($sformatf("no write response for %03h", address));
        s_axi_bready = 1'b0;
        axi_write_busy = 1'b0;
        return;
      end
      aclk_point();
    end
    aclk_point();
    s_axi_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response);
    int ready_delay;
    int count;

    ready_delay = random_percent(70) ? 0 : random_range(1, 3);
    response = RESP_ABORTED;
    data = '0;

    while (axi_read_busy) begin
      @(negedge clk);
    end
    axi_read_busy = 1'b1;
    axi_read_taken = 1'b0;

    // address
    aclk_point();
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_word());
    count = 0;
    forever begin
      if (!aresetn) begin
        axi_read_busy = 1'b0;
        return;
      end
      s_axi_arvalid = 1'b1;
      #1;
      if (!aresetn) begin
        axi_read_busy = 1'b0;
        return;
      end
      if (s_axi_arready) begin
        break;
      end
      count++;
      if (count > 2000) begin
        fail($sformatf("AXI read of %03h not taken", address));
        s_axi_arvalid = 1'b0;
        axi_read_busy = 1'b0;
        return;
      end
      aclk_point();
    end
    aclk_point();
    axi_read_taken = 1'b1;
    axi_taken_cycle = cycle;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_word());

    // data
    count = 0;
    forever begin
      if (!aresetn) begin
        axi_read_busy = 1'b0;
        return;
      end
      s_axi_rready = (count >= ready_delay);
      #1;
      if (!aresetn) begin
        axi_read_busy = 1'b0;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
        break;
      end
      count++;
      if (count > 4000) begin
        fail($sformatf("no read data for %03h", address));
        s_axi_rready = 1'b0;
        axi_read_busy = 1'b0;
        return;
      end
      aclk_point();
    end
    aclk_point();
    s_axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // register helpers
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read of %03h answered %0d", address, response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)",
                     what, address, data, expected, mask));
    end
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_register(address, data);
      if ((data & mask) == value) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: register %03h still %08h after %0d cycles", what, address, data, limit));
        return;
      end
    end
  endtask

  // table word i of 768 (256 each of R, G and B)
  function automatic logic [11:0] table_address(input int word);
    return TABLE_BASE + 12'((word / 256) * 12'h400) + 12'((word % 256) * 4);
  endfunction

  task automatic write_table_word(input int word, input logic [31:0] data, input int expected);
    int response;
    axi_write(table_address(word), data, 4'hF, response);
    if (response != expected) begin
      fail($sformatf("table write %0d answered %0d, expected %0d", word, response, expected));
    end
  endtask

  task automatic load_tables(input bit identity);
    for (int i = 0; i < 768; i++) begin
      write_table_word(i, identity ? tables_identity[i][31:0] : tables_typical[i][31:0], RESP_OKAY);
    end
  endtask

  task automatic check_tables(input bit identity, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    int response;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 768; i++) begin
      expected = identity ? tables_identity[i][31:0] : tables_typical[i][31:0];
      axi_read(table_address(i), data, response);
      if (response != RESP_OKAY || data != expected) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: table word %0d reads %08h (response %0d), expected %08h",
                         what, i, data, response, expected));
        end
      end
    end
  endtask

  // Protocol monitor at the aclk sample points. The handshake registers clear as
  // aresetn falls and load 0 at the first edge that samples it high again, so the
  // outputs are checked as quiet while aresetn is low and for one cycle after that edge.
  int          axi_low_edges = 0;
  int          axi_high_edges = 0;
  logic        aresetn_sampled = 1'b0;
  int          axi_aw_count = 0;
  int          axi_w_count = 0;
  int          axi_b_count = 0;
  int          axi_ar_count = 0;
  int          axi_r_count = 0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  b_waiting_resp = '0;
  logic [1:0]  r_waiting_resp = '0;
  logic [31:0] r_waiting_data = '0;

  always @(negedge clk) begin
    if (aclk) begin
      #1;
      axi_monitor();
    end
  end

  function automatic void axi_monitor();
    int written;

    // aresetn as sampled by the edge that produced the current outputs
    axi_low_edges = aresetn_sampled ? 0 : axi_low_edges + 1;
    axi_high_edges = aresetn_sampled ? axi_high_edges + 1 : 0;
    aresetn_sampled = aresetn;

    if (!checks_armed) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end

    if (!aresetn || axi_high_edges < 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail_once("AXI quiet in reset", $sformatf("AXI slave active in reset or in the cycle after its release edge (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
    if (!aresetn || axi_low_edges > 0) begin
      axi_aw_count = 0;
      axi_w_count = 0;
      axi_b_count = 0;
      axi_ar_count = 0;
      axi_r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      return;
    end

    // responses held until taken
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_waiting_resp)) begin
      fail_once("B held", "bvalid or bresp changed before bready");
    end
    if (r_waiting && (!s_axi_rvalid || s_axi_rresp != r_waiting_resp || s_axi_rdata != r_waiting_data)) begin
      fail_once("R held", "rvalid, rresp or rdata changed before rready");
    end

    // a response only for a request
    written = (axi_aw_count < axi_w_count) ? axi_aw_count : axi_w_count;
    if (s_axi_bvalid && axi_b_count >= written) begin
      fail("write response without a write");
    end
    if (s_axi_rvalid && axi_r_count >= axi_ar_count) begin
      fail("read data without a read");
    end
    if (s_axi_bvalid && s_axi_bresp != 2'b00 && s_axi_bresp != 2'b10) begin
      fail($sformatf("bresp %b", s_axi_bresp));
    end
    if (s_axi_rvalid && s_axi_rresp != 2'b00 && s_axi_rresp != 2'b10) begin
      fail($sformatf("rresp %b", s_axi_rresp));
    end

    // one transaction at a time, with the write's two channels taken together
    if (s_axi_awready != s_axi_wready) begin
      fail_once("awready with wready", $sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    end
    if (((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
        && (axi_b_count < written || axi_r_count < axi_ar_count) && !axi_write_behind_table) begin
      fail_once("one transaction at a time", "a transaction taken while a response is pending");
    end

    // transfers at the coming edge
    if (aresetn) begin
      axi_aw_count += int'(s_axi_awvalid && s_axi_awready);
      axi_w_count += int'(s_axi_wvalid && s_axi_wready);
      axi_b_count += int'(s_axi_bvalid && s_axi_bready);
      axi_ar_count += int'(s_axi_arvalid && s_axi_arready);
      axi_r_count += int'(s_axi_rvalid && s_axi_rready);
    end
    b_waiting = s_axi_bvalid && !s_axi_bready && aresetn;
    b_waiting_resp = s_axi_bresp;
    r_waiting = s_axi_rvalid && !s_axi_rready && aresetn;
    r_waiting_resp = s_axi_rresp;
    r_waiting_data = s_axi_rdata;
  endfunction
