// Block reset in mid-traffic: outputs and backup SRAM enables on each clk_mac edge
`timescale 1ps / 1ps

module reset_entry_tb;

  localparam int MAC_HALF = 469;
  localparam int LOW_EDGES = 24;
  localparam int SYNC_OFFSET = 5;

  logic         clk_mac = 1'b0;
  logic         rst_n = 1'b0;
  logic         sync_pulse = 1'b0;
  logic [239:0] west_rx_sample = '0;
  logic [1:0]   west_word_valid = 2'b11;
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
    .west_tx_symbol  (96'd0),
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

  logic [7:0] backup_enable;
  assign backup_enable[0] = dut.u_backup0.u_ram.u_macro.ce_in;
  assign backup_enable[1] = dut.u_backup1.u_ram.u_macro.ce_in;
  assign backup_enable[2] = dut.u_backup2.u_ram.u_macro.ce_in;
  assign backup_enable[3] = dut.u_backup3.u_ram.u_macro.ce_in;
  assign backup_enable[4] = dut.u_backup4.u_ram.u_macro.ce_in;
  assign backup_enable[5] = dut.u_backup5.u_ram.u_macro.ce_in;
  assign backup_enable[6] = dut.u_backup6.u_ram.u_macro.ce_in;
  assign backup_enable[7] = dut.u_backup7.u_ram.u_macro.ce_in;

  // An SRAM access is an edge of its clock with ce_in high just before it
  logic [7:0] backup_clocked = '0;
  logic [7:0] enable_before = '0;
  logic [7:0] accessed;

  always @(posedge dut.u_backup0.u_ram.u_macro.clk) backup_clocked[0] = 1'b1;
  always @(posedge dut.u_backup1.u_ram.u_macro.clk) backup_clocked[1] = 1'b1;
  always @(posedge dut.u_backup2.u_ram.u_macro.clk) backup_clocked[2] = 1'b1;
  always @(posedge dut.u_backup3.u_ram.u_macro.clk) backup_clocked[3] = 1'b1;
  always @(posedge dut.u_backup4.u_ram.u_macro.clk) backup_clocked[4] = 1'b1;
  always @(posedge dut.u_backup5.u_ram.u_macro.clk) backup_clocked[5] = 1'b1;
  always @(posedge dut.u_backup6.u_ram.u_macro.clk) backup_clocked[6] = 1'b1;
  always @(posedge dut.u_backup7.u_ram.u_macro.clk) backup_clocked[7] = 1'b1;

  always @(negedge clk_mac) begin
    #400;
    enable_before = backup_enable;
  end

  // Cycle c starts at block clk_sym edge c, which is clk_mac edge sync_edge + 4j
  int   mac_edge = 0;
  int   sync_edge = -1;
  int   cycle = 0;
  int   first_ready = -1;
  int   errors = 0;
  int   case_errors = 0;
  event sym;

  initial forever begin
    @(posedge clk_mac);
    mac_edge++;
  end

  task automatic fail(input string what);
    errors++;
    case_errors++;
    if (case_errors <= 8) $display("  %s", what);
  endtask

  function automatic logic [9:0] sample(input int word_cycle, input int lane, input int phase);
    return 10'(word_cycle * 37 + lane * 5 + phase);
  endfunction

  // With zero coefficients the cancelled word is the received word, sign extended
  function automatic logic [35:0] east_word(input int word_cycle, input int lane);
    logic [35:0] word;
    for (int phase = 0; phase < 3; phase++) begin
      word[phase * 12 +: 12] = 12'(signed'(sample(word_cycle, lane, phase)));
    end
    return word;
  endfunction

  // Reset entry record
  logic         watching = 1'b0;
  int           fall_edge;
  int           grid_edge;
  int           grid_cycle;
  int           offset_from_grid;
  int           top_reset_step;
  int           settled_edge;
  logic [287:0] old_sample;
  logic [7:0]   old_valid;
  logic         old_in_ready;
  logic [31:0]  old_out_data;
  logic         old_out_valid;
  logic         fall_in_ready;
  logic [31:0]  fall_out_data;
  logic         fall_out_valid;
  int           window_accesses;
  int           last_access;
  logic         read_due = 1'b0;
  logic [31:0]  block_id;

  // Compare with the values after the previous edge. The top takes the reset
  // at its first clk_sym edge G' at or after edge 2 and its clk_sym registers
  // take it at G' + 4. Before G' + 4 an output changes only at a grid edge,
  // and there it takes the value that normal operation gives. From G' + 4 on
  // every output is at its reset value.
  task automatic check_entry(input int step);
    bit   grid;
    int   word_cycle;
    logic in_ready;
    logic out_valid;
    logic [31:0] out_data;

    grid = step > 0 && (offset_from_grid + step) % 4 == 0;
    word_cycle = grid_cycle + (offset_from_grid + step) / 4 - 9;

    // reset values
    if (step >= top_reset_step + 4) begin
      if (east_valid !== 8'd0) fail($sformatf("edge %0d: east_valid %h in reset", step, east_valid));
      if (east_sample !== 288'd0) fail($sformatf("edge %0d: east_sample not zero in reset", step));
      if (cfg_in_ready !== 1'b0) fail($sformatf("edge %0d: cfg_in_ready high in reset", step));
      if (cfg_out_valid !== 1'b0) fail($sformatf("edge %0d: cfg_out_valid high in reset", step));
      if (cfg_out_data !== 32'd0) fail($sformatf("edge %0d: cfg_out_data %h in reset", step, cfg_out_data));

    // normal traffic at a grid edge
    // With zero coefficients and a word in every cycle, east carries the
    // word taken nine cycles earlier on every lane. A read's status beat is
    // launched at G + 4 and, taken there, its data beat at G + 8.
    end else if (grid) begin
      in_ready = fall_in_ready;
      out_valid = fall_out_valid;
      out_data = fall_out_data;
      if (read_due) begin
        in_ready = 1'b0;
        out_valid = 1'b1;
        out_data = offset_from_grid + step == 4 ? 32'h2020_0000 : block_id;
      end
      if (east_valid !== 8'hFF) fail($sformatf("edge %0d: east_valid %h at a grid edge before reset", step, east_valid));
      for (int lane = 0; lane < 8; lane++) begin
        if (east_sample[lane * 36 +: 36] !== east_word(word_cycle, lane)) begin
          fail($sformatf("edge %0d: east_sample lane %0d %h, expected %h", step, lane, east_sample[lane * 36 +: 36], east_word(word_cycle, lane)));
        end
      end
      if (cfg_in_ready !== in_ready) fail($sformatf("edge %0d: cfg_in_ready %b, expected %b", step, cfg_in_ready, in_ready));
      if (cfg_out_valid !== out_valid) fail($sformatf("edge %0d: cfg_out_valid %b, expected %b", step, cfg_out_valid, out_valid));
      if (cfg_out_data !== out_data) fail($sformatf("edge %0d: cfg_out_data %h, expected %h", step, cfg_out_data, out_data));

    // no change between grid edges
    end else begin
      if (east_valid !== old_valid) fail($sformatf("edge %0d: east_valid %h, was %h", step, east_valid, old_valid));
      for (int lane = 0; lane < 8; lane++) begin
        if (east_sample[lane * 36 +: 36] !== old_sample[lane * 36 +: 36]) begin
          fail($sformatf("edge %0d: east_sample lane %0d %h, was %h", step, lane, east_sample[lane * 36 +: 36], old_sample[lane * 36 +: 36]));
        end
      end
      if (cfg_in_ready !== old_in_ready) fail($sformatf("edge %0d: cfg_in_ready %b, was %b", step, cfg_in_ready, old_in_ready));
      if (cfg_out_valid !== old_out_valid) fail($sformatf("edge %0d: cfg_out_valid %b, was %b", step, cfg_out_valid, old_out_valid));
      if (cfg_out_data !== old_out_data) fail($sformatf("edge %0d: cfg_out_data %h, was %h", step, cfg_out_data, old_out_data));
    end

    if (east_valid === 8'd0 && east_sample === 288'd0 && cfg_in_ready === 1'b0 && cfg_out_valid === 1'b0 && cfg_out_data === 32'd0) begin
      if (settled_edge < 0) settled_edge = step;
    end else begin
      settled_edge = -1;
    end

    // backup SRAMs only at grid edges up to G' + 4
    for (int lane = 0; lane < 8; lane++) begin
      if (step == 0 || !accessed[lane]) continue;
      window_accesses++;
      last_access = step;
      if (!grid) begin
        fail($sformatf("edge %0d: backup SRAM %0d enabled between clk_sym edges", step, lane));
      end else if (step > top_reset_step + 4) begin
        fail($sformatf("edge %0d: backup SRAM %0d enabled in reset", step, lane));
      end
    end

    old_sample = east_sample;
    old_valid = east_valid;
    old_in_ready = cfg_in_ready;
    old_out_data = cfg_out_data;
    old_out_valid = cfg_out_valid;
  endtask

  // Values after each edge, then the testbench moves
  int recent_accesses = 0;

  always @(posedge clk_mac) begin
    #100;
    accessed = backup_clocked & enable_before;
    backup_clocked = '0;
    recent_accesses += $countones(accessed);
    if (watching && mac_edge > fall_edge) check_entry(mac_edge - fall_edge);
    if (sync_edge >= 0 && mac_edge > sync_edge && (mac_edge - sync_edge) % 4 == 0) begin
      cycle++;
      if (first_ready >= 0) begin
        if (east_valid !== (cycle >= first_ready + 9 ? 8'hFF : 8'h00)) fail($sformatf("cycle %0d: east_valid %h", cycle, east_valid));
        for (int lane = 0; lane < 8; lane++) begin
          if (east_valid[lane] && east_sample[lane * 36 +: 36] !== east_word(cycle - 9, lane)) begin
            fail($sformatf("cycle %0d: east lane %0d %h, expected %h", cycle, lane, east_sample[lane * 36 +: 36], east_word(cycle - 9, lane)));
          end
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        for (int phase = 0; phase < 3; phase++) begin
          west_rx_sample[(3 * lane + phase) * 10 +: 10] = sample(cycle, lane, phase);
        end
      end
      ->sym;
    end
  end

  task automatic next_cycle();
    @(sym);
  endtask

  // packets
  function automatic logic [31:0] header(input int opcode, input int index, input logic [7:0] address);
    return {4'(opcode), 4'(index), address, 16'h0000};
  endfunction

  task automatic send_beat(input logic [31:0] beat);
    cfg_in_data = beat;
    cfg_in_valid = 1'b1;
    while (!cfg_in_ready) next_cycle();
    next_cycle();
    cfg_in_valid = 1'b0;
  endtask

  task automatic take_beat(output logic [31:0] beat);
    int wait_cycles = 0;
    while (!(cfg_out_valid && cfg_out_ready) && wait_cycles < 20) begin
      next_cycle();
      wait_cycles++;
    end
    beat = cfg_out_data;
    next_cycle();
  endtask

  task automatic reg_write(input int index, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] status;
    send_beat(header(1, index, address));
    send_beat(value);
    take_beat(status);
    if (status !== header(1, index, address)) begin
      fail($sformatf("write %h to register %h of %0d: status %h", value, address, index, status));
    end
  endtask

  logic [31:0] read_value;

  task automatic reg_read(input int index, input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] status;
    send_beat(header(2, index, address));
    take_beat(status);
    take_beat(read_value);
    if (status !== header(2, index, address) || (read_value & mask) !== expected) begin
      fail($sformatf("read of register %h of %0d: status %h, value %h", address, index, status, read_value));
    end
  endtask

  // Release, pulse at R + SYNC_OFFSET, wait for cfg_in_ready, set 10G on both ports
  task automatic start_up();
    int release_edge;
    int ready_edge;

    release_edge = mac_edge + 1;
    rst_n = 1'b1;
    repeat (SYNC_OFFSET - 1) @(posedge clk_mac);
    #200;
    sync_pulse = 1'b1;
    @(posedge clk_mac);
    sync_edge = mac_edge;
    cycle = 0;
    #200;
    sync_pulse = 1'b0;

    ready_edge = sync_edge;
    while (ready_edge < release_edge + 1041) ready_edge += 4;
    while (cfg_in_ready !== 1'b1 && cycle < 400) next_cycle();
    if (mac_edge != ready_edge) fail($sformatf("cfg_in_ready first high at R + %0d, expected R + %0d", mac_edge - release_edge, ready_edge - release_edge));
    first_ready = cycle;

    reg_write(0, 8'h10, 32'd0);
    reg_write(1, 8'h10, 32'd0);
    while (cycle < first_ready + 12) next_cycle();
  endtask

  // Fall in the low phase after clk_mac edge G + offset, G a block clk_sym edge
  task automatic reset_entry(input string variant, input int offset);
    grid_edge = mac_edge;
    grid_cycle = cycle;
    offset_from_grid = offset;
    top_reset_step = 4 - offset;
    if (top_reset_step < 2) top_reset_step += 4;
    if (offset > 0) repeat (offset) @(posedge clk_mac);
    @(negedge clk_mac);
    #100;
    fall_edge = mac_edge;
    old_sample = east_sample;
    old_valid = east_valid;
    old_in_ready = cfg_in_ready;
    old_out_data = cfg_out_data;
    old_out_valid = cfg_out_valid;
    fall_in_ready = cfg_in_ready;
    fall_out_data = cfg_out_data;
    fall_out_valid = cfg_out_valid;
    settled_edge = -1;
    window_accesses = 0;
    last_access = -1;
    rst_n = 1'b0;
    sync_edge = -1;
    first_ready = -1;
    #1;
    check_entry(0);
    watching = 1'b1;

    repeat (LOW_EDGES) @(posedge clk_mac);
    #200;
    watching = 1'b0;
    if (settled_edge != top_reset_step + 4) begin
      fail($sformatf("outputs at reset from edge %0d, expected %0d", settled_edge, top_reset_step + 4));
    end
    $display("%-14s fall after G + %0d: outputs at reset from edge %0d (G' + 4 = edge %0d), %0d backup SRAM accesses, the last at edge %0d, %0d errors",
             variant, offset, settled_edge, top_reset_step + 4, window_accesses, last_access, case_errors);
    case_errors = 0;
    cfg_out_ready = 1'b1;
    start_up();
  endtask

  initial begin
    #100us;
    $display("RESET ENTRY FAIL: no end by %0t", $time);
    $finish;
  end

  initial begin
    repeat (30) @(posedge clk_mac);
    #200;
    start_up();
    reg_read(0, 8'h20, 32'hFFFF_0000, 32'hEC00_0000);
    block_id = read_value;

    // words on both ports
    for (int offset = 0; offset < 4; offset++) begin
      next_cycle();
      reset_entry("words", offset);
    end

    // a read's status beat held on cfg_out
    for (int offset = 0; offset < 4; offset++) begin
      int wait_cycles = 0;
      cfg_out_ready = 1'b0;
      send_beat(header(2, 0, 8'h20));
      while (!cfg_out_valid && wait_cycles < 5) begin
        next_cycle();
        wait_cycles++;
      end
      repeat (2) next_cycle();
      if (!(cfg_out_valid === 1'b1 && cfg_out_data === 32'h2020_0000)) begin
        fail($sformatf("held status: cfg_out_valid %b, cfg_out_data %h", cfg_out_valid, cfg_out_data));
      end
      reset_entry("held response", offset);
    end

    // saves writing the backup SRAMs
    for (int offset = 0; offset < 4; offset++) begin
      for (int lane = 0; lane < 8; lane++) reg_write(lane, 8'h01, 32'd2);
      reg_read(7, 8'h02, 32'h0000_0002, 32'h0000_0002);
      recent_accesses = 0;
      repeat (2) next_cycle();
      if (recent_accesses == 0) fail("no backup SRAM enabled in the cycles before the fall");
      reset_entry("saves", offset);
    end

    // a read's status beat taken with cfg_out_ready high
    // The header is taken at G. After G + 3 the top takes the reset only at
    // G + 8 and its clk_sym registers at G + 12, so there the status beat is
    // taken and the data beat launched at G + 8, as in normal operation.
    for (int offset = 0; offset < 4; offset++) begin
      send_beat(header(2, 0, 8'h20));
      read_due = 1'b1;
      reset_entry("read", offset);
      read_due = 1'b0;
    end

    if (errors == 0) begin
      $display("RESET ENTRY PASS");
    end else begin
      $display("RESET ENTRY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
