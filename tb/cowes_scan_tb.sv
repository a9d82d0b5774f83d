// Scan shift testbench
module cowes_scan_tb;

  localparam int CHAINS = 16;
  localparam int REPORTED_ERRORS = 3;

  logic         tester_clk = 1'b0;

  // Start the scan inputs unknown, so that each output stays unknown until its chain is full
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  int           chain_length [CHAINS];
  int           bits_checked [CHAINS];
  int           mismatches [CHAINS];
  int           unknowns [CHAINS];
  int           known_from [CHAINS];
  bit           pattern [CHAINS][$];
  int           longest = 0;
  int           check_bits = 0;
  int           progress_every = 500;
  int           total_cycles;
  int           failed_chains = 0;
  bit           setup_error = 0;

  cowes_ser dut (
    .core_clk      (tester_clk),
    .ring_clk      (tester_clk),
    .core_rst_n    (1'b0),
    .ring_rst_n    (1'b0),
    .req_valid     (1'b0),
    .req_ready     (),
    .req_data      ('0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_arlen   ('0),
    .s_axi_arsize  ('0),
    .s_axi_arburst ('0),
    .s_axi_arid    ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rlast   (),
    .s_axi_rid     (),
    .desc_valid    (),
    .desc_ready    (1'b0),
    .desc_data     (),
    .ring_in_valid (1'b0),
    .ring_in_flit  ('0),
    .ring_out_valid(),
    .ring_out_flit (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Tester clock, 100 MHz
  always #5ns tester_clk = ~tester_clk;

  // Read the chain lengths
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $display("scan: no length for chain %0d (+chain_length_%0d)", chain, chain);
        setup_error = 1;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (setup_error)
      $fatal(1, "SCAN FAIL: chain lengths missing");

    // Check as many bits as the longest chain holds, unless +check_bits is given
    void'($value$plusargs("check_bits=%d", check_bits));
    void'($value$plusargs("progress_every=%d", progress_every));
    if (check_bits < 1)
      check_bits = longest;
    total_cycles = longest + check_bits;
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, total_cycles);

    // Shift: inputs change and outputs are sampled at the falling edge
    for (int cycle = 1; cycle <= total_cycles; cycle++) begin
      @(negedge tester_clk);

      // Compare the bit that went in a chain length ago. Every flop
      // inverts, so a chain of odd length returns the complement.
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (known_from[chain] == 0 && !$isunknown(scan_out[chain]))
          known_from[chain] = cycle;
        if (cycle <= chain_length[chain])
          continue;
        expected = pattern[chain][cycle - chain_length[chain] - 1] ^ chain_length[chain][0];
        bits_checked[chain]++;
        if ($isunknown(scan_out[chain]))
          unknowns[chain]++;
        else if (scan_out[chain] !== expected)
          mismatches[chain]++;
        else
          continue;
        if (mismatches[chain] + unknowns[chain] <= REPORTED_ERRORS)
          $error("chain %0d: scan_out is %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
      end

      // Drive the next bits
      scan_in = 16'($urandom());
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[chain].push_back(scan_in[chain]);

      if (cycle % progress_every == 0)
        $display("scan: cycle %0d of %0d", cycle, total_cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string known;
      string result;
      known = known_from[chain] > 0 ? $sformatf("known from cycle %0d", known_from[chain]) : "never known";
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && bits_checked[chain] > 0) begin
        result = "pass";
      end else begin
        result = $sformatf("FAIL (%0d mismatches, %0d unknown)", mismatches[chain], unknowns[chain]);
        failed_chains++;
      end
      $display("scan: chain %2d length %4d, %4d bits checked, %s, %s",
               chain, chain_length[chain], bits_checked[chain], known, result);
    end

    if (failed_chains > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
