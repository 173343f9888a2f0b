// Scan shift through every chain of the stitched netlist, judged at scan_out

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam int SPARE_CYCLES = 64;
  localparam int MAX_CYCLES = 4096;

  // One tester clock drives clk and aclk in shift, with scan_en held high throughout.
  logic        scan_clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tmob dut (
    .clk                (scan_clock),
    .aclk               (scan_clock),
    .rst_n              (1'b1),
    .axi_aresetn        (1'b1),
    .l2_spill_valid     (1'b0),
    .l2_spill_ready     (),
    .l2_spill_thread    (1'b0),
    .l2_spill_addr      ('0),
    .l2_spill_data      ('0),
    .l2_spill_ecc       ('0),
    .l2_drain_valid     (),
    .l2_drain_ready     (1'b0),
    .l2_drain_thread    (),
    .l2_drain_addr      (),
    .l2_drain_last      (),
    .l2_drain_data      (),
    .l2_drain_ecc       (),
    .l2_drain_poison    (),
    .l2_commit_valid    (1'b0),
    .l2_commit_ready    (),
    .l2_commit_thread   (1'b0),
    .l2_abort_valid     (1'b0),
    .l2_abort_thread    (1'b0),
    .l2_commit_done     (),
    .l2_commit_fail     (),
    .l2_done_thread     (),
    .l2_overflow        (),
    .snoop_req_valid    (1'b0),
    .snoop_req_ready    (),
    .snoop_req_addr     ('0),
    .snoop_rsp_valid    (),
    .snoop_rsp_conflict (),
    .axi_awvalid        (1'b0),
    .axi_awready        (),
    .axi_awaddr         ('0),
    .axi_wvalid         (1'b0),
    .axi_wready         (),
    .axi_wdata          ('0),
    .axi_wstrb          ('0),
    .axi_bvalid         (),
    .axi_bready         (1'b0),
    .axi_bresp          (),
    .axi_arvalid        (1'b0),
    .axi_arready        (),
    .axi_araddr         ('0),
    .axi_rvalid         (),
    .axi_rready         (1'b0),
    .axi_rdata          (),
    .axi_rresp          (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Expected chains
  int    expected_length [CHAINS];
  string chain_clock [CHAINS];
  int    longest;
  int    flop_count;

  initial begin
    string path;
    int    file;
    int    index;
    int    length;
    string clock;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
    end
    while ($fscanf(file, "%d %s %d", index, clock, length) == 3) begin
      expected_length[index] = length;
      chain_clock[index] = clock;
    end
    $fclose(file);
  end

  // Stimulus and capture
  // Every chain takes 0110 and then random bits. scan_in changes on the falling edge and
  // scan_out is sampled just before the next rising edge, so bit t of the pattern comes
  // out in cycle t + length.
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  logic                  observed [CHAINS][MAX_CYCLES];

  function automatic int pattern_delay(int chain, int cycles, bit inverted);
    for (int delay = 0; delay + PATTERN_BITS <= cycles; delay++) begin
      bit same = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN_BITS && same; bit_index++) begin
        if (observed[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ inverted)) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int cycles;
    int failed;
    int found;
    int inverted;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;

    longest = 0;
    flop_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 0) begin
        $fatal(1, "scan_shift_tb: chain %0d is missing from the chain list", chain);
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
      flop_count += expected_length[chain];
      pattern[chain][3:0] = 4'b0110;
      for (int bit_index = 4; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
    cycles = longest + PATTERN_BITS + SPARE_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: a chain of %0d flops is longer than the bench allows", longest);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'($urandom);
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      scan_clock = 1'b1;
      #5;
      scan_clock = 1'b0;
    end

    // Verdict per chain
    // A chain of SDFH flops inverts once a stage, so the pattern must come out inverted
    // exactly when the chain length is odd.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string heading;
      string polarity;

      heading = $sformatf("chain %0d (%s, %0d flops)", chain, chain_clock[chain], expected_length[chain]);
      inverted = expected_length[chain] % 2;
      found = pattern_delay(chain, cycles, 1'(inverted));
      if (found < 0) begin
        inverted = !inverted;
        found = pattern_delay(chain, cycles, 1'(inverted));
      end
      polarity = inverted ? ", inverted" : "";
      if (found < 0) begin
        failed++;
        $display("MISS %s: the pattern never came out in %0d shifts", heading, cycles);
      end else if (found != expected_length[chain] || inverted != expected_length[chain] % 2) begin
        failed++;
        $display("MISS %s: pattern out after %0d shifts%s", heading, found, polarity);
      end else begin
        $display("PASS %s: pattern out after %0d shifts%s", heading, found, polarity);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flop_count);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains missed", failed, CHAINS);
    end
    $finish;
  end

endmodule
