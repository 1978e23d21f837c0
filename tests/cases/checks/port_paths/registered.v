// ready from a register that resetn clears, held inactive in scan mode
module handshake (clk, resetn, valid, scan_mode, scan_in, ready, scan_out);
  input clk;
  input resetn;
  input valid;
  input scan_mode;
  input scan_in;
  output ready;
  output scan_out;
  wire clear_n;
  wire ready_q;

  sg13g2_or2_1 clear_hold (.A(resetn), .B(scan_mode), .X(clear_n));
  sg13g2_dfrbpq_1 ready_reg (.CLK(clk), .D(valid), .RESET_B(clear_n), .Q(ready_q));
  sg13g2_buf_1 ready_buffer (.A(ready_q), .X(ready));
  sg13g2_mux2_1 scan_out_mux (.A0(ready_q), .A1(scan_in), .S(scan_mode), .X(scan_out));
endmodule
