// One 512x32 SRAM macro with its unused read port tied off.
module srch_sram #(
  parameter bit READ_PORT = 1'b1   // port 1 in use
) (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic       clk0;
  logic       clk1;
  logic       csb1_pin;
  logic [8:0] addr1_pin;

  // PORT CLOCKS
  // The macro draws its clock energy on every edge, selected or not, so each
  // port is clocked only in the cycles of its accesses. The selects are
  // registered on the free-running clock, so they are stable through the
  // low phase in which the gate takes its enable.
  srch_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (!csb0),
    .scan_enable (scan_enable),
    .gclk        (clk0)
  );

  // A macro that only uses port 0 gets no clock on port 1, so the tree does
  // not reach its far edge.
  if (READ_PORT) begin : g_read_port
    srch_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (!csb1),
      .scan_enable (scan_enable),
      .gclk        (clk1)
    );

    assign csb1_pin  = csb1;
    assign addr1_pin = addr1;
  end else begin : g_tie_port
    assign clk1      = 1'b0;
    assign csb1_pin  = 1'b1;
    assign addr1_pin = 9'd0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1_pin),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

endmodule
