// Unit testbench of the register unit
`timescale 1ns / 1ps

module regs_tb;

  // aclk runs at half the core clock with rising edges aligned
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      aclk = 1'b1;
      #10;
      aclk = 1'b0;
      #10;
    end
  end

  logic        aresetn;
  logic        rst_n;
  logic        scan_mode;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        ctrl_enable;
  logic        ctrl_force_bypass;
  logic [10:0] frame_width;
  logic [9:0]  frame_height;
  logic [19:0] base0;
  logic [19:0] base1;
  logic        tables_loaded;

  logic        tbl_req;
  logic        tbl_we;
  logic [1:0]  tbl_sel;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_wmask;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        tbl_err;

  logic        ev_overflow;
  logic        ev_starved;
  logic        ev_framing;
  logic        ev_displaced;
  logic [15:0] frame_count;
  logic        bist_hold;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [13:0] bist_fail;

  odc_regs dut (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (3'd0),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (3'd0),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .ctrl_enable       (ctrl_enable),
    .ctrl_force_bypass (ctrl_force_bypass),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .base0             (base0),
    .base1             (base1),
    .tables_loaded     (tables_loaded),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_sel           (tbl_sel),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_wmask         (tbl_wmask),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .tbl_err           (tbl_err),
    .ev_overflow       (ev_overflow),
    .ev_starved        (ev_starved),
    .ev_framing        (ev_framing),
    .ev_displaced      (ev_displaced),
    .frame_count       (frame_count),
    .bist_hold         (bist_hold),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: %08x, expected %08x", what, got, want));
    end
  endtask

  // AXI master, driving at the falling edge of aclk
  int skew_limit = 3;

  task automatic send_aw(input logic [11:0] addr);
    repeat ($urandom_range(skew_limit)) @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    forever begin
      #1;
      if (s_axi_awready) break;
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    repeat ($urandom_range(skew_limit)) @(negedge aclk);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      #1;
      if (s_axi_wready) break;
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = $urandom;
  endtask

  task automatic take_b(output logic [1:0] resp);
    repeat ($urandom_range(skew_limit)) @(negedge aclk);
    s_axi_bready = 1'b1;
    for (int cycles = 0; ; cycles++) begin
      #1;
      if (s_axi_bvalid) break;
      if (cycles > 200) $fatal(1, "no write response");
      @(negedge aclk);
    end
    resp = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr);
    repeat ($urandom_range(skew_limit)) @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    forever begin
      #1;
      if (s_axi_arready) break;
      @(negedge aclk);
    end
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] resp);
    repeat ($urandom_range(skew_limit)) @(negedge aclk);
    s_axi_rready = 1'b1;
    for (int cycles = 0; ; cycles++) begin
      #1;
      if (s_axi_rvalid) break;
      if (cycles > 200) $fatal(1, "no read response");
      @(negedge aclk);
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp);
    @(negedge aclk);
    fork
      send_aw(addr);
      send_w(data, strobe);
      take_b(resp);
    join
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge aclk);
    fork
      send_ar(addr);
      take_r(data, resp);
    join
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    write(addr, data, strobe, resp);
    expect_value($sformatf("bresp of write to %03x", addr), 32'(resp), 32'(OKAY));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    read(addr, data, resp);
    expect_value($sformatf("rresp of read from %03x", addr), 32'(resp), 32'(want_resp));
    expect_value($sformatf("read from %03x", addr), data, want);
  endtask

  // overdrive side of the table handshake
  logic [31:0] tables [3][256];
  int          od_delay_limit = 8;
  bit          od_error;
  bit          od_stall;
  int          od_writes = 0;
  int          od_reads = 0;

  typedef enum {OD_IDLE, OD_WAIT, OD_ACK} od_state_t;

  od_state_t od_state;
  int        od_wait;

  always @(negedge clk) begin
    if (!rst_n) begin
      od_state = OD_IDLE;
      tbl_ack = 1'b0;
      tbl_err = 1'b0;
    end else begin
      case (od_state)
        OD_IDLE: begin
          if (tbl_req) begin
            od_wait = $urandom_range(od_delay_limit);
            od_state = OD_WAIT;
          end
        end
        OD_WAIT: begin
          if (!tbl_req) begin
            od_state = OD_IDLE;
          end else if (od_wait == 0 && !od_stall) begin
            if (tbl_sel > 2'd2) begin
              fail("table select out of range");
            end else if (!od_error && tbl_we) begin
              tables[tbl_sel][tbl_index] = (tables[tbl_sel][tbl_index] & ~tbl_wmask) | (tbl_wdata & tbl_wmask);
              od_writes++;
            end else if (!od_error) begin
              od_reads++;
            end
            tbl_rdata = od_error ? 32'hDEAD_BEEF : tables[tbl_sel][tbl_index];
            tbl_err = od_error;
            tbl_ack = 1'b1;
            od_state = OD_ACK;
          end else if (od_wait != 0) begin
            od_wait--;
          end
        end
        default: begin
          if (!tbl_req) begin
            tbl_ack = 1'b0;
            od_state = OD_IDLE;
          end
        end
      endcase
    end
  end

  // requests stay stable until acknowledged
  logic        held_req;
  logic [42:0] held_request;

  always @(negedge clk) begin
    if (held_req && tbl_req && !tbl_ack && held_request !== {tbl_we, tbl_sel, tbl_index, tbl_wdata}) begin
      fail("table request changed while pending");
    end
    held_req = tbl_req;
    held_request = {tbl_we, tbl_sel, tbl_index, tbl_wdata};
  end

  // no handshake ready and no response valid while aresetn is low
  always @(negedge aclk) begin
    #2;
    if (aresetn === 1'b0 && !scan_mode
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI handshake signal high in reset");
    end
  end

  // core-clock pulses
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  int bist_start_pulses = 0;
  int bist_start_length = 0;

  always @(negedge clk) begin
    if (bist_start === 1'b1) begin
      bist_start_length++;
    end else if (bist_start_length != 0) begin
      if (bist_start_length != 1) begin
        fail("bist_start longer than one cycle");
      end
      bist_start_pulses++;
      bist_start_length = 0;
    end
  end

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset();
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (2) @(negedge aclk);
    aresetn = 1'b1;
  endtask

  task automatic check_reset_values();
    read_expect(12'h000, 32'h0DC0_0100);
    read_expect(12'h004, 32'h0);
    read_expect(12'h00C, 32'h0);
    read_expect(12'h010, 32'd1920);
    read_expect(12'h014, 32'd720);
    read_expect(12'h018, 32'h00000);
    read_expect(12'h01C, 32'h2A800);
    read_expect(12'h028, 32'h0);
    read_expect(12'h02C, 32'h0);
  endtask

  // sequence
  logic [31:0] value;
  logic [31:0] data;
  logic [1:0]  resp;
  logic [1:0]  wresp;
  int          count_before;
  logic [19:0] base1_value;
  bit          address_taken;
  logic [31:0] expected_word;

  initial begin
    aresetn = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    ev_overflow = 1'b0;
    ev_starved = 1'b0;
    ev_framing = 1'b0;
    ev_displaced = 1'b0;
    frame_count = 16'd0;
    bist_hold = 1'b0;
    bist_busy = 1'b0;
    bist_done = 1'b0;
    bist_fail = '0;
    od_error = 1'b0;
    od_stall = 1'b0;
    held_req = 1'b0;
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 256; i++) begin
        tables[c][i] = $urandom;
      end
    end
    void'($urandom(5));

    repeat (4) @(negedge aclk);
    aresetn = 1'b1;
    rst_n = 1'b1;

    // reset values
    check_reset_values();
    read_expect(12'h008, 32'h0);
    read_expect(12'h020, 32'h0);
    read_expect(12'h024, 32'h0);
    read_expect(12'h030, 32'h0);
    expect_value("irq after reset", 32'(irq), 32'd0);
    expect_value("unit outputs after reset", {ctrl_enable, ctrl_force_bypass, tables_loaded, frame_width, frame_height},
                 {3'b000, 11'd1920, 10'd720});
    expect_value("base outputs after reset", {base0, base1}, {20'h00000, 20'h2A800});

    // read and write registers, whole words and single lanes
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h004, 32'h3);
    expect_value("ctrl outputs", {ctrl_force_bypass, ctrl_enable}, 2'b11);
    write_ok(12'h004, 32'h0000_0002);
    read_expect(12'h004, 32'h2);
    write_ok(12'h010, 32'h0000_05A0);
    read_expect(12'h010, 32'd1440);
    write_ok(12'h010, 32'h0000_0000, 4'b0010);
    read_expect(12'h010, 32'h0A0);
    write_ok(12'h014, 32'hFFFF_FFFF);
    read_expect(12'h014, 32'h3FF);
    write_ok(12'h018, 32'hFFFF_FFFF);
    read_expect(12'h018, 32'hFFFFF);
    write_ok(12'h018, 32'h0012_3456, 4'b0101);
    read_expect(12'h018, 32'h2FF56);
    write_ok(12'h01C, 32'h0005_4321);
    read_expect(12'h01C, 32'h54321);
    expect_value("geometry outputs", {frame_width, frame_height, base0, base1},
                 {11'h0A0, 10'h3FF, 20'h2FF56, 20'h54321});
    write_ok(12'h00C, 32'hFFFF_FFC0);
    read_expect(12'h00C, 32'h0);
    for (int i = 0; i < 20; i++) begin
      value = $urandom;
      write_ok(12'h01C, value);
      read_expect(12'h01C, {12'b0, value[19:0]});
    end
    base1_value = value[19:0];

    // read-only and write-only registers ignore writes
    write_ok(12'h000, 32'h0);
    read_expect(12'h000, 32'h0DC0_0100);
    frame_count = 16'hBEEF;
    write_ok(12'h024, 32'h0);
    read_expect(12'h024, 32'hBEEF);
    write_ok(12'h020, 32'h1234);
    read_expect(12'h020, 32'h0);

    // unmapped addresses
    read_expect(12'h034, 32'h0);
    read_expect(12'h100, 32'h0);
    read_expect(12'h3FC, 32'h0);
    write_ok(12'h034, 32'hFFFF_FFFF);
    write_ok(12'h3FC, 32'hFFFF_FFFF);
    read_expect(12'h034, 32'h0);
    read_expect(12'h01C, {12'b0, base1_value});

    // sticky status and the interrupt
    pulse(ev_overflow);
    pulse(ev_framing);
    repeat (2) @(negedge aclk);
    read_expect(12'h008, 32'h05);
    expect_value("irq while masked", 32'(irq), 32'd0);
    write_ok(12'h00C, 32'h04);
    repeat (2) @(negedge aclk);
    expect_value("irq enabled", 32'(irq), 32'd1);
    write_ok(12'h008, 32'h04);
    repeat (2) @(negedge aclk);
    expect_value("irq after clear", 32'(irq), 32'd0);
    read_expect(12'h008, 32'h01);
    write_ok(12'h008, 32'h3F);
    read_expect(12'h008, 32'h00);
    write_ok(12'h00C, 32'h3F);
    pulse(ev_starved);
    pulse(ev_displaced);
    repeat (2) @(negedge aclk);
    expect_value("irq without bus traffic", 32'(irq), 32'd1);
    read_expect(12'h008, 32'h0A);
    expect_value("irq on starved", 32'(irq), 32'd1);
    write_ok(12'h008, 32'h0A, 4'b0000);
    read_expect(12'h008, 32'h0A);
    write_ok(12'h008, 32'h0A);
    write_ok(12'h00C, 32'h00);

    // An event that arrives with a clear, or in the second core cycle of its
    // strobe, must stay set.
    for (int offset = -1; offset <= 2; offset++) begin
      pulse(ev_starved);
      @(negedge clk);
      fork
        write_ok(12'h008, 32'h02);
        begin
          if (offset >= 0) begin
            while (dut.status_clear == 6'd0) begin
              @(negedge clk);
            end
            repeat (offset) @(negedge clk);
            ev_starved = 1'b1;
            @(negedge clk);
            ev_starved = 1'b0;
          end
        end
      join
      repeat (2) @(negedge aclk);
      read(12'h008, data, resp);
      expect_value($sformatf("starved after clear with event at %0d", offset), data & 32'h2,
                   (offset >= 0) ? 32'h2 : 32'h0);
      write_ok(12'h008, 32'h02);
    end

    // BIST status and start
    bist_fail = 14'h2001;
    bist_busy = 1'b1;
    repeat (2) @(negedge aclk);
    read_expect(12'h030, 32'h0002_2001);
    read_expect(12'h008, 32'h100);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    repeat (2) @(negedge aclk);
    read_expect(12'h030, 32'h0001_2001);
    read_expect(12'h008, 32'h30);
    write_ok(12'h008, 32'h30);
    bist_done = 1'b0;
    bist_fail = '0;
    write_ok(12'h028, 32'h1);
    read_expect(12'h008, 32'h200);
    expect_value("tables_loaded", 32'(tables_loaded), 32'd1);
    count_before = bist_start_pulses;
    write_ok(12'h02C, 32'h0);
    write_ok(12'h02C, 32'h1);
    repeat (4) @(negedge clk);
    expect_value("bist_start pulses", bist_start_pulses - count_before, 1);
    expect_value("tables_loaded after BIST start", 32'(tables_loaded), 32'd0);
    write_ok(12'h028, 32'h1);
    bist_hold = 1'b1;
    repeat (2) @(negedge clk);
    bist_hold = 1'b0;
    expect_value("tables_loaded after BIST hold", 32'(tables_loaded), 32'd0);
    write_ok(12'h028, 32'h1);

    // displaced pixels saturate at 0xFFFF
    repeat (5) pulse(ev_displaced);
    read_expect(12'h020, 32'd6);
    @(negedge clk);
    ev_displaced = 1'b1;
    repeat (65540) @(negedge clk);
    ev_displaced = 1'b0;
    read_expect(12'h020, 32'hFFFF);
    write_ok(12'h008, 32'h3F);

    // table writes with byte lanes and reads of every table
    for (int i = 0; i < 60; i++) begin
      int select;
      int index;
      logic [3:0] strobe;
      logic [31:0] mask;
      select = $urandom_range(2);
      index = $urandom_range(255);
      strobe = 4'($urandom);
      value = $urandom;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      expected_word = (tables[select][index] & ~mask) | (value & mask);
      count_before = od_writes;
      write_ok(12'(32'h400 * (select + 1) + 4 * index), value, strobe);
      expect_value("table write reached the unit", od_writes - count_before, 1);
      read_expect(12'(32'h400 * (select + 1) + 4 * index), expected_word);
    end
    read_expect(12'hFFC, tables[2][255]);
    read_expect(12'h400, tables[0][0]);

    // a write and a read in one cycle: the write is served first
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i < 4) ? 12'h018 : 12'(32'h800 + 4 * i);
      value = $urandom;
      skew_limit = 0;
      @(negedge aclk);
      fork
        send_aw(address);
        send_w(value, 4'hF);
        send_ar(address);
        take_b(wresp);
        take_r(data, resp);
      join
      skew_limit = 3;
      expect_value("bresp, write beside a read", 32'(wresp), 32'(OKAY));
      expect_value("rresp, read beside a write", 32'(resp), 32'(OKAY));
      expect_value("read beside a write", data, (i < 4) ? {12'b0, value[19:0]} : value);
    end

    // the unit answers with an error
    od_error = 1'b1;
    write(12'h800, 32'h1, 4'hF, resp);
    expect_value("bresp of a refused table write", 32'(resp), 32'(SLVERR));
    read(12'h800, data, resp);
    expect_value("rresp of a refused table read", 32'(resp), 32'(SLVERR));
    od_error = 1'b0;

    // BIST busy refuses a table access at once
    bist_busy = 1'b1;
    count_before = od_writes;
    write(12'h404, 32'h1, 4'hF, resp);
    expect_value("bresp under BIST", 32'(resp), 32'(SLVERR));
    read(12'h404, data, resp);
    expect_value("rresp under BIST", 32'(resp), 32'(SLVERR));
    expect_value("no access under BIST", od_writes - count_before, 0);
    bist_busy = 1'b0;

    // core reset while a table access waits
    od_stall = 1'b1;
    fork
      begin
        read(12'hC08, data, resp);
      end
      begin
        while (!tbl_req) begin
          @(negedge clk);
        end
        repeat (5) @(negedge clk);
        core_reset();
      end
    join
    od_stall = 1'b0;
    expect_value("rresp after a core reset in a table access", 32'(resp), 32'(SLVERR));
    read_expect(12'hC08, tables[2][2]);
    expect_value("status after core reset", {27'b0, tables_loaded, 4'b0}, 32'h0);
    read_expect(12'h008, 32'h0);
    read_expect(12'h020, 32'h0);
    read_expect(12'h01C, {12'b0, base1_value});

    // a table access while the core is in reset, and in the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    write(12'h408, 32'h5, 4'hF, resp);
    expect_value("bresp in core reset", 32'(resp), 32'(SLVERR));
    rst_n = 1'b1;
    write(12'h408, 32'h5, 4'hF, resp);
    expect_value("bresp just after core reset", 32'(resp), 32'(OKAY));
    read_expect(12'h408, tables[0][2]);

    // AXI reset alone, in the middle of a write
    write_ok(12'h004, 32'h1);
    write_ok(12'h028, 32'h1);
    pulse(ev_framing);
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h014;
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    aresetn = 1'b0;
    repeat (2) @(negedge aclk);
    aresetn = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    s_axi_rready = 1'b1;
    #1;
    if (s_axi_arready) begin
      fail("read accepted in the cycle the AXI reset ends");
    end
    address_taken = 1'b0;
    while (!s_axi_rvalid) begin
      @(negedge aclk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
      #1;
      address_taken = s_axi_arvalid && s_axi_arready;
    end
    expect_value("STATUS read just after the AXI reset", s_axi_rdata, 32'h204);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    check_reset_values();
    write_ok(12'h014, 32'h2);
    read_expect(12'h014, 32'h2);

    // scan mode holds the AXI reset inactive
    scan_mode = 1'b1;
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (3) @(negedge aclk);
    aresetn = 1'b1;
    repeat (2) @(negedge aclk);
    scan_mode = 1'b0;
    read_expect(12'h014, 32'h2);

    // both resets together
    fork
      core_reset();
      axi_reset();
    join
    check_reset_values();
    read_expect(12'h008, 32'h0);

    $display("checks %0d, table writes %0d, reads %0d", checks, od_writes, od_reads);
    if (errors != 0 || checks < 250) begin
      $display("TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
