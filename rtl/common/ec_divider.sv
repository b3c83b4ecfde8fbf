// Clock divider of one partition. A two-bit phase counter on clk_mac opens
// the clk_sym gate once in four cycles and the clk_upd gate once in two.
// A sync pulse that disagrees with the counter holds it for one to three
// cycles, so the current divided cycles only ever grow.
module ec_divider (
  input  logic       clk_mac,
  input  logic       rst,
  input  logic       sync,
  input  logic       test_mode,
  output logic       clk_upd,
  output logic       clk_sym,
  output logic [1:0] phase,
  output logic       realign
);

  logic [1:0] count;
  logic [1:0] hold_left;
  logic [1:0] next_count;
  logic [1:0] stretch;
  logic       holding;
  logic       upd_enable;
  logic       sym_enable;

  // sync seen here marks the next clk_mac edge as a clk_sym edge
  assign next_count = count + 2'd1;
  assign stretch    = next_count;
  assign realign    = sync && (stretch != 2'd0);
  assign holding    = realign || (hold_left != 2'd0);

  always_ff @(posedge clk_mac) begin
    if (rst) begin
      count     <= 2'd0;
      hold_left <= 2'd0;
    end else if (realign) begin
      hold_left <= stretch - 2'd1;
    end else if (hold_left != 2'd0) begin
      hold_left <= hold_left - 2'd1;
    end else begin
      count <= next_count;
    end
  end

  assign phase = count;

  // gate enables for the coming edge
  assign sym_enable = rst || (count == 2'd3 && !holding);
  assign upd_enable = rst || (count[0] && !holding);

  ec_clock_gate u_upd_gate (
    .clk         (clk_mac),
    .enable      (upd_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_upd)
  );

  ec_clock_gate u_sym_gate (
    .clk         (clk_mac),
    .enable      (sym_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_sym)
  );

endmodule
