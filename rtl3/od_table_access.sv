// Software access to one overdrive table through the four-phase handshake.
// A request waits for a cycle in which the transit register holds no overdrive
// pixel. After 16 cycles of waiting it takes the next cycle anyway, and the
// pixel there is displaced into bypass by the caller.
module od_table_access (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        tbl_req,
  input  logic [1:0]  tbl_sel,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic        tbl_err,

  input  logic        slot_busy,
  input  logic        bist_hold,
  output logic        access,
  output logic        busy,

  input  logic [31:0] rdata_r,
  input  logic [31:0] rdata_g,
  input  logic [31:0] rdata_b
);

  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SAMPLE,
    CAPTURE,
    DONE
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [31:0] selected_rdata;

  assign access = (state == WAIT) && tbl_req && !bist_hold
                  && (!slot_busy || (wait_count == WAIT_LIMIT));

  always_comb begin
    case (tbl_sel)
      2'd0:    selected_rdata = rdata_r;
      2'd1:    selected_rdata = rdata_g;
      2'd2:    selected_rdata = rdata_b;
      default: selected_rdata = '0;
    endcase
  end

  // A request that drops before its slot is abandoned, which is how a table
  // access cut short by a core reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      tbl_ack    <= 1'b0;
      tbl_err    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (tbl_req && bist_hold) begin
            tbl_ack <= 1'b1;
            tbl_err <= 1'b1;
            state   <= DONE;
          end else if (tbl_req) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!tbl_req) begin
            state <= IDLE;
          end else if (bist_hold) begin
            tbl_ack <= 1'b1;
            tbl_err <= 1'b1;
            state   <= DONE;
          end else if (access) begin
            state <= SAMPLE;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        SAMPLE: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          tbl_ack <= 1'b1;
          tbl_err <= 1'b0;
          state   <= DONE;
        end

        DONE: begin
          if (!tbl_req) begin
            tbl_ack <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data
  logic clk_tbl_rdata;

  odc_clock_gate u_gate_tbl_rdata (
    .clk         (root_clk),
    .enable      (unit_enable && (state == CAPTURE)),
    .test_enable (scan_en),
    .gclk        (clk_tbl_rdata)
  );

  always_ff @(posedge clk_tbl_rdata or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= selected_rdata;
    end
  end

  assign busy = (state != IDLE);

endmodule
