// Clock roots, core reset synchronizer and scan-mode reset forcing
module odc_clkrst (
  input  logic clk,
  input  logic aclk,
  input  logic tck,
  input  logic rst_n,
  input  logic aresetn,
  input  logic scan_mode,
  output logic clk_core,
  output logic aclk_core,
  output logic rst_core_n,
  output logic aresetn_core
);

  // test clock at both functional roots
  odc_clock_mux u_clk_mux (
    .clk_func    (clk),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_core)
  );

  odc_clock_mux u_aclk_mux (
    .clk_func    (aclk),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (aclk_core)
  );

  // core reset
  odc_reset_sync u_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // AXI reset stays synchronous and is registered in the slave
  assign aresetn_core = aresetn || scan_mode;

endmodule
