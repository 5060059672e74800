module cells_one_bad (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);
  wire n1;
  wire n2;
  wire [31:0] dout;

  (* keep *) sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dlygate4sd3_1 \u_hold.delay[0]  (.A(n1), .X(n2));
  sky130_fd_sc_hd__dfrtp_1 u_flop (.CLK(clk), .D(n2), .RESET_B(1'b1), .Q(y));
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
  sky130_fd_sc_hd__buf_12 u_strong (.A(n2), .X());
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (.clk0(clk), .csb0(1'b1), .web0(1'b1),
    .wmask0(4'hf), .addr0(9'd0), .din0(32'd0), .dout0(dout), .clk1(1'b0),
    .csb1(1'b1), .addr1(9'd0), .dout1());
endmodule
