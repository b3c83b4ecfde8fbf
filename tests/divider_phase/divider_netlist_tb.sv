// Phase of all nine clock dividers in the final netlists of both levels
`timescale 1ns/1ps

module divider_netlist_tb;

  logic         clk_mac = 1'b0;
  logic         rst_n = 1'b0;
  logic         sync_pulse = 1'b0;
  logic [287:0] east_sample;
  logic [7:0]   east_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic [35:0]  scan_out;

  ec_top dut (
    .clk_mac         (clk_mac),
    .rst_n           (rst_n),
    .sync_pulse      (sync_pulse),
    .west_rx_sample  (240'h0),
    .west_tx_symbol  (96'h0),
    .west_word_valid (2'b00),
    .east_sample     (east_sample),
    .east_valid      (east_valid),
    .cfg_in_data     (32'h0),
    .cfg_in_valid    (1'b0),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'h0),
    .scan_out        (scan_out)
  );

  // Divider probes
  // Unit 0 is the top and units 1 to 8 are lanes 0 to 7. The file is written
  // by run_netlist.sh from the register and gate names found in the netlists.
  logic [1:0] phase [9];
  logic [8:0] sym_gate;
  logic [8:1] upd_gate;

  `include "divider_probes.svh"

  real    period_ns = 0.9375;
  longint edges = 0;
  int     mismatches = 0;
  int     gate_mismatches = 0;
  int     misplaced = 0;
  bit     trace = 1'b0;
  longint pulse_edge = -1;
  int     first_grid_edge = 8;
  int     not_ready = 0;
  longint release_edge = -1;
  bit     information = 1'b0;
  int     run_mismatches = 0;
  longint first_mismatch = -1;
  longint last_mismatch = -1;
  int     information_mismatches = 0;
  logic [8:0] sym_seen = '0;
  logic [8:1] upd_seen = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    forever #(period_ns / 2.0) clk_mac = ~clk_mac;
  end

  always @(posedge clk_mac) edges++;

  // Edges since rst_n was first sampled high, R being the first
  longint high_edges = 0;
  always @(posedge clk_mac) high_edges = rst_n === 1'b1 ? high_edges + 1 : 0;

  // Gate outputs, sampled inside the high half of clk_mac
  always @(posedge clk_mac) begin
    #(period_ns / 4.0);
    sym_seen = sym_gate;
    upd_seen = upd_gate;
  end

  // Compare on the falling edge, once the reset pipelines have reached every divider
  always @(negedge clk_mac) begin
    // With no sync_pulse near the fall of rst_n, as in these runs, the top's
    // divider enters reset up to five edges after the lanes', and
    // all nine leave it at R + 5, so we compare from there on.
    if (edges > 12 && high_edges >= 6) begin
      bit out_of_phase;
      out_of_phase = 1'b0;
      for (int unit = 1; unit < 9; unit++) begin
        if (phase[unit] !== phase[0]) begin
          out_of_phase = 1'b1;
          if (information) begin
            information_mismatches++;
          end else begin
            mismatches++;
            if (mismatches <= 5) $display("edge %0d: lane %0d at phase %0d, top at %0d", edges, unit - 1, phase[unit], phase[0]);
          end
        end
        if (sym_seen[unit] !== sym_seen[0] || upd_seen[unit] !== upd_seen[1]) begin
          out_of_phase = 1'b1;
          if (information) begin
            information_mismatches++;
          end else begin
            gate_mismatches++;
            if (gate_mismatches <= 5) begin
              $display("edge %0d: lane %0d gates clk_sym %b clk_upd %b, top clk_sym %b, lane 0 clk_upd %b",
                       edges, unit - 1, sym_seen[unit], upd_seen[unit], sym_seen[0], upd_seen[1]);
            end
          end
        end
      end
      if (out_of_phase && release_edge >= 0) begin
        run_mismatches++;
        if (first_mismatch < 0) first_mismatch = edges - release_edge;
        last_mismatch = edges - release_edge;
        if (run_mismatches <= 4) print_row($sformatf("  at R + %0d", edges - release_edge));
      end
    end
    if (!information && pulse_edge >= 0 && edges >= pulse_edge + first_grid_edge && (edges - pulse_edge) % 4 == 0 &&
        (phase[0] !== 2'd0 || sym_seen[0] !== 1'b1)) begin
      misplaced++;
      if (misplaced <= 5) $display("edge %0d: no clk_sym edge %0d edges after the pulse", edges, edges - pulse_edge);
    end
    if (trace && edges > 0) begin
      $write("sample %0d %b", edges, sync_pulse);
      for (int unit = 0; unit < 9; unit++) $write(" %0d", phase[unit]);
      $write(" %b %b\n", sym_seen, upd_seen);
    end
  end

  task automatic print_row(string label);
    $write("%-22s", label);
    for (int unit = 0; unit < 9; unit++) $write(" %0d", phase[unit]);
    $write("\n");
  endtask

  // Pulse sampled at the pins on the clk_mac edge "delay" edges from now
  task automatic pulse(int delay);
    repeat (delay - 1) @(posedge clk_mac);
    #0.2;
    sync_pulse = 1'b1;
    pulse_edge = edges + 1;
    @(posedge clk_mac);
    #0.2;
    sync_pulse = 1'b0;
  endtask

  // Reset, then a first pulse sampled at edge R + offset, R being the first
  // edge that samples rst_n high
  task automatic early_start(int offset);
    @(posedge clk_mac);
    #0.5;
    rst_n = 1'b0;
    pulse_edge = -1;
    repeat (24) @(posedge clk_mac);
    #0.5;
    rst_n = 1'b1;

    // The dividers leave reset at R + 5, so a pulse at R gives its first
    // clk_sym edge at R + 12
    first_grid_edge = offset == 0 ? 12 : 8;
    pulse(offset + 1);
    repeat (1100) @(posedge clk_mac);
    #0.1;
    print_row($sformatf("first sync at R + %0d", offset));
    if (cfg_in_ready !== 1'b1) begin
      not_ready++;
      $display("cfg_in_ready is %b %0d edges after a first pulse at R + %0d", cfg_in_ready, edges - pulse_edge, offset);
    end
  endtask

  // Reset with rst_n low across exactly low_edges clk_mac edges, falling in
  // the low phase after edge G + offset, G a clk_sym edge of the block. The
  // first pulse is sampled at R + 3.
  task automatic short_reset(int low_edges, int offset, bit checked);
    string label;

    label = $sformatf("%0d edges low, G + %0d", low_edges, offset);
    do @(negedge clk_mac); while (phase[0] !== 2'd0);
    repeat (offset) @(negedge clk_mac);
    #0.1;
    information = !checked;
    run_mismatches = 0;
    first_mismatch = -1;
    last_mismatch = -1;
    rst_n = 1'b0;
    pulse_edge = -1;
    repeat (low_edges) @(negedge clk_mac);
    #0.1;
    rst_n = 1'b1;
    release_edge = edges + 1;

    first_grid_edge = 8;
    pulse(4);
    repeat (1100) @(posedge clk_mac);
    #0.1;
    print_row(label);
    if (run_mismatches > 0 && checked) begin
      $display("  out of phase after release on %0d edges, R + %0d to R + %0d", run_mismatches, first_mismatch, last_mismatch);
    end else if (run_mismatches > 0) begin
      $display("  out of phase after release on %0d edges, R + %0d to R + %0d (information only)", run_mismatches, first_mismatch, last_mismatch);
    end
    if (cfg_in_ready !== 1'b1) begin
      if (checked) not_ready++;
      $display("  cfg_in_ready is %b %0d edges after the first pulse", cfg_in_ready, edges - pulse_edge);
    end
    release_edge = -1;
    information = 1'b0;
  endtask

  initial begin
    $display("%-22s top l0 l1 l2 l3 l4 l5 l6 l7", "phase after");
    repeat (20) @(posedge clk_mac);
    #0.5;
    rst_n = 1'b1;
    repeat (40) @(posedge clk_mac);
    #0.1;
    print_row("reset");

    pulse(3);
    repeat (40) @(posedge clk_mac);
    #0.1;
    print_row("first sync");

    // disagreeing pulses, one to three clk_mac edges off
    for (int offset = 1; offset < 4; offset++) begin
      longint target;
      target = edges + 24;
      while ((target - pulse_edge) % 4 != offset) target++;
      pulse(int'(target - edges));
      repeat (40) @(posedge clk_mac);
      #0.1;
      print_row($sformatf("realignment by %0d", offset));
    end
    repeat (1200) @(posedge clk_mac);

    print_row("end");
    if (cfg_in_ready !== 1'b1) begin
      not_ready++;
      $display("cfg_in_ready is %b at the end", cfg_in_ready);
    end

    // Release 1.0 loses a first pulse at R or R + 1, so these run only with +early_pulses
    if ($test$plusargs("early_pulses")) begin
      early_start(0);
      early_start(1);
    end

    // Resets of four edges are checked. Those of two and three edges are
    // reported only.
    if ($test$plusargs("short_resets")) begin
      for (int offset = 0; offset < 4; offset++) short_reset(4, offset, 1'b1);
      for (int low_edges = 2; low_edges < 4; low_edges++) begin
        for (int offset = 0; offset < 4; offset++) short_reset(low_edges, offset, 1'b0);
      end
      $display("%0d edges out of phase after the resets of two and three edges (information only)", information_mismatches);
    end

    if (mismatches == 0 && gate_mismatches == 0 && misplaced == 0 && not_ready == 0) begin
      $display("DIVIDER NETLIST PASS");
    end else begin
      $display("DIVIDER NETLIST FAIL: %0d edges out of phase, %0d edges with unequal gates, %0d misplaced clk_sym edges, %0d starts not ready",
               mismatches, gate_mismatches, misplaced, not_ready);
    end
    $finish;
  end

endmodule
