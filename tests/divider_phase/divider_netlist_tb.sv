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
  logic [8:0] sym_seen = '0;
  logic [8:1] upd_seen = '0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    forever #(period_ns / 2.0) clk_mac = ~clk_mac;
  end

  always @(posedge clk_mac) edges++;

  // Gate outputs, sampled inside the high half of clk_mac
  always @(posedge clk_mac) begin
    #(period_ns / 4.0);
    sym_seen = sym_gate;
    upd_seen = upd_gate;
  end

  // Compare on the falling edge, once the reset pipelines have reached every divider
  always @(negedge clk_mac) begin
    if (edges > 12) begin
      for (int unit = 1; unit < 9; unit++) begin
        if (phase[unit] !== phase[0]) begin
          mismatches++;
          if (mismatches <= 5) $display("edge %0d: lane %0d at phase %0d, top at %0d", edges, unit - 1, phase[unit], phase[0]);
        end
        if (sym_seen[unit] !== sym_seen[0] || upd_seen[unit] !== upd_seen[1]) begin
          gate_mismatches++;
          if (gate_mismatches <= 5) begin
            $display("edge %0d: lane %0d gates clk_sym %b clk_upd %b, top clk_sym %b, lane 0 clk_upd %b",
                     edges, unit - 1, sym_seen[unit], upd_seen[unit], sym_seen[0], upd_seen[1]);
          end
        end
      end
    end
    if (pulse_edge >= 0 && edges >= pulse_edge + 8 && (edges - pulse_edge) % 4 == 0 &&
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
    if (cfg_in_ready !== 1'b1) $display("cfg_in_ready is %b at the end", cfg_in_ready);
    if (mismatches == 0 && gate_mismatches == 0 && misplaced == 0 && cfg_in_ready === 1'b1) begin
      $display("DIVIDER NETLIST PASS");
    end else begin
      $display("DIVIDER NETLIST FAIL: %0d edges out of phase, %0d edges with unequal gates, %0d misplaced clk_sym edges",
               mismatches, gate_mismatches, misplaced);
    end
    $finish;
  end

endmodule
