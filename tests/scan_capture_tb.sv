`timescale 1ns/1ps

module scan_capture_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int MAX_CHAINS = 10;
  localparam int REPORTED = 10;           // mismatches printed for each kind

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .scan_clk (scan_clk),
    .scan_mode(1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Written from the netlist for each run: every scan flop and the chain order
  scan_flops flops ();

  initial begin
    #(SCAN_PERIOD / 2);
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // CHAIN LENGTHS
  int chains = 0;
  int length [MAX_CHAINS];
  int longest = 0;
  int capture_scan_en = 0;

  // PATTERN
  logic [31:0] state [MAX_CHAINS];
  logic sent [MAX_CHAINS][$];

  task automatic drive();
    for (int chain = 0; chain < chains; chain++) begin
      state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end
  endtask

  // COUNTS
  int checked = 0;
  int clocked = 0;
  int held = 0;
  int unknown_clock = 0;
  int unknown_data = 0;
  int wrong = 0;
  int load_wrong = 0;
  int unload_wrong = 0;
  int first [MAX_CHAINS];                 // first entry of each chain in the chain order

  initial begin
    flops.read_tables();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "scan_capture: +chains is missing or out of range");
    if (chains != flops.CHAINS)
      $fatal(1, "scan_capture: %0d chains in the stitching log, %0d in the netlist", chains, flops.CHAINS);
    void'($value$plusargs("capture_scan_en=%d", capture_scan_en));
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan_capture: no length for chain %0d", chain);
      if (length[chain] != flops.chain_length[chain])
        $fatal(1, "scan_capture: chain %0d holds %0d cells in the stitching log, %0d in the netlist",
               chain, length[chain], flops.chain_length[chain]);
      first[chain] = chain == 0 ? 0 : first[chain - 1] + length[chain - 1];
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h8765_4321 ^ (chain * 32'h0303_0303);
    end

    // LOAD
    // After E edges the cell k places from scan_out holds the bit driven before edge E - L + k + 1.
    drive();
    for (int edge_count = 1; edge_count < longest; edge_count++) begin
      @(negedge scan_clk);
      drive();
    end
    @(negedge scan_clk);
    scan_en = capture_scan_en[0];

    // CAPTURE
    #(SCAN_PERIOD / 2 - 1.0);
    flops.sample_before();
    @(posedge scan_clk);
    #(SCAN_PERIOD / 4);
    flops.sample_high();
    flops.sample_after();

    for (int chain = 0; chain < chains; chain++)
      for (int position = 0; position < length[chain]; position++) begin
        automatic int entry = first[chain] + position;
        automatic int flop = flops.chain_flop[entry];
        automatic logic expected = sent[chain][longest - length[chain] + position]
                                   ^ flops.flop_inverted[entry] ^ flops.chain_inverted[entry];
        if (flops.q_before[flop] !== expected) begin
          load_wrong++;
          if (load_wrong <= REPORTED)
            $error("%s: loaded as %b, shifted in as %b", flops.name[flop], flops.q_before[flop], expected);
        end
      end

    for (int flop = 0; flop < flops.FLOPS; flop++) begin
      automatic logic expected;
      if (flops.clock_before[flop] !== 1'b0 || (flops.clock_high[flop] !== 1'b0 && flops.clock_high[flop] !== 1'b1)) begin
        unknown_clock++;
        if (unknown_clock <= REPORTED)
          $error("%s: clock is %b before the capture edge and %b after it", flops.name[flop],
                 flops.clock_before[flop], flops.clock_high[flop]);
        continue;
      end
      checked++;
      if (flops.clock_high[flop]) begin
        clocked++;
        expected = flops.d_before[flop];
        if (expected !== 1'b0 && expected !== 1'b1) begin
          unknown_data++;
          if (unknown_data <= REPORTED)
            $display("scan_capture: %s captures an unknown D", flops.name[flop]);
        end
      end else begin
        held++;
        expected = flops.q_before[flop];
      end
      if (flops.q_after[flop] !== expected) begin
        wrong++;
        if (wrong <= REPORTED)
          $error("%s: captured %b, expected %b (D %b, Q %b, clocked %b)", flops.name[flop], flops.q_after[flop],
                 expected, flops.d_before[flop], flops.q_before[flop], flops.clock_high[flop]);
      end
    end

    // UNLOAD
    @(negedge scan_clk);
    scan_en = 1'b1;
    for (int position = 0; position < longest; position++) begin
      if (position > 0)
        @(negedge scan_clk);
      for (int chain = 0; chain < chains; chain++)
        if (position < length[chain]) begin
          automatic int entry = first[chain] + position;
          automatic int flop = flops.chain_flop[entry];
          automatic logic expected = flops.q_after[flop] ^ flops.flop_inverted[entry];
          if (scan_out[chain] !== expected) begin
            unload_wrong++;
            if (unload_wrong <= REPORTED)
              $error("chain %0d: cell %0d (%s) unloaded as %b, captured as %b", chain, position, flops.name[flop],
                     scan_out[chain], expected);
          end
        end
      drive();
    end

    $display("scan_capture: %0d flops, %0d checked, %0d clocked, %0d held by their clock gates, %0d with an unknown clock",
             flops.FLOPS, checked, clocked, held, unknown_clock);
    $display("scan_capture: %0d captured an unknown D, %0d wrong after capture, %0d wrong after load, %0d wrong after unload",
             unknown_data, wrong, load_wrong, unload_wrong);
    if (checked == 0 || checked != flops.FLOPS || wrong != 0 || load_wrong != 0 || unload_wrong != 0)
      $fatal(1, "scan_capture: FAIL");
    $display("scan_capture: PASS");
    $finish;
  end

endmodule
