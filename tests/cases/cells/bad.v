module cells_bad (
  input  wire clk,
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  input  wire e,
  output wire y
);
  wire n1;
  wire n2;
  wire n3;

  sky130_fd_sc_hd__a221oi_1 u_complex (.A1(a), .A2(b), .B1(c), .B2(d), .C1(e), .Y(n1));
  sky130_fd_sc_hd__dlygate4sd1_1 u_delay (.A(n1), .X(n2));
  sky130_fd_sc_hd__clkbuf_16 u_clock_buffer (.A(n2), .X(n3));
  sky130_fd_sc_hd__or2_0 u_weak (.A(n3), .B(a), .X(y));
  sky130_fd_sc_hd__dfrtp_1 u_flop (.CLK(clk), .D(n3), .RESET_B(1'b1), .Q());
endmodule
