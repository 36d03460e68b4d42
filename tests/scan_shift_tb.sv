`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int MAX_CHAINS = 10;
  localparam int COMPARED = 96;           // bits compared on each chain

  logic scan_clk = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .scan_clk (scan_clk),
    .scan_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    #(SCAN_PERIOD / 2);
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // CHAIN LENGTHS
  // The stitching report gives +chains=N and +lengthC=L for each chain C.
  int chains = 0;
  int length [MAX_CHAINS];
  int longest = 0;

  // PATTERN
  // Each chain gets its own maximal-length sequence, so that a chain that is one
  // cell short or long, or crossed with another, is seen.
  logic [31:0] state [MAX_CHAINS];
  logic sent [MAX_CHAINS][$];
  int errors = 0;
  int compared = 0;

  task automatic drive();
    for (int chain = 0; chain < chains; chain++) begin
      state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "scan_shift: +chains is missing or out of range");
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101);
    end

    // A bit driven before edge k is in the last cell after edge k + L - 1.
    drive();
    for (int edge_count = 1; edge_count < longest + COMPARED; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < chains; chain++) begin
        automatic int index = edge_count - length[chain];
        if (index >= 0 && index < COMPARED) begin
          compared++;
          if (scan_out[chain] !== sent[chain][index]) begin
            errors++;
            if (errors <= 10)
              $error("chain %0d: bit %0d left as %b, sent as %b", chain, index, scan_out[chain], sent[chain][index]);
          end
        end
      end
      drive();
    end

    $display("scan_shift: %0d chains, longest %0d cells, %0d bits compared, %0d wrong", chains, longest, compared, errors);
    if (errors != 0 || compared != chains * COMPARED)
      $fatal(1, "scan_shift: FAIL");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
