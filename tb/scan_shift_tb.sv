// Scan shift through every chain of the slice or top netlist (SCAN_TOP)
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks share one waveform, as in the shift mode
`ifdef SCAN_TOP
  mismi_sae dut (
    .core_clk(clk), .ring_clk(clk), .core_rst_n(1'b1), .ring_rst_n(1'b1),
    .q_valid(1'b0), .q_first(1'b0), .q_data(128'd0), .q_ready(),
    .o_valid(), .o_data(), .o_last(), .o_ready(1'b0),
    .f_valid(1'b0), .f_addr(13'd0), .f_data(128'd0), .f_ready(),
    .cfg_in(1'b0), .cfg_shift(1'b0), .cfg_update(1'b0), .cfg_out(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  token_slice dut (
    .core_clk(clk), .core_rst_n(1'b1), .slice_id(3'd0),
    .qb_valid(1'b0), .qb_kind(1'b0), .qb_index(5'd0), .qb_data(128'd0),
    .cmd_valid(1'b0), .cmd_op(4'd0), .cmd_arg(72'd0),
    .cand_valid(), .cand_slot(), .cand_score(), .po_valid(), .po_data(),
    .fb_valid(1'b0), .fb_addr(10'd0), .fb_data(128'd0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  // One word a cycle for all chains. An array of queues, one a chain,
  // returned wrong bits in Verilator 5.046 at 17 chains.
  logic [CHAINS-1:0] sent [$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    string chains_file;
    int file, pattern, longest, seed, failed, total;

    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Flops and inversion of each chain, as traced from the netlist
    file = $fopen(chains_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", chains_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops, inverting;
      if ($fscanf(file, "%d %d", flops, inverting) != 2) $fatal(1, "%s has no line for chain %0d", chains_file, chain);
      if (flops < 1) $fatal(1, "chain %0d has no flops", chain);
      length[chain] = flops;
      invert[chain] = inverting[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);

    // Every flop holds a full chain of random bits before the last compare
    if (!$value$plusargs("pattern=%d", pattern)) pattern = longest;

    // Sample at the falling edge, then drive the next bit
    for (int cycle = 0; cycle < longest + pattern; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        bit expected;
        offset = cycle - length[chain];
        if (offset >= 0 && offset < pattern) begin
          expected = sent[offset][chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at bit %0d, got %b, expected %b",
                       chain, offset, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      sent.push_back(scan_in);
    end

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
      total += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] != pattern) failed++;
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains wrong", failed, CHAINS);
    $display("scan shift: %0d chains, %0d bits compared, all right", CHAINS, total);
    $finish;
  end

endmodule
