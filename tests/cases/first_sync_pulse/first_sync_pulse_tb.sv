// First sync pulse near the end of reset, and the first cfg_in_ready cycle
`timescale 1ps / 1ps

module first_sync_pulse_tb;

  localparam int MAC_HALF = 469;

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
    .west_rx_sample  (240'd0),
    .west_tx_symbol  (96'd0),
    .west_word_valid (2'b00),
    .east_sample     (east_sample),
    .east_valid      (east_valid),
    .cfg_in_data     (32'd0),
    .cfg_in_valid    (1'b0),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out)
  );

  always #MAC_HALF clk_mac = !clk_mac;

  logic [1:0] phase [9];
  assign phase[0] = dut.u_clocks.phase;
  assign phase[1] = dut.u_lane0.u_clocks.phase;
  assign phase[2] = dut.u_lane1.u_clocks.phase;
  assign phase[3] = dut.u_lane2.u_clocks.phase;
  assign phase[4] = dut.u_lane3.u_clocks.phase;
  assign phase[5] = dut.u_lane4.u_clocks.phase;
  assign phase[6] = dut.u_lane5.u_clocks.phase;
  assign phase[7] = dut.u_lane6.u_clocks.phase;
  assign phase[8] = dut.u_lane7.u_clocks.phase;

  // clk_mac edges count from 1, and R is the first to sample rst_n high
  int mac_edge = 0;
  int release_edge = 1 << 30;
  int ready_edge = -1;
  int last_edge = 0;
  int first_high = -1;
  int errors = 0;
  int case_errors = 0;

  initial forever begin
    @(posedge clk_mac);
    mac_edge++;
  end

  task automatic fail(input string what);
    errors++;
    case_errors++;
    if (case_errors <= 5) $display("  edge R %s %0d: %s", mac_edge >= release_edge ? "+" : "-",
                                   mac_edge >= release_edge ? mac_edge - release_edge : release_edge - mac_edge, what);
  endtask

  // Values after each edge, taken before the stimulus moves
  always @(posedge clk_mac) begin
    #100;
    if (mac_edge >= release_edge - 12 && mac_edge <= last_edge) begin
      for (int unit = 1; unit < 9; unit++) begin
        if (phase[unit] !== phase[0]) fail($sformatf("divider %0d at phase %0d, top at %0d", unit, phase[unit], phase[0]));
      end
    end

    if (mac_edge >= release_edge && mac_edge <= last_edge) begin
      if (cfg_in_ready === 1'b1 && first_high < 0) first_high = mac_edge;
      if (ready_edge < 0 || mac_edge < ready_edge) begin
        if (cfg_in_ready !== 1'b0) fail($sformatf("cfg_in_ready %b, expected 0", cfg_in_ready));
      end else begin
        if (cfg_in_ready !== 1'b1) fail($sformatf("cfg_in_ready %b, expected 1", cfg_in_ready));
        if ((phase[0] === 2'd0) != ((mac_edge - ready_edge) % 4 == 0)) begin
          fail($sformatf("top divider at phase %0d, %0d edges after the ready edge", phase[0], mac_edge - ready_edge));
        end
      end
    end
  end

  // One reset and one pulse, sampled at edge R + offset
  task automatic run_case(input int offset);
    int pulse_edge;
    int clk_sym_edge;

    release_edge = mac_edge + 25;
    pulse_edge = release_edge + offset;
    if (offset < 0) begin
      ready_edge = -1;
      last_edge = release_edge + 3000;
    end else begin
      clk_sym_edge = pulse_edge;
      while (clk_sym_edge < release_edge + 1041) clk_sym_edge += 4;
      ready_edge = clk_sym_edge;
      last_edge = ready_edge + 400;
    end
    first_high = -1;
    case_errors = 0;

    // each step sets the pins for the next edge, with rst_n low for 24 edges
    forever begin
      rst_n = mac_edge >= release_edge - 1;
      sync_pulse = mac_edge == pulse_edge - 1;
      if (mac_edge >= last_edge) break;
      @(posedge clk_mac);
      #200;
    end

    if (ready_edge < 0) begin
      $display("pulse at R - %0d: cfg_in_ready %s, expected never high, %0d errors", -offset,
               first_high < 0 ? "never high" : $sformatf("first high at R + %0d", first_high - release_edge), case_errors);
    end else begin
      $display("pulse at R + %0d: cfg_in_ready %s, expected R + %0d, %0d errors", offset,
               first_high < 0 ? "never high" : $sformatf("first high at R + %0d", first_high - release_edge),
               ready_edge - release_edge, case_errors);
    end
  endtask

  initial begin
    int offsets [6] = '{-1, 0, 1, 2, 3, 16};

    repeat (2) @(posedge clk_mac);
    #200;
    foreach (offsets[i]) run_case(offsets[i]);

    if (errors == 0) begin
      $display("FIRST SYNC PULSE PASS");
    end else begin
      $display("FIRST SYNC PULSE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
