// Core reset synchronizer. Assertion and release both pass through the two
// stages, so the reset never changes inside a macro's hold window; in scan
// mode the output is held inactive.
module odc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= rst_in_n;
    stage1 <= stage0;
  end

  assign rst_out_n = stage1 || scan_mode;

endmodule
