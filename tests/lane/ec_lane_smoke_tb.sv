// Lane smoke test against a small word-level model of the lane rules
`timescale 1ns/1ps
module ec_lane_smoke_tb #(
  parameter int COEFS_PER_CYCLE = ec_size_pkg::COEFS_PER_CYCLE
);

  localparam int ROW_TAPS = COEFS_PER_CYCLE / 4;

  logic        clk_mac = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync_pulse = 1'b0;
  logic [3:0]  scan_out;
  logic [1:0]  cfg_rate = 2'd0;
  logic        cfg_adapt_en = 1'b0;
  logic [7:0]  cfg_step = 8'h10;
  logic        cfg_soft_reset = 1'b0;
  logic        cfg_save = 1'b0;
  logic        sts_clearing;
  logic        sts_overrun;
  logic        save_valid;
  logic [6:0]  save_index;
  logic [31:0] save_data;
  logic        load_active = 1'b0;
  logic        load_valid = 1'b0;
  logic [6:0]  load_index = '0;
  logic [31:0] load_data = '0;
  logic        word_valid = 1'b0;
  logic [29:0] rx_sample = '0;
  logic [47:0] tx_symbol = '0;
  logic        out_valid;
  logic [35:0] out_sample;

  always #0.5 clk_mac = ~clk_mac;

  ec_lane #(
    .COEFS_PER_CYCLE (COEFS_PER_CYCLE)
  ) dut (
    .clk_mac        (clk_mac),
    .rst_n          (rst_n),
    .sync_pulse     (sync_pulse),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .cfg_rate       (cfg_rate),
    .cfg_adapt_en   (cfg_adapt_en),
    .cfg_step       (cfg_step),
    .cfg_soft_reset (cfg_soft_reset),
    .cfg_save       (cfg_save),
    .sts_clearing   (sts_clearing),
    .sts_overrun    (sts_overrun),
    .save_valid     (save_valid),
    .save_index     (save_index),
    .save_data      (save_data),
    .load_active    (load_active),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_data      (load_data),
    .word_valid     (word_valid),
    .rx_sample      (rx_sample),
    .tx_symbol      (tx_symbol),
    .out_valid      (out_valid),
    .out_sample     (out_sample)
  );

  // lane clk_sym edges; inputs change and outputs are read at the falling edge
  int edge_no = 0;
  always @(posedge dut.clk_sym) edge_no <= edge_no + 1;

  int errors = 0;
  int delay_offset = 0;
  int offset_rate = -1;

  // ------------------------------------------------------------------
  // model
  // ------------------------------------------------------------------
  int coef [4][64];
  int hist [4][8192];
  int symbols;
  int taken;
  int epoch;
  int mode;              // 0 normal, 1 history only, 2 ignored
  int mode_end;
  int rate;
  bit adapt;
  int step;
  int last_taken;

  int pend_index [8];
  bit pend_valid [8];
  bit pend_active [8];
  int pend_sum [8][4][64];

  int expected_due [$];
  logic [35:0] expected_sample [$];
  int outputs_checked [3];
  int updates_applied;
  int overruns_expected;
  int overruns_seen;

  function automatic int level(int code);
    return 2 * code - 15;
  endfunction

  function automatic int sat(int value, int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic int symbol_at(int source, int position);
    if (position < 0) return 0;
    return hist[source][position];
  endfunction

  function automatic void model_clear();
    for (int source = 0; source < 4; source++) begin
      for (int tap = 0; tap < 64; tap++) coef[source][tap] = 0;
    end
    symbols = 0;
    taken   = 0;
    epoch   = 0;
    for (int slot = 0; slot < 8; slot++) pend_valid[slot] = 0;
  endfunction

  function automatic void drop_due_from(int first);
    while (expected_due.size() > 0 && expected_due[$] >= first) begin
      void'(expected_due.pop_back());
      void'(expected_sample.pop_back());
    end
  endfunction

  function automatic void model_flush(int f, int length);
    for (int slot = 0; slot < 8; slot++) pend_valid[slot] = 0;
    drop_due_from(f);
    mode     = 1;
    mode_end = f + length;
    epoch    = 0;
  endfunction

  function automatic void model_word(int g, logic [29:0] rx, logic [47:0] tx);
    int taps;
    int delay;
    int word;
    int base;
    int error_sign [3];
    logic [35:0] sample;
    int slot;
    int target;

    if (mode != 0 && g >= mode_end) begin
      mode  = 0;
      epoch = 0;
    end
    if (mode == 2) return;
    for (int phase = 0; phase < 3; phase++) begin
      for (int source = 0; source < 4; source++) hist[source][symbols + phase] = tx[(3 * source + phase) * 4 +: 4];
    end
    symbols += 3;
    taken++;
    if (mode == 1) return;

    taps  = (4 * ROW_TAPS) << rate;
    delay = 5 - rate;
    if (offset_rate < 0 || offset_rate == rate) delay += delay_offset;
    word  = epoch;
    epoch++;
    base  = symbols - 3;

    for (int phase = 0; phase < 3; phase++) begin
      int acc;
      int out;
      acc = 0;
      for (int source = 0; source < 4; source++) begin
        for (int tap = 0; tap < taps; tap++) acc += coef[source][tap] * level(symbol_at(source, base + phase - tap));
      end
`ifdef ROUND_HALF_UP
      // Release 1.1: the estimate is rounded half up
      out = sat(int'(signed'(rx[10 * phase +: 10])) - (acc >>> 10) - ((acc >>> 9) & 1), 12);
