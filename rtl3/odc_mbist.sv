// Memory BIST sequencer. A start from the registers or the TAP runs March C-
// with a solid background over the three macro groups in turn, one group's
// bist_enable at a time, while bist_hold keeps the functional users idle. The
// collars do the reads, writes and compares, so we only broadcast one
// operation per cycle and collect their sticky fail flags at the end. The fail
// flags change only while done is 0, settling a cycle before done rises and
// clearing a cycle after it falls at the next start.
module odc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic        tap_request,

  output logic [2:0]  bist_enable,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_port_b,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        bist_hold,

  input  logic [13:0] collar_fail,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [13:0] bist_fail
);

  // The collars register the broadcast once, so three cycles here between an
  // enable change and the next event leave two idle cycles at the macro pins,
  // even for a unit that takes a cycle to act on bist_hold.
  localparam logic [1:0] GAP_LOAD = 2'd2;
  localparam logic [1:0] LAST_GROUP = 2'd2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // TAP request
  logic request_sync;
  logic request_last;
  logic [2:0] settle;
  logic tap_start;

  odc_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (request_sync)
  );

  // These flip-flops sample every cycle, so they stay on the free-running
  // clock. After a reset they learn the request level before they may see an
  // edge, so a request pulse that spans the release of rst_n starts no run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= '0;
      request_last <= 1'b0;
    end else begin
      settle       <= {settle[1:0], 1'b1};
      request_last <= request_sync;
    end
  end

  assign tap_start = settle[2] && request_sync && !request_last;

  // clock gate
  logic start;
  logic clock_enable;
  logic gclk;

  assign start        = (bist_start || tap_start) && !bist_busy;
  assign clock_enable = start || bist_busy;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // sequence
  typedef enum logic [2:0] {
    S_IDLE,
    S_ENTER,
    S_SETTLE,
    S_MARCH,
    S_DRAIN,
    S_LEAVE,
    S_FINISH
  } state_t;

  state_t     state;
  logic [1:0] gap;
  logic [1:0] group;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0
  logic pair;
  logic down;
  logic read_value;
  logic write_value;
  logic op_write;
  logic op_data;
  logic element_end;

  assign pair        = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign op_write    = (element == 3'd0) || (pair && second);
  assign op_data     = op_write ? write_value : read_value;
  assign element_end = (down ? (address == 9'd0) : (address == 9'd511)) && (!pair || second);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      gap         <= '0;
      group       <= '0;
      element     <= '0;
      second      <= 1'b0;
      bist_enable <= '0;
      bist_clear  <= 1'b0;
      bist_hold   <= 1'b0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
    end else begin
      bist_clear <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            state      <= S_ENTER;
            gap        <= GAP_LOAD;
            group      <= '0;
            bist_clear <= 1'b1;
            bist_hold  <= 1'b1;
            bist_busy  <= 1'b1;
            bist_done  <= 1'b0;
          end
        end

        S_ENTER: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            state              <= S_SETTLE;
            gap                <= GAP_LOAD;
            bist_enable[group] <= 1'b1;
          end
        end

        S_SETTLE: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            state   <= S_MARCH;
            element <= '0;
            second  <= 1'b0;
          end
        end

        S_MARCH: begin
          if (pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                state <= S_DRAIN;
                gap   <= GAP_LOAD;
              end
            end
          end
        end

        S_DRAIN: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            gap         <= GAP_LOAD;
            bist_enable <= '0;
            if (group == LAST_GROUP) begin
              state <= S_LEAVE;
            end else begin
              state <= S_ENTER;
              group <= group + 2'd1;
            end
          end
        end

        S_LEAVE: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            state     <= S_FINISH;
            bist_hold <= 1'b0;
          end
        end

        // done rises a cycle after the fail flags settle, so a reader in
        // another clock domain that sees done also sees the final flags
        S_FINISH: begin
          state     <= S_IDLE;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // march address
  logic address_load;
  logic clk_address;

  assign address_load = ((state == S_SETTLE) && (gap == 2'd0))
                        || ((state == S_MARCH) && (!pair || second));

  odc_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (clock_enable && address_load),
    .test_enable (scan_en),
    .gclk        (clk_address)
  );

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (state == S_SETTLE) begin
      address <= '0;
    end else if (element_end) begin
      address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
    end else if (down) begin
      address <= address - 9'd1;
    end else begin
      address <= address + 9'd1;
    end
  end

  // fail flags
  // They clear in S_ENTER, a cycle after done has fallen, so that a reader in
  // another clock domain never takes done with cleared flags.
  logic fail_load;
  logic clk_bist_fail;

  assign fail_load = (state == S_ENTER) || ((state == S_LEAVE) && (gap == 2'd0));

  odc_clock_gate u_gate_bist_fail (
    .clk         (clk),
    .enable      (clock_enable && fail_load),
    .test_enable (scan_en),
    .gclk        (clk_bist_fail)
  );

  always_ff @(posedge clk_bist_fail or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= (state == S_LEAVE) ? collar_fail : '0;
    end
  end

  // broadcast registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_valid  <= 1'b0;
      bist_write  <= 1'b0;
      bist_port_b <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
    end else begin
      bist_valid  <= (state == S_MARCH);
      bist_write  <= op_write;
      bist_port_b <= !op_write;
      bist_addr   <= address;
      bist_data   <= op_data;
    end
  end

endmodule
