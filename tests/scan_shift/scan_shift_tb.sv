// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = `CHAINS;
  localparam int Extra = 256;

  logic              clk_mac = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  `DESIGN dut (
    .clk_mac   (clk_mac),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk_mac = ~clk_mac;

  // Chain lengths, one a line in chain order; 0 marks a chain without flops
  int length [Chains];
  int longest = 0;

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't open %s", path);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) begin
        $fatal(1, "%s gives no length for chain %0d", path, chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $fclose(file);
  end

  // Shift
  // A new bit goes in on each falling edge. After rising edge t the chain
  // gives the bit of edge t - L + 1, inverted once for every SDFH stage.
  logic [Chains-1:0] sent [$];
  int                errors [Chains];
  int                checked [Chains];

  initial begin
    int edges;
    @(negedge clk_mac);
    edges = longest + Extra;
    for (int t = 0; t < edges; t++) begin
      scan_in = Chains'({$urandom, $urandom});
      sent.push_back(scan_in);
      @(posedge clk_mac);
      @(negedge clk_mac);
      for (int chain = 0; chain < Chains; chain++) begin
        if (length[chain] > 0 && t >= length[chain] - 1) begin
          logic expected;
          expected = sent[t - length[chain] + 1][chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
      end
    end

    // Verdict
    begin
      int failed = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        if (length[chain] == 0 || errors[chain] != 0) begin
          failed++;
        end
        $display("chain %2d  length %5d  checked %5d  errors %5d  %s", chain, length[chain],
                 checked[chain], errors[chain],
                 (length[chain] == 0) ? "NO CHAIN" : (errors[chain] != 0) ? "FAIL" : "ok");
      end
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, Chains);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains, longest %0d", Chains, longest);
      end
    end
    $finish;
  end

endmodule
