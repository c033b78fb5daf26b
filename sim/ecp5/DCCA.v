// Behavioural model of the DCCA global buffer for simulation only: CLKO
// follows CLKI while CE is high.
`timescale 1ns / 1ps
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  assign CLKO = CLKI & CE;

endmodule
