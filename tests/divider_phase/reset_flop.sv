// ASAP7 flop with asynchronous reset and set (DFFASRHQNx1) for netlist simulation
`timescale 1ns/1ps

// Same reason as the scan flop model of the scan shift test: the kit's UDP
// updates in the clock's own time step, and the nonblocking update here
// stands in for the clock-to-Q delay.
module reset_flop (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
