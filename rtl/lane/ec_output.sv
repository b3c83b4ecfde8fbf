// Output stage: subtraction and saturation on clk_mac at the end of a pass,
// then a clk_sym delay line that gives every rate the same latency. A word
// captured at edge G has its result at clk_mac cycle 10, 14 or 22 after G
// (10G, 5G, 2.5G) and leaves the output register at G+6. The receive
// samples travel beside it on clk_sym.
module ec_output (
  input  logic        clk_mac,
  input  logic        clk_sym,
  input  logic        rst,

  input  logic [1:0]  rate,
  input  logic [29:0] rx_sample,
  input  logic        pass_started,
  input  logic        flush_now,

  input  logic [86:0] acc,
  input  logic        result_valid,
  output logic [2:0]  error_negative,

  output logic        out_valid,
  output logic [35:0] out_sample
);

  logic [29:0] rx_delay [1:4];
  logic [29:0] rx_result;
  logic [35:0] result;
  logic [35:0] delay3;
  logic [35:0] delay4;
  logic [35:0] delay5;
  logic [5:1]  word_valid;
  logic [59:0] difference;

  // receive samples beside the pass
  always_ff @(posedge clk_sym) begin
    rx_delay[1] <= rx_sample;
    rx_delay[2] <= rx_delay[1];
    rx_delay[3] <= rx_delay[2];
    rx_delay[4] <= rx_delay[3];
    if (rate[1]) begin
      rx_result <= rx_delay[4];
    end else if (rate[0]) begin
      rx_result <= rx_delay[2];
    end else begin
      rx_result <= rx_delay[1];
    end
  end

  // rx - (acc >>> 10), saturated to 12 bits
  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      difference[phase * 20 +: 20] = 20'($signed(rx_result[phase * 10 +: 10])) -
                                     20'($signed(acc[phase * 29 + 10 +: 19]));
      error_negative[phase] = difference[phase * 20 + 19];
    end
  end

  always_ff @(posedge clk_mac) begin
    if (result_valid) begin
      for (int phase = 0; phase < 3; phase++) begin
        if (difference[phase * 20 + 11 +: 9] != {9{difference[phase * 20 + 19]}}) begin
          result[phase * 12 +: 12] <= difference[phase * 20 + 19] ? 12'h800 : 12'h7ff;
        end else begin
          result[phase * 12 +: 12] <= difference[phase * 20 +: 12];
        end
      end
    end
  end

  // delay line: three words at 10G, two at 5G, none at 2.5G
  always_ff @(posedge clk_sym) begin
    delay3 <= result;
    delay4 <= (rate == 2'd1) ? result : delay3;
    delay5 <= delay4;
  end

  // A flush seen at this edge drops every output due from this edge on.
  always_ff @(posedge clk_sym) begin
    if (rst || flush_now) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[4:1], pass_started};
    end
  end

  always_ff @(posedge clk_sym) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= word_valid[5] && !flush_now;
      if (word_valid[5] && !flush_now) begin
        out_sample <= rate[1] ? result : delay5;
      end
    end
  end

endmodule
