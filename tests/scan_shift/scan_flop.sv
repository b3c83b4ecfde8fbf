// ASAP7 scan flop with a clock-to-Q delay
`timescale 1ns/1ps

// The cell models have no delay, so a flop behind a clock gate or a deeper
// branch of the tree would take its neighbour's new value in the same time
// step. The netlist's SDFH cells are swapped for this wrapper, whose 50 ps
// output delay gives every chain link a real hold margin.
module scan_flop #(
  parameter int Size = 1
) (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire qn_now;

  case (Size)
    1: SDFHx1_ASAP7_75t_R flop (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    2: SDFHx2_ASAP7_75t_R flop (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    3: SDFHx3_ASAP7_75t_R flop (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    default: SDFHx4_ASAP7_75t_R flop (.QN(qn_now), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  endcase

  assign #0.05 QN = qn_now;

endmodule
