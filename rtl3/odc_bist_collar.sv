// BIST collar: registers the sequencer's broadcast next to one macro and checks its read data
module odc_bist_collar #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter bit TWO_PORT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_enable,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic             bist_port_b,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  output logic             bist_fail,

  output logic             test_enable,
  output logic             test_write,
  output logic             test_read,
  output logic [8:0]       test_addr,
  output logic [WIDTH-1:0] test_wdata,
  input  logic [WIDTH-1:0] rdata
);

  // a two-port macro writes on port A and reads on port B; a single-port one ignores bist_port_b
  logic in_range;
  logic test_data;
  logic test_clear;

  assign in_range = ({23'b0, bist_addr} < DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      test_write  <= 1'b0;
      test_read   <= 1'b0;
      test_addr   <= '0;
      test_data   <= 1'b0;
      test_clear  <= 1'b0;
    end else begin
      test_enable <= bist_enable;
      test_write  <= bist_enable && bist_valid && in_range && bist_write && (!TWO_PORT || !bist_port_b);
      test_read   <= bist_enable && bist_valid && in_range && !bist_write && (!TWO_PORT || bist_port_b);
      test_addr   <= bist_addr;
      test_data   <= bist_data;
      test_clear  <= bist_clear;
    end
  end

  assign test_wdata = {WIDTH{test_data}};

  // compare two cycles after the read
  logic check_capture;
  logic check_compare;
  logic expect_capture;
  logic expect_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_capture  <= 1'b0;
      check_compare  <= 1'b0;
      expect_capture <= 1'b0;
      expect_compare <= 1'b0;
      bist_fail      <= 1'b0;
    end else begin
      check_capture  <= test_read;
      check_compare  <= check_capture;
      expect_capture <= test_data;
      expect_compare <= expect_capture;
      if (test_clear) begin
        bist_fail <= 1'b0;
      end else if (check_compare && (rdata != {WIDTH{expect_compare}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
