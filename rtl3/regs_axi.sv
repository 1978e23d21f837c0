// AXI4-Lite slave and the aclk registers. Address and data of each channel are
// held in a register until served, one access at a time, and a write waiting
// beside a read goes first. Every handshake output comes from a register, and
// a ready rises for one cycle in the cycle after the slave sees its valids.
// Table accesses are passed to the overdrive unit through a four-phase
// handshake: tbl_req stays high until tbl_ack, and the next request waits for
// tbl_ack to fall. aresetn clears the slave's state as it falls. The rest read
// it through one flip-flop per decision, or are banks read only after a whole
// load (specification, section Reset distribution).
module regs_axi (
  input  logic        aclk,
  input  logic        root_clk,
  input  logic        aresetn,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        ctrl_enable,
  output logic        ctrl_force_bypass,
  output logic [10:0] frame_width,
  output logic [9:0]  frame_height,
  output logic [19:0] base0,
  output logic [19:0] base1,

  output logic        tbl_req,
  output logic        tbl_we,
  output logic [1:0]  tbl_sel,
  output logic [7:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  output logic [31:0] tbl_wmask,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  input  logic        tbl_err,

  input  logic [5:0]  status,
  input  logic        tables_loaded,
  input  logic [15:0] displaced_count,
  input  logic [15:0] frame_count,
  input  logic        core_up,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [13:0] bist_fail,

  output logic [5:0]  status_clear,
  output logic        tables_set,
  output logic        bist_request,
  output logic        active
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ID              = 10'h000;
  localparam logic [9:0] CTRL            = 10'h001;
  localparam logic [9:0] STATUS          = 10'h002;
  localparam logic [9:0] IRQ_ENABLE      = 10'h003;
  localparam logic [9:0] FRAME_WIDTH     = 10'h004;
  localparam logic [9:0] FRAME_HEIGHT    = 10'h005;
  localparam logic [9:0] FRAME_BASE0     = 10'h006;
  localparam logic [9:0] FRAME_BASE1     = 10'h007;
  localparam logic [9:0] DISPLACED_COUNT = 10'h008;
  localparam logic [9:0] FRAME_COUNT     = 10'h009;
  localparam logic [9:0] TABLES          = 10'h00A;
  localparam logic [9:0] BIST_CTRL       = 10'h00B;
  localparam logic [9:0] BIST_STATUS     = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h0DC0_0100;

  // reset, held inactive in scan mode
  // The port clears the slave's state and handshake registers as it falls,
  // and aresetn_q with them. Release is synchronous to aclk: aresetn_q rises
  // at the first edge that sees the port high, and up to that edge bus_up
  // holds the input of every cleared register at its reset value. The other
  // registers are reset through in_reset, which samples the cleared state, so
  // it changes only at an edge. Both are on the ungated clock.
  logic handshake_clear_n;
  logic aresetn_q;
  logic in_reset;
  logic bus_up;

  assign handshake_clear_n = aresetn || scan_mode;

  always_ff @(posedge root_clk or negedge handshake_clear_n) begin
    if (!handshake_clear_n) begin
      aresetn_q <= 1'b0;
    end else begin
      aresetn_q <= 1'b1;
    end
  end

  assign bus_up = aresetn_q || scan_mode;

  always_ff @(posedge root_clk) begin
    in_reset <= !bus_up;
  end

  // channel holding registers
  logic        aw_full;
  logic [11:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:2] ar_addr;
  logic        bvalid;
  logic        rvalid;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;

  // A write takes its address and data in one cycle, and nothing new is taken
  // while a response waits, so the slave serves one transaction at a time.
  logic write_ready;
  logic read_ready;
  logic write_ready_q;
  logic read_ready_q;

  assign write_ready = bus_up && !aw_full && !w_full && !bvalid && s_axi_awvalid && s_axi_wvalid;
  assign read_ready  = bus_up && !ar_full && !rvalid && s_axi_arvalid;

  always_ff @(posedge aclk or negedge handshake_clear_n) begin
    if (!handshake_clear_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= write_ready && !write_ready_q;
      read_ready_q  <= read_ready && !read_ready_q;
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_bvalid  = bvalid;
  assign s_axi_rvalid  = rvalid;

  assign aw_take = s_axi_awvalid && s_axi_wvalid && write_ready_q;
  assign w_take  = aw_take;
  assign ar_take = s_axi_arvalid && read_ready_q;

  // access sequencing
  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_RELEASE
  } state_t;

  state_t state;
  logic   start_write;
  logic   start_read;
  logic   write_table;
  logic   read_table;
  logic   table_write;
  logic   table_error;
  logic   table_refused;
  logic   table_end;

  assign start_write   = (state == IDLE) && aw_full && w_full && !bvalid && bus_up;
  assign start_read    = (state == IDLE) && !start_write && ar_full && !rvalid && bus_up;
  assign write_table   = (aw_addr[11:10] != 2'b00);
  assign read_table    = (ar_addr[11:10] != 2'b00);
  assign table_refused = !core_up || bist_busy;
  assign table_end     = !core_up || tbl_ack;

  logic table_start;
  logic table_write_start;

  assign table_write_start = start_write && write_table && !table_refused;
  assign table_start       = table_write_start || (start_read && read_table && !table_refused);

  // byte lanes
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // register write
  // One register, register_write, decides a register write in the cycle the
  // write starts. The held address and data then select the register and
  // its value, and the register loads at the next edge.
  logic        write_register;
  logic        register_write;
  logic [9:0]  write_word;
  logic [5:0]  irq_enable;
  logic [1:0]  ctrl_value;
  logic [5:0]  irq_enable_value;
  logic [10:0] width_value;
  logic [9:0]  height_value;
  logic [19:0] base0_value;
  logic [19:0] base1_value;

  assign write_register = start_write && !write_table;
  assign write_word     = aw_addr[11:2];

  always_ff @(posedge aclk) begin
    if (in_reset) begin
      register_write <= 1'b0;
    end else begin
      register_write <= write_register;
    end
  end

  assign ctrl_value       = ({ctrl_force_bypass, ctrl_enable} & ~strobe_mask[1:0]) | (w_data[1:0] & strobe_mask[1:0]);
  assign irq_enable_value = (irq_enable & ~strobe_mask[5:0]) | (w_data[5:0] & strobe_mask[5:0]);
  assign width_value      = (frame_width & ~strobe_mask[10:0]) | (w_data[10:0] & strobe_mask[10:0]);
  assign height_value     = (frame_height & ~strobe_mask[9:0]) | (w_data[9:0] & strobe_mask[9:0]);
  assign base0_value      = (base0 & ~strobe_mask[19:0]) | (w_data[19:0] & strobe_mask[19:0]);
  assign base1_value      = (base1 & ~strobe_mask[19:0]) | (w_data[19:0] & strobe_mask[19:0]);

  logic clk_control;

  odc_clock_gate u_gate_control (
    .clk         (root_clk),
    .enable      (in_reset || (register_write && ((write_word == CTRL) || (write_word == IRQ_ENABLE)))),
    .test_enable (scan_en),
    .gclk        (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (in_reset) begin
      ctrl_enable       <= 1'b0;
      ctrl_force_bypass <= 1'b0;
      irq_enable        <= '0;
    end else if (write_word == CTRL) begin
      ctrl_enable       <= ctrl_value[0];
      ctrl_force_bypass <= ctrl_value[1];
    end else begin
      irq_enable <= irq_enable_value;
    end
  end

  // frame geometry and bases
  logic clk_frame_width;
  logic clk_frame_height;
  logic clk_base0;
  logic clk_base1;

  odc_clock_gate u_gate_frame_width (
    .clk         (root_clk),
    .enable      (in_reset || (register_write && (write_word == FRAME_WIDTH))),
    .test_enable (scan_en),
    .gclk        (clk_frame_width)
  );

  always_ff @(posedge clk_frame_width) begin
    if (in_reset) begin
      frame_width <= 11'(odc_pkg::RESET_WIDTH);
    end else begin
      frame_width <= width_value;
    end
  end

  odc_clock_gate u_gate_frame_height (
    .clk         (root_clk),
    .enable      (in_reset || (register_write && (write_word == FRAME_HEIGHT))),
    .test_enable (scan_en),
    .gclk        (clk_frame_height)
  );

  always_ff @(posedge clk_frame_height) begin
    if (in_reset) begin
      frame_height <= 10'(odc_pkg::RESET_HEIGHT);
    end else begin
      frame_height <= height_value;
    end
  end

  odc_clock_gate u_gate_base0 (
    .clk         (root_clk),
    .enable      (in_reset || (register_write && (write_word == FRAME_BASE0))),
    .test_enable (scan_en),
    .gclk        (clk_base0)
  );

  always_ff @(posedge clk_base0) begin
    if (in_reset) begin
      base0 <= odc_pkg::RESET_BASE0;
    end else begin
      base0 <= base0_value;
    end
  end

  odc_clock_gate u_gate_base1 (
    .clk         (root_clk),
    .enable      (in_reset || (register_write && (write_word == FRAME_BASE1))),
    .test_enable (scan_en),
    .gclk        (clk_base1)
  );

  always_ff @(posedge clk_base1) begin
    if (in_reset) begin
      base1 <= odc_pkg::RESET_BASE1;
    end else begin
      base1 <= base1_value;
    end
  end

  // strobes to the core side, high for one aclk cycle
  // The held address and data stay unchanged while register_write is 1, so a
  // start that meets a fall of aresetn sends all of a W1C or none of it.
  logic strobe_write;

  assign strobe_write = register_write && w_strb[0];
  assign status_clear = (strobe_write && (write_word == STATUS)) ? w_data[5:0] : 6'd0;
  assign tables_set   = strobe_write && (write_word == TABLES) && w_data[0];
  assign bist_request = strobe_write && (write_word == BIST_CTRL) && w_data[0];

  // register read
  // A read served in the cycle that a register write is decided returns the
  // value that the register loads at the end of it.
  logic [31:0] read_value;
  logic        read_written;

  assign read_written = register_write && (write_word == ar_addr[11:2]);

  always_comb begin
    case (ar_addr[11:2])
      ID:              read_value = ID_VALUE;
      CTRL:            read_value = {30'b0, read_written ? ctrl_value : {ctrl_force_bypass, ctrl_enable}};
      STATUS:          read_value = {22'b0, tables_loaded, bist_busy, 2'b0, status};
      IRQ_ENABLE:      read_value = {26'b0, read_written ? irq_enable_value : irq_enable};
      FRAME_WIDTH:     read_value = {21'b0, read_written ? width_value : frame_width};
      FRAME_HEIGHT:    read_value = {22'b0, read_written ? height_value : frame_height};
      FRAME_BASE0:     read_value = {12'b0, read_written ? base0_value : base0};
      FRAME_BASE1:     read_value = {12'b0, read_written ? base1_value : base1};
      DISPLACED_COUNT: read_value = {16'b0, displaced_count};
      FRAME_COUNT:     read_value = {16'b0, frame_count};
      BIST_STATUS:     read_value = {14'b0, bist_busy, bist_done, 2'b0, bist_fail};
      default:         read_value = '0;
    endcase
  end

  // access state
  always_ff @(posedge aclk or negedge handshake_clear_n) begin
    if (!handshake_clear_n) begin
      state   <= IDLE;
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end
      if (ar_take) begin
        ar_full <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_write) begin
            aw_full <= 1'b0;
            w_full  <= 1'b0;
            if (write_table && !table_refused) begin
              state <= TABLE_WAIT;
            end
          end else if (start_read) begin
            ar_full <= 1'b0;
            if (read_table && !table_refused) begin
              state <= TABLE_WAIT;
            end
          end
        end

        TABLE_WAIT: begin
          if (table_end) begin
            state <= TABLE_RELEASE;
          end
        end

        TABLE_RELEASE: begin
          if (!tbl_ack) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // table handshake
  // table_busy loads with the request banks and falls as the access ends.
  // The banks load only while it is 0, and tbl_req rises only while it is 1,
  // a cycle after the banks, so the core never sees a request with banks that
  // a fall of aresetn caught half loaded. tbl_req falls only at an aclk edge.
  // A core reset while the request is up ends it with SLVERR, and the
  // overdrive unit drops a request that falls before its slot.
  logic table_busy;

  always_ff @(posedge aclk) begin
    if (in_reset) begin
      table_busy <= 1'b0;
    end else if (!table_busy) begin
      table_busy <= table_start;
    end else if (state == TABLE_RELEASE && !tbl_ack) begin
      table_busy <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (in_reset) begin
      tbl_req     <= 1'b0;
      table_error <= 1'b0;
    end else begin
      tbl_req <= table_busy && (state == TABLE_WAIT) && !table_end;
      if (state == TABLE_WAIT && table_end) begin
        table_error <= !core_up || tbl_err;
      end
    end
  end

  // responses
  always_ff @(posedge aclk) begin
    if (in_reset) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else if (start_write && (!write_table || table_refused)) begin
      s_axi_bresp <= write_table ? SLVERR : OKAY;
    end else if (start_read && (!read_table || table_refused)) begin
      s_axi_rresp <= read_table ? SLVERR : OKAY;
    end else if (state == TABLE_RELEASE && !tbl_ack) begin
      if (table_write) begin
        s_axi_bresp <= table_error ? SLVERR : OKAY;
      end else begin
        s_axi_rresp <= table_error ? SLVERR : OKAY;
      end
    end
  end

  // response valids, cleared by the port with the ready registers
  logic write_done;
  logic read_done;

  assign write_done = (start_write && (!write_table || table_refused))
                      || ((state == TABLE_RELEASE) && !tbl_ack && table_write);
  assign read_done  = (start_read && (!read_table || table_refused))
                      || ((state == TABLE_RELEASE) && !tbl_ack && !table_write);

  always_ff @(posedge aclk or negedge handshake_clear_n) begin
    if (!handshake_clear_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else if (in_reset) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (write_done) begin
        bvalid <= 1'b1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (read_done) begin
        rvalid <= 1'b1;
      end else if (s_axi_rvalid && s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // channel holding banks
  // Address and data load in the handshake cycle, so their gates take the
  // valid inputs straight from the ports with the ready registers.
  logic clk_write_channel;
  logic clk_ar_addr;

  odc_clock_gate u_gate_write_channel (
    .clk         (root_clk),
    .enable      (active && (in_reset || aw_take)),
    .test_enable (scan_en),
    .gclk        (clk_write_channel)
  );

  always_ff @(posedge clk_write_channel) begin
    if (in_reset) begin
      aw_addr <= '0;
      w_data  <= '0;
      w_strb  <= '0;
    end else begin
      aw_addr <= s_axi_awaddr;
      w_data  <= s_axi_wdata;
      w_strb  <= s_axi_wstrb;
    end
  end

  odc_clock_gate u_gate_ar_addr (
    .clk         (root_clk),
    .enable      (active && (in_reset || ar_take)),
    .test_enable (scan_en),
    .gclk        (clk_ar_addr)
  );

  always_ff @(posedge clk_ar_addr) begin
    if (in_reset) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= s_axi_araddr;
    end
  end

  // read data
  logic rdata_load;
  logic clk_rdata;

  assign rdata_load = (start_read && (!read_table || table_refused))
                      || ((state == TABLE_WAIT) && !table_write);

  odc_clock_gate u_gate_rdata (
    .clk         (root_clk),
    .enable      (active && (in_reset || rdata_load)),
    .test_enable (scan_en),
    .gclk        (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    if (in_reset) begin
      s_axi_rdata <= '0;
    end else if (state == TABLE_WAIT) begin
      s_axi_rdata <= (core_up && tbl_ack && !tbl_err) ? tbl_rdata : 32'd0;
    end else begin
      s_axi_rdata <= read_table ? 32'd0 : read_value;
    end
  end

  // table request
  logic clk_tbl_index;
  logic clk_tbl_wdata;

  odc_clock_gate u_gate_tbl_index (
    .clk         (root_clk),
    .enable      (active && (in_reset || (table_start && !table_busy))),
    .test_enable (scan_en),
    .gclk        (clk_tbl_index)
  );

  always_ff @(posedge clk_tbl_index) begin
    if (in_reset) begin
      tbl_we      <= 1'b0;
      tbl_sel     <= '0;
      tbl_index   <= '0;
      table_write <= 1'b0;
    end else if (start_write) begin
      tbl_we      <= 1'b1;
      tbl_sel     <= aw_addr[11:10] - 2'd1;
      tbl_index   <= aw_addr[9:2];
      table_write <= 1'b1;
    end else begin
      tbl_we      <= 1'b0;
      tbl_sel     <= ar_addr[11:10] - 2'd1;
      tbl_index   <= ar_addr[9:2];
      table_write <= 1'b0;
    end
  end

  odc_clock_gate u_gate_tbl_wdata (
    .clk         (root_clk),
    .enable      (active && (in_reset || (table_write_start && !table_busy))),
    .test_enable (scan_en),
    .gclk        (clk_tbl_wdata)
  );

  always_ff @(posedge clk_tbl_wdata) begin
    if (in_reset) begin
      tbl_wdata <= '0;
      tbl_wmask <= '0;
    end else begin
      tbl_wdata <= w_data;
      tbl_wmask <= strobe_mask;
    end
  end

  // interrupt
  logic irq_next;

  assign irq_next = ((status & irq_enable) != 6'd0);

  always_ff @(posedge aclk) begin
    if (in_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_next;
    end
  end

  assign active = !aresetn_q || in_reset || s_axi_awvalid || s_axi_wvalid || s_axi_arvalid
                  || aw_full || w_full || ar_full || bvalid || rvalid || (state != IDLE)
                  || register_write || table_busy || (irq != irq_next);

endmodule
