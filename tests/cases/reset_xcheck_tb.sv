// Four-state check that every control output is known once the resets end

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 1.176;
  localparam int CHECK_CYCLES = 64;

  // Clocks
  // aclk is toggled in the same statement group as clk, so both rise in one time step
  // and no flop sees the other clock's new data.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Every input other than the resets is held at zero.
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic         l2_spill_ready;
  logic         l2_drain_valid;
  logic         l2_drain_thread;
  logic [41:0]  l2_drain_addr;
  logic         l2_drain_last;
  logic [511:0] l2_drain_data;
  logic [63:0]  l2_drain_ecc;
  logic         l2_drain_poison;
  logic         l2_drain_addr_error;
  logic         l2_commit_ready;
  logic         l2_commit_done;
  logic         l2_commit_fail;
  logic         l2_done_thread;
  logic [1:0]   l2_overflow;
  logic         snoop_req_ready;
  logic         snoop_rsp_valid;
  logic [1:0]   snoop_rsp_conflict;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  tmob dut (
    .clk                (clk),
    .aclk               (aclk),
    .rst_n              (rst_n),
    .axi_aresetn        (axi_aresetn),
    .l2_spill_valid     (1'b0),
    .l2_spill_ready     (l2_spill_ready),
    .l2_spill_thread    (1'b0),
    .l2_spill_addr      ('0),
    .l2_spill_data      ('0),
    .l2_spill_ecc       ('0),
    .l2_drain_valid     (l2_drain_valid),
    .l2_drain_ready     (1'b0),
    .l2_drain_thread    (l2_drain_thread),
    .l2_drain_addr      (l2_drain_addr),
    .l2_drain_last      (l2_drain_last),
    .l2_drain_data      (l2_drain_data),
    .l2_drain_ecc       (l2_drain_ecc),
    .l2_drain_poison    (l2_drain_poison),
    .l2_drain_addr_error(l2_drain_addr_error),
    .l2_commit_valid    (1'b0),
    .l2_commit_ready    (l2_commit_ready),
    .l2_commit_thread   (1'b0),
    .l2_abort_valid     (1'b0),
    .l2_abort_thread    (1'b0),
    .l2_commit_done     (l2_commit_done),
    .l2_commit_fail     (l2_commit_fail),
    .l2_done_thread     (l2_done_thread),
    .l2_overflow        (l2_overflow),
    .snoop_req_valid    (1'b0),
    .snoop_req_ready    (snoop_req_ready),
    .snoop_req_addr     ('0),
    .snoop_rsp_valid    (snoop_rsp_valid),
    .snoop_rsp_conflict (snoop_rsp_conflict),
    .axi_awvalid        (1'b0),
    .axi_awready        (axi_awready),
    .axi_awaddr         ('0),
    .axi_wvalid         (1'b0),
    .axi_wready         (axi_wready),
    .axi_wdata          ('0),
    .axi_wstrb          ('0),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (1'b0),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (1'b0),
    .axi_arready        (axi_arready),
    .axi_araddr         ('0),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (1'b0),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // Control outputs by reset
  // The AXI handshake outputs follow axi_aresetn and the rest follow the core reset.
  // Data and address buses are left out, since they may stay unknown until a transfer.
  localparam int CORE_BITS = 16;
  localparam int AXI_BITS = 9;

  logic [CORE_BITS-1:0] core_outputs;
  logic [AXI_BITS-1:0]  axi_outputs;

  assign core_outputs = {l2_spill_ready, l2_drain_valid, l2_drain_thread, l2_drain_last, l2_drain_poison,
                         l2_drain_addr_error, l2_commit_ready, l2_commit_done, l2_commit_fail, l2_done_thread,
                         l2_overflow, snoop_req_ready, snoop_rsp_valid, snoop_rsp_conflict};
  assign axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp};

  string core_names [CORE_BITS-1:0] = '{"l2_spill_ready", "l2_drain_valid", "l2_drain_thread", "l2_drain_last",
                                      "l2_drain_poison", "l2_drain_addr_error", "l2_commit_ready",
                                      "l2_commit_done", "l2_commit_fail", "l2_done_thread", "l2_overflow[1]",
                                      "l2_overflow[0]", "snoop_req_ready", "snoop_rsp_valid",
                                      "snoop_rsp_conflict[1]", "snoop_rsp_conflict[0]"};
  string axi_names [AXI_BITS-1:0] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]", "axi_bresp[0]",
                                     "axi_arready", "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]"};

  // Reset lengths
  // rst_n must be sampled low by at least two aclk edges and axi_aresetn by one, which are
  // the defaults. A reset is asserted from time zero unless its count is 0, so the
  // power-up state is unknown until it acts.
  int core_reset_cycles;
  int axi_reset_cycles;
  int aclk_edges = 0;
  int core_misses = 0;
  int axi_misses = 0;
  int core_first_cycle = -1;
  int axi_first_cycle = -1;
  int cycle = -1;
  bit core_seen [CORE_BITS];
  bit axi_seen [AXI_BITS];

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 2;
    end
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) begin
      axi_reset_cycles = 1;
    end
    rst_n = core_reset_cycles == 0;
    axi_aresetn = axi_reset_cycles == 0;
  end

  // Inputs move 10% of a period after the clk edge, as the testbench drives them.
  always @(posedge aclk) begin
    aclk_edges <= aclk_edges + 1;
    #(CLK_PERIOD / 10);
    if (aclk_edges >= core_reset_cycles) begin
      rst_n = 1'b1;
    end
    if (aclk_edges >= axi_reset_cycles) begin
      axi_aresetn = 1'b1;
    end
  end

  // Power-up state, before the first clock edge
  initial begin
    int unknown;

    #(CLK_PERIOD / 4);
    unknown = 0;
    for (int index = 0; index < CORE_BITS; index++) begin
      unknown += int'($isunknown(core_outputs[index]));
    end
    for (int index = 0; index < AXI_BITS; index++) begin
      unknown += int'($isunknown(axi_outputs[index]));
    end
    $display("%0d of %0d control output bits unknown before the first clock edge", unknown,
             CORE_BITS + AXI_BITS);
  end

  // Check at 75% of each clk cycle
  // A reset has ended once an aclk edge has sampled its input high, which is the cycle
  // E (or A') of the interface specification.
  logic core_released = 1'b0;
  logic axi_released = 1'b0;

  always @(posedge aclk) begin
    core_released <= rst_n === 1'b1;
    axi_released <= axi_aresetn === 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #(CLK_PERIOD * 3 / 4);
    if (core_released) begin
      if (core_first_cycle < 0) begin
        core_first_cycle = cycle;
      end
      for (int index = 0; index < CORE_BITS; index++) begin
        if ($isunknown(core_outputs[index]) && !core_seen[index]) begin
          core_seen[index] = 1'b1;
          core_misses++;
          $display("MISS %s is %b in cycle %0d, %0d after the core reset ended", core_names[index],
                   core_outputs[index], cycle, cycle - core_first_cycle);
        end
      end
    end
    if (axi_released) begin
      if (axi_first_cycle < 0) begin
        axi_first_cycle = cycle;
      end
      for (int index = 0; index < AXI_BITS; index++) begin
        if ($isunknown(axi_outputs[index]) && !axi_seen[index]) begin
          axi_seen[index] = 1'b1;
          axi_misses++;
          $display("MISS %s is %b in cycle %0d, %0d after the AXI reset ended", axi_names[index],
                   axi_outputs[index], cycle, cycle - axi_first_cycle);
        end
      end
    end
    if (core_first_cycle >= 0 && cycle - core_first_cycle == CHECK_CYCLES - 1) begin
      $display("core reset held %0d aclk cycles, AXI reset %0d, outputs checked from cycles %0d and %0d for %0d cycles",
               core_reset_cycles, axi_reset_cycles, core_first_cycle, axi_first_cycle, CHECK_CYCLES);
      if (core_misses + axi_misses == 0) begin
        $display("RESET XCHECK PASS: all %0d control output bits known in every cycle", CORE_BITS + AXI_BITS);
      end else begin
        $display("RESET XCHECK FAIL: %0d of %0d control output bits unknown", core_misses + axi_misses,
                 CORE_BITS + AXI_BITS);
      end
      $finish;
    end
  end

endmodule
