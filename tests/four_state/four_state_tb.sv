// Four-state start-up: no control output may be X or Z once reset has acted
`timescale 1ns/1ps

module four_state_tb;

  reg          clk_mac = 1'b0;
  reg          rst_n = 1'b0;
  reg          sync_pulse = 1'b0;
  reg  [239:0] west_rx_sample = 240'h0;
  reg  [95:0]  west_tx_symbol = 96'h0;
  reg  [1:0]   west_word_valid = 2'b00;
  reg  [31:0]  cfg_in_data = 32'h0;
  reg          cfg_in_valid = 1'b0;
  wire [287:0] east_sample;
  wire [7:0]   east_valid;
  wire         cfg_in_ready;
  wire [31:0]  cfg_out_data;
  wire         cfg_out_valid;
  wire [35:0]  scan_out;

  ec_top dut (
    .clk_mac         (clk_mac),
    .rst_n           (rst_n),
    .sync_pulse      (sync_pulse),
    .west_rx_sample  (west_rx_sample),
    .west_tx_symbol  (west_tx_symbol),
    .west_word_valid (west_word_valid),
    .east_sample     (east_sample),
    .east_valid      (east_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (1'b1),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'h0),
    .scan_out        (scan_out)
  );

  // control outputs of the top and of every lane
  wire [7:0] lane_out_valid = {dut.u_lane7.out_valid, dut.u_lane6.out_valid, dut.u_lane5.out_valid,
                               dut.u_lane4.out_valid, dut.u_lane3.out_valid, dut.u_lane2.out_valid,
                               dut.u_lane1.out_valid, dut.u_lane0.out_valid};
  wire [7:0] lane_save_valid = {dut.u_lane7.save_valid, dut.u_lane6.save_valid, dut.u_lane5.save_valid,
                                dut.u_lane4.save_valid, dut.u_lane3.save_valid, dut.u_lane2.save_valid,
                                dut.u_lane1.save_valid, dut.u_lane0.save_valid};
  wire [7:0] lane_clearing = {dut.u_lane7.sts_clearing, dut.u_lane6.sts_clearing, dut.u_lane5.sts_clearing,
                              dut.u_lane4.sts_clearing, dut.u_lane3.sts_clearing, dut.u_lane2.sts_clearing,
                              dut.u_lane1.sts_clearing, dut.u_lane0.sts_clearing};
  wire [7:0] lane_overrun = {dut.u_lane7.sts_overrun, dut.u_lane6.sts_overrun, dut.u_lane5.sts_overrun,
                             dut.u_lane4.sts_overrun, dut.u_lane3.sts_overrun, dut.u_lane2.sts_overrun,
                             dut.u_lane1.sts_overrun, dut.u_lane0.sts_overrun};
  wire [41:0] controls = {cfg_in_ready, cfg_out_valid, east_valid, lane_out_valid, lane_save_valid,
                          lane_clearing, lane_overrun};

  integer edges = 0;
  integer unknown = 0;
  integer checking = 0;

  always #0.46875 clk_mac = ~clk_mac;

  always @(posedge clk_mac) edges = edges + 1;

  always @(negedge clk_mac) begin
    if (checking) begin
      if (^controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("edge %0d: control outputs %b", edges, controls);
      end
      if (east_valid !== 8'h00 && ^(east_sample) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("edge %0d: east_sample unknown with east_valid %b", edges, east_valid);
      end
    end
  end

  task sym_cycles(input integer count);
    begin
      repeat (4 * count) @(posedge clk_mac);
      #0.2;
    end
  endtask

  integer waited;
  integer word;

  initial begin
    // an unknown reset level stands for a broken reset tree
    if ($test$plusargs("x_reset")) rst_n = 1'bx;
    repeat (16) @(posedge clk_mac);
    #0.2;
    checking = 1;
    repeat (24) @(posedge clk_mac);
    #0.3;
    if (!$test$plusargs("x_reset")) rst_n = 1'b1;

    // sync every 64 clk_sym cycles until the block is ready
    waited = 0;
    while (cfg_in_ready !== 1'b1 && waited < 1500) begin
      if (waited % 64 == 16) begin
        repeat (3) @(posedge clk_mac);
        #0.2;
        sync_pulse = 1'b1;
        @(posedge clk_mac);
        #0.2;
        sync_pulse = 1'b0;
      end else begin
        sym_cycles(1);
      end
      waited = waited + 1;
    end
    while ((edges % 4) != 0) @(posedge clk_mac);
    #0.2;

    // a few words and an ID read
    for (word = 0; word < 24; word = word + 1) begin
      west_rx_sample  = {8{$random}};
      west_tx_symbol  = {3{$random}};
      west_word_valid = 2'b11;
      if (word == 2) begin
        cfg_in_data  = 32'h2020_0000;
        cfg_in_valid = 1'b1;
      end else if (cfg_in_valid && cfg_in_ready === 1'b1) begin
        cfg_in_valid = 1'b0;
      end
      sym_cycles(1);
    end
    west_word_valid = 2'b00;
    sym_cycles(16);

    if (cfg_in_ready !== 1'b1) unknown = unknown + 1;
    if (unknown == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL: %0d unknown samples, cfg_in_ready %b", unknown, cfg_in_ready);
    $finish;
  end

endmodule
