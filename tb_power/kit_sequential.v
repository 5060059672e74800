// Edge-triggered stand-ins for the sequential primitives of the cell library's simulation models.
`timescale 1ns / 1ps

// The simulator evaluates the kit's table primitives as ordinary logic, so a
// register can take the value that another register on the same edge has
// just loaded. These modules keep the primitives' names and pin order and
// load with nonblocking assignments. The kit's own definitions are skipped
// through their include guards.

module sky130_fd_sc_hd__udp_dff$P (
  output reg Q,
  input      D,
  input      CLK
);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (
  output reg Q,
  input      D,
  input      CLK,
  input      RESET
);
  always @(posedge CLK or posedge RESET) begin
    if (RESET) Q <= 1'b0;
    else       Q <= D;
  end
endmodule

module sky130_fd_sc_hd__udp_dff$PS (
  output reg Q,
  input      D,
  input      CLK,
  input      SET
);
  always @(posedge CLK or posedge SET) begin
    if (SET) Q <= 1'b1;
    else     Q <= D;
  end
endmodule

// Set dominates reset, as in the kit's table.
module sky130_fd_sc_hd__udp_dff$NSR (
  output reg Q,
  input      SET,
  input      RESET,
  input      CLK_N,
  input      D
);
  always @(posedge CLK_N or posedge SET or posedge RESET) begin
    if (SET)        Q <= 1'b1;
    else if (RESET) Q <= 1'b0;
    else            Q <= D;
  end
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (
  output reg Q,
  input      D,
  input      GATE
);
  always_latch begin
    if (GATE) Q = D;
  end
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (
  output reg Q,
  input      D,
  input      GATE
);
  always_latch begin
    if (GATE) Q = D;
  end
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (
  output reg Q,
  input      D,
  input      GATE,
  input      RESET
);
  always_latch begin
    if (RESET)     Q = 1'b0;
    else if (GATE) Q = D;
  end
endmodule
