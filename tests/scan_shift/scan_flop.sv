// ASAP7 scan flop (SDFHx1 to SDFHx4) for the shift simulation
`timescale 1ns/1ps

// The platform's SDFH model is a UDP whose output changes in the same time
// step as its clock, so a flop on a later branch of the tree or behind a
// divider gate took its neighbour's new value. The netlist's SDFH cells
// are swapped for this model of the same function, whose nonblocking
// update stands in for the clock-to-Q delay that the real chain relies on.
module scan_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
