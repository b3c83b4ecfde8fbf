// West input register stage, transmit symbols copied once per lane
module ec_west_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [239:0]     west_rx_sample,
  input  logic [95:0]      west_tx_symbol,
  input  logic [1:0]       west_word_valid,
  output logic [7:0]       word_valid,
  output logic [7:0][29:0] rx_sample,
  output logic [7:0][47:0] tx_symbol
);

  // Words are dropped here until cfg_in_ready has first risen.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        word_valid[lane] <= west_word_valid[lane / 4] && enable;
      end
    end
  end

  // samples and symbols
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      rx_sample[lane] <= west_rx_sample[lane * 30 +: 30];
      tx_symbol[lane] <= west_tx_symbol[(lane / 4) * 48 +: 48];
    end
  end

endmodule
