// Smoke test of ec_top at its pins
`timescale 1ps / 1ps

module ec_top_smoke_tb #(
  parameter int COEFS_PER_CYCLE = ec_size_pkg::COEFS_PER_CYCLE
);

  localparam int MAC_HALF = 469;

  logic         clk_mac = 1'b0;
  logic         rst_n = 1'b0;
  logic         sync_pulse = 1'b0;
  logic [239:0] west_rx_sample = '0;
  logic [95:0]  west_tx_symbol = '0;
  logic [1:0]   west_word_valid = '0;
  logic [287:0] east_sample;
  logic [7:0]   east_valid;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [35:0]  scan_out;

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
    .cfg_out_ready   (cfg_out_ready),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out)
  );

  always #MAC_HALF clk_mac = !clk_mac;

  // Pin cycle c starts at block clk_sym edge c. Once the sync pulse has been
  // sampled at clk_mac edge sync_edge, those edges are sync_edge + 4j.
  int   mac_edge = 0;
  int   sync_edge = -1;
  int   cycle = 0;
  int   errors = 0;
  event sym;

  always @(posedge clk_mac) begin
    mac_edge <= mac_edge + 1;
    if (sync_edge >= 0 && mac_edge > sync_edge && (mac_edge - sync_edge) % 4 == 0) begin
      #100;
      cycle = cycle + 1;
      ->sym;
    end
  end

  task automatic next_cycle();
    @(sym);
  endtask

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // packets
  int last_in_cycle;
  int status_cycle;

  task automatic send_beat(input logic [31:0] beat);
    cfg_in_data  = beat;
    cfg_in_valid = 1'b1;
    while (!cfg_in_ready) begin
      next_cycle();
    end
    last_in_cycle = cycle;
    next_cycle();
    cfg_in_valid = 1'b0;
  endtask

  task automatic take_beat(output logic [31:0] beat);
    while (!(cfg_out_valid && cfg_out_ready)) begin
      next_cycle();
    end
    beat = cfg_out_data;
    next_cycle();
  endtask

  task automatic packet(input logic [31:0] header, input logic [31:0] value, input bit data_beat,
                        input bit read_beat, output logic [31:0] status, output logic [31:0] read_value);
    send_beat(header);
    if (data_beat) begin
      send_beat(value);
    end
    take_beat(status);
    status_cycle = cycle - 1;
    read_value = '0;
    if (read_beat) begin
      take_beat(read_value);
    end
  endtask

  function automatic logic [31:0] header(input int opcode, input int index, input logic [7:0] address);
    return {4'(opcode), 4'(index), address, 16'h0000};
  endfunction

  task automatic expect_reply(input logic [31:0] head, input logic [31:0] value, input int opcode,
                              input logic [7:0] code, input logic [31:0] read_expected, input string what);
    logic [31:0] status;
    logic [31:0] read_value;
    packet(head, value, opcode == 1 || opcode == 3, opcode == 2 || opcode == 4, status, read_value);
    check(status == {head[31:16], 8'h00, code}, $sformatf("%s: status %h", what, status));
    check(read_value == read_expected, $sformatf("%s: data %h, expected %h", what, read_value, read_expected));
  endtask

  task automatic reg_write(input int index, input logic [7:0] address, input logic [31:0] value, input logic [7:0] code,
                           input string what);
    expect_reply(header(1, index, address), value, 1, code, 32'd0, what);
  endtask

  task automatic reg_read(input int index, input logic [7:0] address, input logic [31:0] expected, input logic [7:0] code,
                          input string what);
    expect_reply(header(2, index, address), 32'd0, 2, code, expected, what);
  endtask

  task automatic backup_write(input int lane, input logic [7:0] word, input logic [31:0] value, input logic [7:0] code,
                              input string what);
    expect_reply(header(3, lane, word), value, 3, code, 32'd0, what);
  endtask

  task automatic backup_read(input int lane, input logic [7:0] word, input logic [31:0] expected, input logic [7:0] code,
                             input string what);
    expect_reply(header(4, lane, word), 32'd0, 4, code, expected, what);
  endtask

  function automatic logic [31:0] saved_word(input int word);
    return {8'h5A, 8'(word), 8'hC3, 8'(word)};
  endfunction

  // A save writes zero past the last tap of a row, in bits 31:16 of an upper word at C = 12
  function automatic logic [31:0] saved_back(input int word);
    logic [31:0] value;
    value = saved_word(word);
    if (word % 2 == 1 && COEFS_PER_CYCLE / 4 < 4) value[31:16] = 16'h0;
    return value;
  endfunction

  // poll STATUS until the given bits are low
  task automatic wait_status(input int lane, input logic [31:0] bits);
    logic [31:0] status_beat;
    logic [31:0] status_value;
    int          polls = 0;
    do begin
      packet(header(2, lane, 8'h02), 32'd0, 1'b0, 1'b1, status_beat, status_value);
      polls++;
    end while ((status_value & bits) != 0 && polls < 500);
    check((status_value & bits) == 0, $sformatf("lane %0d STATUS %h stays busy", lane, status_value));
  endtask

  // West words: port 0 in every cycle, port 1 in every fourth so that it
  // never overruns at 2.5G. Lanes 2, 6 and 7 keep zero coefficients and
  // adaptation off, so their cancelled samples equal the received ones.
  function automatic logic [9:0] sample(input int word_cycle, input int lane, input int phase);
    return 10'(word_cycle * 37 + lane * 5 + phase);
  endfunction

  int first_east = -1;
  int plain_lanes [3] = '{2, 6, 7};
  int first_ready = -1;

  always @(sym) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int phase = 0; phase < 3; phase++) begin
        west_rx_sample[(3 * lane + phase) * 10 +: 10] <= sample(cycle, lane, phase);
      end
    end
    west_word_valid <= {cycle % 4 == 3, 1'b1};
    if (first_ready < 0 && cfg_in_ready) begin
      first_ready = cycle;
    end
    if (east_valid[0] && first_east < 0) begin
      first_east = cycle;
    end
    foreach (plain_lanes[i]) begin
      if (east_valid[plain_lanes[i]]) begin
        for (int phase = 0; phase < 3; phase++) begin
          check(east_sample[(3 * plain_lanes[i] + phase) * 12 +: 12] == 12'(signed'(sample(cycle - 9, plain_lanes[i], phase))),
                $sformatf("east lane %0d phase %0d", plain_lanes[i], phase));
        end
      end
    end
  end

  // lane inputs by cycle, for the timing checks
  logic [1:0] rate_seen [0:3999];
  logic       adapt_seen [0:3999];
  logic       load_seen [0:3999];
  logic       soft_seen [0:3999];

  always @(sym) begin
    if (cycle >= 0 && cycle < 4000) begin
      rate_seen[cycle]  = dut.cfg_rate[5];
      adapt_seen[cycle] = dut.cfg_adapt_en[3];
      load_seen[cycle]  = dut.load_active[1];
      soft_seen[cycle]  = dut.cfg_soft_reset[1];
    end
  end

  // restore beats seen at lane 0's inputs
  int load_rise = -1;
  int load_cycles = 0;
  int load_beats = 0;
  int load_first = -1;

  always @(sym) begin
    if (dut.load_active[0]) begin
      load_cycles++;
      if (load_rise < 0) begin
        load_rise = cycle;
      end
    end
    if (dut.load_valid[0]) begin
      if (load_first < 0) begin
        load_first = cycle;
      end
      check(cycle == load_first + load_beats, "load beats back to back");
      check(dut.load_index[0] == 7'(load_beats), $sformatf("load index %0d", dut.load_index[0]));
      check(dut.load_data[0] == 32'h1234_0000 + 32'(load_beats), $sformatf("load data %h", dut.load_data[0]));
      load_beats++;
    end
  end

  int          soft_cycle;
  int          packet_cycle;
  int          reset_edge;

  int sync_delay = 23;

  task automatic start_up();
    int pulse_cycle;
    rst_n = 1'b1;
    repeat (sync_delay) @(posedge clk_mac);
    #100;
    sync_pulse = 1'b1;
    @(posedge clk_mac);
    sync_edge = mac_edge;
    #100;
    sync_pulse = 1'b0;
    pulse_cycle = cycle;
    first_ready = -1;
    while (!cfg_in_ready) begin
      next_cycle();
      check(cycle < pulse_cycle + 400, "cfg_in_ready rises after start-up");
    end
    $display("cfg_in_ready first high %0d cycles after the sync pulse", cycle - pulse_cycle);
  endtask

  initial begin
    // reset and start-up
    void'($value$plusargs("sync_delay=%d", sync_delay));
    repeat (30) @(posedge clk_mac);
    check(!cfg_in_ready && !cfg_out_valid && east_valid == 0, "outputs low in reset");
    start_up();

    // identity and status
`ifdef ID_REVISION_1
    // Release 1.1: revision 0x01 in bits 15:8
    reg_read(0, 8'h20, 32'hEC00_0100 + COEFS_PER_CYCLE, 8'h00, "ID read");
`else
    reg_read(0, 8'h20, 32'hEC00_0000 + COEFS_PER_CYCLE, 8'h00, "ID read");
`endif
    check(status_cycle == last_in_cycle + 2 && last_in_cycle == first_ready, "status two cycles after the last beat");
    reg_read(0, 8'h02, 32'd0, 8'h00, "STATUS lane 0");
    reg_read(5, 8'h01, 32'd0, 8'h00, "CMD read");

    // CTRL and RATE
    reg_read(3, 8'h00, 32'h0000_1000, 8'h00, "CTRL reset value");
    reg_write(3, 8'h00, 32'hFFFF_2501, 8'h00, "CTRL write");
    packet_cycle = last_in_cycle;
    next_cycle();
    check(first_east == first_ready + 9, $sformatf("first east word in cycle %0d", first_east));
    check(!adapt_seen[packet_cycle + 2] && adapt_seen[packet_cycle + 3], "adapt_en at the lane output register");
    reg_read(3, 8'h00, 32'h0000_2501, 8'h00, "CTRL read back");
    reg_write(1, 8'h10, 32'd2, 8'h00, "RATE write");
    packet_cycle = last_in_cycle;
    next_cycle();
    check(rate_seen[packet_cycle + 2] == 2'd0 && rate_seen[packet_cycle + 3] == 2'd2, "rate at the lane output register");
    reg_read(1, 8'h10, 32'd2, 8'h00, "RATE read back");
    reg_read(0, 8'h10, 32'd0, 8'h00, "RATE port 0");

    // malformed packets
    expect_reply(32'h7300_0000, 32'd0, 7, 8'h02, 32'd0, "unknown opcode");
    expect_reply(header(2, 3, 0) | 32'h0000_0100, 32'd0, 2, 8'h02, 32'd0, "reserved bits set");
    reg_write(0, 8'h10, 32'd3, 8'h02, "RATE value 3");
    reg_write(2, 8'h10, 32'd1, 8'h02, "RATE port 2");
    reg_write(9, 8'h00, 32'd1, 8'h02, "CTRL lane 9");
    reg_write(0, 8'h02, 32'd0, 8'h02, "STATUS write");
    reg_write(0, 8'h20, 32'd0, 8'h02, "ID write");
    reg_read(1, 8'h20, 32'd0, 8'h02, "ID index 1");
    reg_write(0, 8'h01, 32'd4, 8'h02, "CMD value 4");
    reg_read(0, 8'h05, 32'd0, 8'h02, "unknown register");
    reg_read(1, 8'h10, 32'd2, 8'h00, "RATE unchanged");

    // backup words
    backup_read(2, 8'h40, 32'd0, 8'h00, "cleared word");
    backup_write(2, 8'h40, 32'hDEAD_BEEF, 8'h00, "backup write");
    backup_write(7, 8'hFF, 32'h0BAD_CAFE, 8'h00, "backup write word 255");
    backup_read(2, 8'h40, 32'hDEAD_BEEF, 8'h00, "backup read back");
    backup_read(7, 8'hFF, 32'h0BAD_CAFE, 8'h00, "backup read word 255");
    backup_read(8, 8'h00, 32'd0, 8'h02, "backup lane 8");

    // back-pressure on the response
    cfg_out_ready = 1'b0;
    send_beat(header(4, 2, 8'h40));
    repeat (5) begin
      next_cycle();
      check(cfg_out_valid && cfg_out_data == 32'h4240_0000, "status held");
      check(!cfg_in_ready, "input stalled");
    end
    cfg_out_ready = 1'b1;
    next_cycle();
    check(cfg_out_valid && cfg_out_data == 32'hDEAD_BEEF && !cfg_in_ready, "data beat after stall");
    next_cycle();
    check(!cfg_out_valid && cfg_in_ready, "ready after the last response beat");

    // restore refused while adapting
    reg_write(3, 8'h01, 32'd3, 8'h01, "restore while adapting");
    reg_read(3, 8'h02, 32'h0000_0100, 8'h00, "restore_refused set");
    reg_read(3, 8'h02, 32'd0, 8'h00, "restore_refused cleared by read");

    // restore of lane 0 at 10G
    for (int word = 0; word < 32; word++) begin
      backup_write(0, 8'(word), 32'h1234_0000 + 32'(word), 8'h00, "restore data");
    end
    reg_write(0, 8'h01, 32'd3, 8'h00, "restore lane 0");
    packet_cycle = last_in_cycle;
    reg_read(0, 8'h02, 32'h0000_0004, 8'h00, "restoring");
    reg_write(0, 8'h10, 32'd1, 8'h01, "RATE during restore");
    reg_write(0, 8'h00, 32'd1, 8'h01, "CTRL during restore");
    backup_read(0, 8'h00, 32'd0, 8'h01, "backup read during restore");
    reg_write(0, 8'h01, 32'd2, 8'h01, "save during restore");
    repeat (40) next_cycle();
    check(load_rise == packet_cycle + 3, $sformatf("load_active rises %0d cycles after the packet", load_rise - packet_cycle));
    check(load_cycles == 48, $sformatf("load_active high %0d cycles", load_cycles));
    check(load_first == packet_cycle + 11 && load_beats == 32, $sformatf("load beats from %0d, %0d beats", load_first - packet_cycle, load_beats));
    reg_read(0, 8'h02, 32'h0000_0200, 8'h00, "restore over, write_refused");

    // restore of lane 5 at 2.5G, then a save that must write the same words
    for (int word = 0; word < 128; word++) begin
      backup_write(5, 8'(96 + word), saved_word(word), 8'h00, "lane 5 data");
    end
    reg_write(5, 8'h01, 32'd3, 8'h00, "restore lane 5");
    wait_status(5, 32'h0000_0004);
    backup_write(5, 96, 32'd0, 8'h00, "overwrite word 96");
    backup_write(5, 177, 32'd0, 8'h00, "overwrite word 177");
    backup_write(5, 223, 32'd0, 8'h00, "overwrite word 223");
    reg_write(5, 8'h01, 32'd2, 8'h00, "save lane 5");
    reg_read(5, 8'h02, 32'h0000_0002, 8'h00, "saving");
    reg_write(1, 8'h10, 32'd0, 8'h01, "RATE during save");
    backup_write(5, 96, 32'd0, 8'h01, "backup write during save");
    reg_read(5, 8'h02, 32'h0000_0202, 8'h00, "write_refused while saving");
    wait_status(5, 32'h0000_0002);
    backup_read(5, 96, saved_back(0), 8'h00, "saved word 96");
    backup_read(5, 177, saved_back(81), 8'h00, "saved word 177");
    backup_read(5, 223, saved_back(127), 8'h00, "saved word 223");

    // soft reset aborts a restore, and the lane then clears
    reg_write(1, 8'h01, 32'd3, 8'h00, "restore lane 1");
    reg_write(1, 8'h01, 32'd1, 8'h00, "soft reset lane 1");
    soft_cycle = last_in_cycle;
    next_cycle();
    check(load_seen[soft_cycle + 2] && !soft_seen[soft_cycle + 2], "restore running before the soft reset");
    check(!load_seen[soft_cycle + 3] && soft_seen[soft_cycle + 3], "abort and soft reset reach the lane together");
    reg_write(1, 8'h01, 32'd2, 8'h01, "save while clearing");
    reg_read(1, 8'h02, 32'h0000_0801, 8'h00, "restore_aborted and clearing");

    repeat (50) next_cycle();
    reg_read(1, 8'h02, 32'd0, 8'h00, "lane 1 idle");

    // block reset in mid-packet, then a packet in the first ready cycle
    cfg_out_ready = 1'b0;
    send_beat(header(2, 0, 8'h20));
    rst_n = 1'b0;
    sync_edge = -1;
    reset_edge = mac_edge;
    while (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0 || east_valid !== 8'd0) begin
      @(posedge clk_mac);
      #100;
    end
    $display("outputs low %0d clk_mac cycles after rst_n falls", mac_edge - reset_edge);
    // by the ninth clk_mac edge, as the interface gives it
    check(mac_edge - reset_edge <= 9, $sformatf("outputs low %0d clk_mac cycles into reset", mac_edge - reset_edge));
    cfg_out_ready = 1'b1;
    repeat (20) @(posedge clk_mac);
    start_up();
    reg_read(3, 8'h00, 32'h0000_1000, 8'h00, "CTRL after reset");
    check(status_cycle == first_ready + 2, "packet taken in the first ready cycle");
    backup_read(2, 8'h40, 32'd0, 8'h00, "backup word cleared by reset");
    reg_read(1, 8'h10, 32'd0, 8'h00, "RATE after reset");
    if (errors == 0) begin
      $display("PASS ec_top smoke test");
    end else begin
      $fatal(1, "FAIL ec_top smoke test, %0d errors", errors);
    end
    $finish;
  end

endmodule
