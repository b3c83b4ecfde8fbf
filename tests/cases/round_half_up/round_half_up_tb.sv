// Estimate rounding and error sign at the lane output stage
`timescale 1ns/1ps
module round_half_up_tb;

  localparam int CASES = 15;

  logic        clk_mac = 1'b1;
  logic        clk_sym = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  rate = 2'd0;
  logic [29:0] rx_sample = '0;
  logic [86:0] acc = '0;
  logic        result_valid = 1'b0;
  logic [2:0]  error_negative;
  logic        out_valid;
  logic [35:0] out_sample;

  // clk_sym rises on every fourth rising clk_mac edge, as from the lane's divider
  always #0.5 clk_mac = ~clk_mac;
  always #2.0 clk_sym = ~clk_sym;

  ec_output dut (
    .clk_mac        (clk_mac),
    .clk_sym        (clk_sym),
    .rst            (rst),
    .rate           (rate),
    .rx_sample      (rx_sample),
    .pass_started   (1'b1),
    .flush_now      (1'b0),
    .acc            (acc),
    .result_valid   (result_valid),
    .error_negative (error_negative),
    .out_valid      (out_valid),
    .out_sample     (out_sample)
  );

  // Each case is a receive sample, an accumulator and the output of release 1.1,
  // out = sat12(rx - ((acc + 512) >>> 10)). The error sign follows from out.
  string name      [CASES];
  int    rx_value  [CASES];
  int    acc_value [CASES];
  int    expected  [CASES];

  task automatic add(int index, string text, int rx, int accumulator, int out);
    name[index]      = text;
    rx_value[index]  = rx;
    acc_value[index] = accumulator;
    expected[index]  = out;
  endtask

  initial begin
    add(0,  "positive acc, bit 9 set",      100,  5 * 1024 + 512,         94);
    add(1,  "negative acc, bit 9 set",      -10,  -3 * 1024 + 512,        -8);
    add(2,  "positive acc, bit 9 clear",     20,  7 * 1024 + 511,         13);
    add(3,  "negative acc, bit 9 clear",    -20,  -7 * 1024 + 100,       -13);
    add(4,  "acc 512, sign turns",            0,  512,                    -1);
    add(5,  "acc 1023",                       0,  1023,                   -1);
    add(6,  "acc -512",                       0,  -512,                    0);
    add(7,  "acc -1",                         0,  -1,                      0);
    add(8,  "reaches -2048 unsaturated",   -512,  1535 * 1024 + 512,   -2048);
    add(9,  "2046, was 2047",               511,  -1536 * 1024 + 512,   2046);
    add(10, "reaches 2047 unsaturated",     511,  -1537 * 1024 + 512,   2047);
    add(11, "saturates at -2048",          -512,  1536 * 1024 + 512,   -2048);
    add(12, "largest acc",                 -512,  (1 << 28) - 1,       -2048);
    add(13, "smallest acc",                 511,  -(1 << 28),           2047);
    add(14, "smallest acc plus 512",        511,  -(1 << 28) + 512,     2047);
  end

  int errors = 0;
  int checks = 0;

  function automatic string rate_name(logic [1:0] code);
    case (code)
      2'd0:    return "10G";
      2'd1:    return "5G";
      default: return "2.5G";
    endcase
  endfunction

  task automatic check(int index, int phase, bit negative, logic [11:0] sample);
    bit want_negative;
    want_negative = (expected[index] < 0);
    checks++;
    if (sample !== 12'(expected[index]) || negative !== want_negative) begin
      errors++;
      $display("MISMATCH %s at %s, phase %0d: rx %0d acc %0d gave out %0d sign %s, expected %0d sign %s",
               name[index], rate_name(rate), phase, rx_value[index], acc_value[index],
               $signed(sample), negative ? "-" : "+", expected[index], want_negative ? "-" : "+");
    end
  endtask

  // Three cases share a word, one to a phase. The receive samples are held for six
  // clk_sym edges so that every rate's delay has filled, and the result is held for
  // six more so that the delay line has passed it on.
  task automatic run_word(int first);
    bit [2:0] negative;
    @(negedge clk_sym);
    for (int phase = 0; phase < 3; phase++) begin
      rx_sample[phase * 10 +: 10] = 10'(rx_value[first + phase]);
      acc[phase * 29 +: 29]       = 29'(acc_value[first + phase]);
    end
    repeat (6) @(negedge clk_sym);

    @(negedge clk_mac);
    result_valid = 1'b1;
    #0.25;
    negative = error_negative;
    @(negedge clk_mac);
    result_valid = 1'b0;

    repeat (6) @(negedge clk_sym);
    if (out_valid !== 1'b1) begin
      errors++;
      $display("MISMATCH out_valid is %b at %s", out_valid, rate_name(rate));
    end
    for (int phase = 0; phase < 3; phase++) begin
      check(first + phase, phase, negative[phase], out_sample[phase * 12 +: 12]);
    end
  endtask

  initial begin
    #1;
    repeat (3) @(negedge clk_sym);
    rst = 1'b0;

    for (int code = 0; code < 3; code++) begin
      rate = 2'(code);
      for (int first = 0; first < CASES; first += 3) run_word(first);
    end

    if (errors == 0) begin
      $display("ROUND HALF UP PASS: %0d samples at three rates", checks);
    end else begin
      $display("ROUND HALF UP FAIL: %0d of %0d samples wrong", errors, checks);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("ROUND HALF UP FAIL: watchdog");
    $finish;
  end

endmodule
