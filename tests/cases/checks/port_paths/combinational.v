// ready from valid and resetn in the same cycle
module handshake (clk, resetn, valid, scan_mode, scan_in, ready, scan_out);
  input clk;
  input resetn;
  input valid;
  input scan_mode;
  input scan_in;
  output ready;
  output scan_out;
  wire bus_up;
  wire valid_q;

  sg13g2_or2_1 bus_up_gate (.A(resetn), .B(scan_mode), .X(bus_up));
  sg13g2_and2_1 ready_gate (.A(valid), .B(bus_up), .X(ready));
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .D(valid), .RESET_B(bus_up), .Q(valid_q));
  sg13g2_mux2_1 scan_out_mux (.A0(valid_q), .A1(scan_in), .S(scan_mode), .X(scan_out));
endmodule
