// East output register stage
module ec_east_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       out_valid,
  input  logic [7:0][35:0] out_sample,
  output logic [7:0]       east_valid,
  output logic [287:0]     east_sample
);

  // Samples hold their last value between words, so they are reset too.
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid  <= '0;
      east_sample <= '0;
    end else begin
      east_valid <= out_valid;
      for (int lane = 0; lane < 8; lane++) begin
        if (out_valid[lane]) begin
          east_sample[lane * 36 +: 36] <= out_sample[lane];
        end
      end
    end
  end

endmodule
