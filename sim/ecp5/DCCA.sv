// ============================================================================
// DCCA.sv
// Behavioural model of the ECP5 global clock buffer
// ============================================================================

`timescale 1ps / 1ps

(* blackbox *)
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

`ifndef SYNTHESIS
  assign CLKO = CE ? CLKI : 1'b0;
`endif

endmodule
