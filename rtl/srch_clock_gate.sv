// Integrated clock gate with scan enable.
module srch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (gclk)
  );

endmodule
