// Flip-flop primitives of the sky130_fd_sc_hd models, for gate-level runs in Verilator
// The kit's sequential UDP tables update like blocking assignments there, so a shift register
// passes a bit through two flops on one edge. These modules take the place of the four flip-flop
// UDPs in a run-time copy of the kit's primitives, with the same names and pin order.
`timescale 1ns/1ps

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
    else Q <= D;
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
    else Q <= D;
  end

endmodule

// Set dominates reset, and the clock pin is already inverted by a negative-edge cell.
module sky130_fd_sc_hd__udp_dff$NSR (
  output reg Q,
  input      SET,
  input      RESET,
  input      CLK_N,
  input      D
);

  always @(posedge CLK_N or posedge SET or posedge RESET) begin
    if (SET) Q <= 1'b1;
    else if (RESET) Q <= 1'b0;
    else Q <= D;
  end

endmodule