`else
      out = sat(int'(signed'(rx[10 * phase +: 10])) - (acc >>> 10), 12);
`endif
      sample[12 * phase +: 12] = out[11:0];
      error_sign[phase] = (out >= 0) ? 1 : -1;
    end
    expected_due.push_back(g + 6);
    expected_sample.push_back(sample);

    slot = word % 8;
    pend_valid[slot]  = 1;
    pend_index[slot]  = word;
    pend_active[slot] = (taken > 24);
    for (int source = 0; source < 4; source++) begin
      for (int tap = 0; tap < 64; tap++) begin
        int total;
        total = 0;
        if (tap < taps && (tap / ROW_TAPS) % 2 == word % 2) begin
          for (int phase = 0; phase < 3; phase++) begin
            total += error_sign[phase] * ((symbol_at(source, base + phase - tap) >= 8) ? 1 : -1);
          end
        end
        pend_sum[slot][source][tap] = total;
      end
    end

    target = word - delay + 1;
    if (target >= 0 && pend_valid[target % 8] && pend_index[target % 8] == target) begin
      slot = target % 8;
      pend_valid[slot] = 0;
      if (pend_active[slot] && adapt) begin
        for (int source = 0; source < 4; source++) begin
          for (int tap = 0; tap < taps; tap++) begin
            coef[source][tap] = sat(coef[source][tap] + pend_sum[slot][source][tap] * step, 16);
          end
        end
        updates_applied++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // stimulus, one lane clk_sym cycle per call
  // ------------------------------------------------------------------
  int sent_word;
  logic [29:0] sent_rx;
  logic [47:0] sent_tx;

  // Drives the inputs captured at the next edge and tells the model.
  task automatic cycle_step(input bit send);
    int g;
    g = edge_no + 1;
    word_valid = send;
    if (send) begin
      for (int phase = 0; phase < 3; phase++) rx_sample[10 * phase +: 10] = 10'($urandom_range(0, 1023));
      tx_symbol = {$urandom(), $urandom()};
      if (last_taken > -100 && g - last_taken < (1 << rate)) begin
        overruns_expected++;
      end else begin
        last_taken = g;
        model_word(g, rx_sample, tx_symbol);
      end
    end
    @(negedge dut.clk_sym);
    check_outputs();
    word_valid     = 1'b0;
    cfg_soft_reset = 1'b0;
    cfg_save       = 1'b0;
    load_valid     = 1'b0;
  endtask

  task automatic check_outputs();
    int e;
    e = edge_no;
    while (expected_due.size() > 0 && expected_due[0] < e) begin
      $display("ERROR edge %0d: no output for the word due at %0d", e, expected_due[0]);
      errors++;
      void'(expected_due.pop_front());
      void'(expected_sample.pop_front());
    end
    if (sts_overrun) overruns_seen++;
    if (out_valid) begin
      if (expected_due.size() == 0 || expected_due[0] != e) begin
        $display("ERROR edge %0d: unexpected output %h", e, out_sample);
        errors++;
      end else begin
        if (out_sample !== expected_sample[0]) begin
          $display("ERROR edge %0d: output %h, expected %h", e, out_sample, expected_sample[0]);
          errors++;
        end
        outputs_checked[rate]++;
        void'(expected_due.pop_front());
        void'(expected_sample.pop_front());
      end
    end
  endtask

  task automatic words(input int count, input int spacing, input int gap_every);
    for (int index = 0; index < count; index++) begin
      cycle_step(1'b1);
      for (int pause = 1; pause < spacing; pause++) cycle_step(1'b0);
      if (gap_every > 0 && index % gap_every == gap_every - 1) cycle_step(1'b0);
    end
  endtask

  task automatic idle(input int count);
    for (int index = 0; index < count; index++) cycle_step(1'b0);
  endtask

  // A rate change clears the lane as a soft reset does.
  task automatic set_rate(input int new_rate);
    int f;
    cfg_rate = 2'(new_rate);
    if (new_rate != rate) begin
      rate = new_rate;
      f = edge_no + 1;
      drop_due_from(f);
      model_clear();
      mode     = 2;
      mode_end = f + 40;
    end
  endtask

  task automatic set_ctrl(input bit new_adapt, input int new_step);
    cfg_adapt_en = new_adapt;
    cfg_step     = 8'(new_step);
    adapt        = new_adapt;
    step         = new_step;
  endtask

  // Restore of rows 0 to R-1 from random words, with west words going on.
  task automatic restore(input int spacing, input int limit);
    int rows;
    int f;
    logic [31:0] image [128];
    rows = 4 << rate;
    for (int index = 0; index < 8 * rows; index++) begin
      image[index][15:0]  = 16'($urandom_range(0, 2 * limit) - limit);
      image[index][31:16] = 16'($urandom_range(0, 2 * limit) - limit);
    end
    f = edge_no + 1;
    model_flush(f, 8 * rows + 24);
    for (int index = 0; index < 8 * rows; index++) begin
      int row;
      int source;
      int half;
      row    = index / 8;
      source = (index / 2) % 4;
      half   = index % 2;
      coef[source][ROW_TAPS * row + 2 * half] = int'(signed'(image[index][15:0]));
      if (2 * half + 1 < ROW_TAPS) coef[source][ROW_TAPS * row + 2 * half + 1] = int'(signed'(image[index][31:16]));
    end
    for (int cycle = 0; cycle < 8 * rows + 16; cycle++) begin
      load_active = 1'b1;
      if (cycle >= 8 && cycle < 8 * rows + 8) begin
        load_valid = 1'b1;
        load_index = 7'(cycle - 8);
        load_data  = image[cycle - 8];
      end
      cycle_step((cycle % spacing) == 0);
    end
    load_active = 1'b0;
  endtask

  // Save and compare every beat with the model's coefficients.
  task automatic save_and_check(input int spacing);
    int rows;
    int next_index;
    int cycles;
    rows = 4 << rate;
    next_index = 0;
    cycles = 0;
    cfg_save = 1'b1;
    while (next_index < 8 * rows && cycles < 64 * rows) begin
      cycle_step(spacing > 0 && cycles % spacing == 0);
      cycles++;
      if (save_valid) begin
        logic [31:0] want;
        int row;
        int source;
        int half;
        row    = next_index / 8;
        source = (next_index / 2) % 4;
        half   = next_index % 2;
        want   = {(2 * half + 1 < ROW_TAPS) ? 16'(coef[source][ROW_TAPS * row + 2 * half + 1]) : 16'h0000,
                  16'(coef[source][ROW_TAPS * row + 2 * half])};
        if (save_index != 7'(next_index) || save_data !== want) begin
          $display("ERROR save beat %0d: index %0d data %h, expected %h", next_index, save_index, save_data, want);
          errors++;
        end
        next_index++;
      end
    end
    if (next_index != 8 * rows) begin
      $display("ERROR save sent %0d of %0d beats", next_index, 8 * rows);
      errors++;
    end
    $display("save at rate %0d: %0d beats in %0d cycles", rate, next_index, cycles);
  endtask

  // Soft reset with words every spacing cycles: outputs due from F on are
  // dropped, words of F to F+39 are ignored, clearing is high meanwhile.
  task automatic soft_reset_check(input int spacing);
    int f;
    int clearing_cycles;
    f = edge_no + 1;
    cfg_soft_reset = 1'b1;
    drop_due_from(f);
    model_clear();
    mode     = 2;
    mode_end = f + 40;
    clearing_cycles = 0;
    for (int cycle = 0; cycle < 48; cycle++) begin
      cycle_step((cycle % spacing) == 0);
      if (sts_clearing) begin
        clearing_cycles++;
        if (edge_no < f + 1 || edge_no > f + 39) begin
          $display("ERROR clearing high at edge %0d, soft reset at %0d", edge_no, f);
          errors++;
        end
      end
    end
    if (clearing_cycles != 39) begin
      $display("ERROR clearing high for %0d cycles", clearing_cycles);
      errors++;
    end
  endtask

  // A sync pulse one clk_mac cycle after a clk_sym edge disagrees with the
  // divider, which stretches the cycle; the lane flushes from the next edge.
  task automatic realign_check(input int spacing);
    @(negedge clk_mac);
    sync_pulse = 1'b1;
    @(negedge clk_mac);
    sync_pulse = 1'b0;
    model_flush(edge_no + 1, 8);
    for (int cycle = 0; cycle < 12; cycle++) cycle_step((cycle % spacing) == 0);
  endtask

  // ------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------
  initial begin
    if ($value$plusargs("delay_offset=%d", delay_offset)) $display("model delay offset %0d", delay_offset);
    if ($value$plusargs("offset_rate=%d", offset_rate)) $display("offset at rate %0d only", offset_rate);
    rate = 0;
    adapt = 0;
    step = 16;
    mode = 0;
    last_taken = -1000;
    model_clear();

    repeat (20) @(posedge clk_mac);
    rst_n = 1'b1;
    @(negedge dut.clk_sym);
    while (sts_clearing) @(negedge dut.clk_sym);
    idle(4);

    // zero coefficients: out = rx, latency at every rate
    words(40, 1, 7);
    set_rate(1);
    words(24, 2, 5);
    cycle_step(1'b1);
    cycle_step(1'b1);
    idle(2);
    set_rate(2);
    words(20, 4, 3);
    if (updates_applied != 0 || outputs_checked[0] == 0 || outputs_checked[1] == 0 || outputs_checked[2] == 0) begin
      $display("ERROR latency phase: outputs %0d %0d %0d", outputs_checked[0], outputs_checked[1], outputs_checked[2]);
      errors++;
    end

    // restore known coefficients at 10G, estimates, then save them back
    set_rate(0);
    idle(40);
    restore(1, 600);
    words(30, 1, 0);
    save_and_check(0);
    save_and_check(1);

    // sync realignment with words going on
    realign_check(1);
    words(20, 1, 0);

    // adaptation at 10G
    set_ctrl(1'b1, 48);
    words(60, 1, 9);
    set_ctrl(1'b0, 48);
    words(8, 1, 0);
    idle(8);
    save_and_check(0);

    // adaptation at 2.5G, rows 4 to 15 start from zero
    set_rate(2);
    idle(8);
    set_ctrl(1'b1, 200);
    words(40, 4, 6);

    // rate changes while adapting: the 2.5G pass of the last word still
    // writes while 10G words shift into the history
    set_rate(0);
    words(40, 1, 0);
    set_rate(1);
    words(30, 2, 0);
    set_rate(2);
    words(12, 4, 0);
    set_ctrl(1'b0, 200);
    words(4, 4, 0);
    idle(8);
    save_and_check(4);

    // soft reset while adapting, then the first 24 words make no update
    set_ctrl(1'b1, 200);
    words(6, 4, 0);
    soft_reset_check(4);
    words(30, 4, 0);
    set_ctrl(1'b0, 200);
    words(4, 4, 0);
    idle(8);
    save_and_check(0);

    idle(10);
    if (overruns_seen != overruns_expected || overruns_expected == 0) begin
      $display("ERROR overrun pulses %0d, expected %0d", overruns_seen, overruns_expected);
      errors++;
    end
    $display("outputs checked: 10G %0d, 5G %0d, 2.5G %0d; updates applied %0d; overruns %0d",
             outputs_checked[0], outputs_checked[1], outputs_checked[2], updates_applied, overruns_seen);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $fatal(1, "FAIL watchdog");
  end

endmodule
