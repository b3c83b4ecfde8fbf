// Sign-sign LMS update of the rows that a pass writes. We keep the error
// signs of the last eight epoch words and load those of the updated word,
// with the step, when the pass starts. Each row read gives one delta of
// +-step or +-3*step per tap, and the saturated sum goes to the write port.
module ec_update #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               pass_start,
  input  logic [2:0]         update_word,
  input  logic [7:0]         step,

  input  logic               error_write,
  input  logic [2:0]         error_word,
  input  logic [2:0]         error_negative,

  input  logic [4*TAPS+7:0]  sign_window,
  input  logic [64*TAPS-1:0] coef,
  output logic [64*TAPS-1:0] new_coef
);

  localparam int WINDOW = TAPS + 2;

  logic [2:0]         error_store [8];
  logic [2:0]         pass_error;
  logic [10:0]        step_one;
  logic [10:0]        step_three;
  logic [10:0]        minus_one;
  logic [10:0]        minus_three;
  logic               negate_pending;
  logic [4*TAPS-1:0]  delta_negative;
  logic [4*TAPS-1:0]  delta_large;

  // error signs by epoch word
  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      if (rst) begin
        error_store[word] <= '0;
      end else if (error_write && error_word == word[2:0]) begin
        error_store[word] <= error_negative;
      end
    end
  end

  // Pass constants. The negated steps follow one cycle later, still before
  // the first row of the pass reaches the adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_error     <= '0;
      step_one       <= '0;
      step_three     <= '0;
      negate_pending <= 1'b0;
    end else begin
      negate_pending <= pass_start;
      if (pass_start) begin
        pass_error <= error_store[update_word];
        step_one   <= {3'b000, step};
        step_three <= {3'b000, step} + {2'b00, step, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      minus_one   <= '0;
      minus_three <= '0;
    end else if (negate_pending) begin
      minus_one   <= -step_one;
      minus_three <= -step_three;
    end
  end

  // A tap's delta is step times the sum of three sign products, so the
  // number of negative products picks +3, +1, -1 or -3.
  always_ff @(posedge clk) begin
    for (int source = 0; source < 4; source++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        logic [1:0] negatives;
        negatives = '0;
        for (int phase = 0; phase < 3; phase++) begin
          negatives = negatives +
            2'(pass_error[phase] ^ !sign_window[source * WINDOW + tap + 2 - phase]);
        end
        delta_negative[source * TAPS + tap] <= negatives[1];
        delta_large[source * TAPS + tap]    <= (negatives == 2'd0) || (negatives == 2'd3);
      end
    end
  end

  // new values, saturated to 16 bits
  always_comb begin
    for (int coef_index = 0; coef_index < 4 * TAPS; coef_index++) begin
      logic [10:0] delta;
      logic [16:0] total;
      case ({delta_negative[coef_index], delta_large[coef_index]})
        2'b00:   delta = step_one;
        2'b01:   delta = step_three;
        2'b10:   delta = minus_one;
        default: delta = minus_three;
      endcase
      total = 17'($signed(coef[coef_index * 16 +: 16])) + 17'($signed(delta));
      if (total[16] != total[15]) begin
        new_coef[coef_index * 16 +: 16] = total[16] ? 16'h8000 : 16'h7fff;
      end else begin
        new_coef[coef_index * 16 +: 16] = total[15:0];
      end
    end
  end

endmodule
