// Top-level testbench of the overflow buffer

// A snoop taken in the cycle of the drain handshake of its line, or
// earlier, answers conflict for the draining thread. A line sent with
// l2_drain_addr_error is left out, since its address is not known. A
// failure is counted and fails the run at its end, so that the run goes
// on to report the rest.
module tmob_tb_order (tmob_tb_ports ports);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    longint      cycle;
    logic [41:0] addr;
    logic        thread;
  } event_t;

  event_t snoops[$];
  event_t drains[$];
  logic   core_reset_q = 1'b1;
  longint checked = 0;
  longint failures = 0;

  always @(posedge ports.aclk)
    core_reset_q <= !ports.rst_n;

  initial begin
    event_t item;
    event_t kept[$];
    forever begin
      ports.wait_observe();
      if (core_reset_q) begin
        snoops.delete();
        drains.delete();
        continue;
      end

      if (ports.snoop_req_valid && ports.snoop_req_ready) begin
        item.cycle = ports.cycle;
        item.addr = ports.snoop_req_addr;
        item.thread = 1'b0;
        snoops.push_back(item);
      end
      if (ports.l2_drain_valid && ports.l2_drain_ready && !ports.l2_drain_addr_error) begin
        item.cycle = ports.cycle;
        item.addr = ports.l2_drain_addr;
        item.thread = ports.l2_drain_thread;
        drains.push_back(item);
      end

      if (ports.snoop_rsp_valid === 1'b1 && snoops.size() != 0) begin
        item = snoops.pop_front();
        foreach (drains[i])
          if (drains[i].addr == item.addr && drains[i].cycle >= item.cycle) begin
            checked++;
            snoop_drain_order: assert (ports.snoop_rsp_conflict[drains[i].thread] === 1'b1)
              else begin
                failures++;
                $display("ERROR cycle %0d: snoop_drain_order: snoop of %h taken in %0d answered %b, line drained by thread %0d in %0d",
                         ports.cycle, item.addr, item.cycle, ports.snoop_rsp_conflict, drains[i].thread, drains[i].cycle);
              end
          end
      end

      kept.delete();
      foreach (drains[i])
        if (drains[i].cycle > ports.cycle - 8)
          kept.push_back(drains[i]);
      drains = kept;
    end
  end

endmodule

// Commit rules seen at the ports alone. The bench's L2 holds a commit
// request and its thread until the block takes it, and a commit that has
// offered a line never ends with l2_commit_fail.
module tmob_tb_commit_rules (tmob_tb_ports ports);
  timeunit 1ns;
  timeprecision 1ps;

  logic   core_reset_q = 1'b1;
  logic   waiting = 1'b0;
  logic   waiting_thread = 1'b0;
  logic   offered = 1'b0;
  longint checked = 0;
  longint failures = 0;

  always @(posedge ports.aclk)
    core_reset_q <= !ports.rst_n;

  initial begin
    forever begin
      ports.wait_observe();
      if (core_reset_q) begin
        waiting = 1'b0;
        offered = 1'b0;
        continue;
      end

      if (waiting) begin
        checked++;
        commit_request_held: assert (ports.l2_commit_valid === 1'b1 && ports.l2_commit_thread === waiting_thread)
          else begin
            failures++;
            $display("ERROR cycle %0d: commit_request_held: request of thread %0d waiting in %0d is now valid %b thread %b",
                     ports.cycle, waiting_thread, ports.cycle - 1, ports.l2_commit_valid, ports.l2_commit_thread);
          end
      end
      waiting = ports.l2_commit_valid === 1'b1 && ports.l2_commit_ready !== 1'b1;
      waiting_thread = ports.l2_commit_thread;

      if (ports.l2_commit_done === 1'b1) begin
        checked++;
        fail_after_offer: assert (!(ports.l2_commit_fail === 1'b1 && offered))
          else begin
            failures++;
            $display("ERROR cycle %0d: fail_after_offer: commit of thread %0d ends with l2_commit_fail after offering a line",
                     ports.cycle, ports.l2_done_thread);
          end
        offered = 1'b0;
      end
      if (ports.l2_drain_valid === 1'b1)
        offered = 1'b1;
      if (ports.l2_commit_valid === 1'b1 && ports.l2_commit_ready === 1'b1)
        offered = 1'b0;
    end
  end

endmodule

module tmob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;
  import tmob_tb_l2_check_pkg::*;
  import tmob_tb_snoop_check_pkg::*;
  import tmob_tb_axi_check_pkg::*;
  import tmob_tb_l2_pkg::*;
  import tmob_tb_snoop_pkg::*;
  import tmob_tb_axi_pkg::*;
  import tmob_tb_cases_regs_pkg::*;

  // The checkers judge cycle n once cycle n + LAG has been observed.
  localparam int LAG = 8;
  localparam longint CYCLE_LIMIT = 150_000;

  tmob_tb_ports ports();

  tmob dut (
    .clk                (ports.clk),
    .aclk               (ports.aclk),
    .rst_n              (ports.rst_n),
    .axi_aresetn        (ports.axi_aresetn),
    .l2_spill_valid     (ports.l2_spill_valid),
    .l2_spill_ready     (ports.l2_spill_ready),
    .l2_spill_thread    (ports.l2_spill_thread),
    .l2_spill_addr      (ports.l2_spill_addr),
    .l2_spill_data      (ports.l2_spill_data),
    .l2_spill_ecc       (ports.l2_spill_ecc),
    .l2_drain_valid     (ports.l2_drain_valid),
    .l2_drain_ready     (ports.l2_drain_ready),
    .l2_drain_thread    (ports.l2_drain_thread),
    .l2_drain_addr      (ports.l2_drain_addr),
    .l2_drain_last      (ports.l2_drain_last),
    .l2_drain_data      (ports.l2_drain_data),
    .l2_drain_ecc       (ports.l2_drain_ecc),
    .l2_drain_poison    (ports.l2_drain_poison),
    .l2_drain_addr_error(ports.l2_drain_addr_error),
    .l2_commit_valid    (ports.l2_commit_valid),
    .l2_commit_ready    (ports.l2_commit_ready),
    .l2_commit_thread   (ports.l2_commit_thread),
    .l2_abort_valid     (ports.l2_abort_valid),
    .l2_abort_thread    (ports.l2_abort_thread),
    .l2_commit_done     (ports.l2_commit_done),
    .l2_commit_fail     (ports.l2_commit_fail),
    .l2_done_thread     (ports.l2_done_thread),
    .l2_overflow        (ports.l2_overflow),
    .snoop_req_valid    (ports.snoop_req_valid),
    .snoop_req_ready    (ports.snoop_req_ready),
    .snoop_req_addr     (ports.snoop_req_addr),
    .snoop_rsp_valid    (ports.snoop_rsp_valid),
    .snoop_rsp_conflict (ports.snoop_rsp_conflict),
    .axi_awvalid        (ports.axi_awvalid),
    .axi_awready        (ports.axi_awready),
    .axi_awaddr         (ports.axi_awaddr),
    .axi_wvalid         (ports.axi_wvalid),
    .axi_wready         (ports.axi_wready),
    .axi_wdata          (ports.axi_wdata),
    .axi_wstrb          (ports.axi_wstrb),
    .axi_bvalid         (ports.axi_bvalid),
    .axi_bready         (ports.axi_bready),
    .axi_bresp          (ports.axi_bresp),
    .axi_arvalid        (ports.axi_arvalid),
    .axi_arready        (ports.axi_arready),
    .axi_araddr         (ports.axi_araddr),
    .axi_rvalid         (ports.axi_rvalid),
    .axi_rready         (ports.axi_rready),
    .axi_rdata          (ports.axi_rdata),
    .axi_rresp          (ports.axi_rresp),
    .scan_en            (ports.scan_en),
    .scan_in            (ports.scan_in),
    .scan_out           (ports.scan_out)
  );

  tmob_tb_order order (.ports(ports));
  tmob_tb_commit_rules commit_rules (.ports(ports));

  tmob_ref          model;
  tmob_log          log;
  tmob_report       report;
  tmob_l2_check     l2_check;
  tmob_snoop_check  snoop_check;
  tmob_axi_check    axi_check;
  tmob_l2_driver    l2;
  tmob_snoop_driver snoop;
  tmob_axi_master   axi;
  tmob_bench_cases  cases;

  string test;
  int    seed;
  real   period;

  // Clocks: aclk rises with clk on the even cycles
  initial begin
    period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    ports.set_period(period);
    forever begin
      #(period / 2.0);
      ports.cycle = ports.cycle + 1;
      ports.clk = 1'b1;
      ports.aclk = ports.cycle % 2 == 0;
      #(period / 2.0);
      ports.clk = 1'b0;
    end
  end

  // Checkers, some cycles behind the ports
  task automatic judge();
    longint n;
    forever begin
      ports.wait_observe();
      log.put(sample_ports(ports));
      n = ports.cycle - LAG;
      if (n >= 0) begin
        l2_check.check(n);
        snoop_check.check(n);
        axi_check.check(n);
        l2_check.update(n);
        axi_check.update(n);
        l2_check.finish(n);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);

    model = new();
    log = new();
    report = new();
    l2_check = new(model, log, report);
    l2_check.trace = $test$plusargs("trace");
    snoop_check = new(model, log, report, l2_check);
    axi_check = new(model, log, report);
    l2 = new(ports, report);
    snoop = new(ports, report);
    axi = new(ports, report);
    cases = new(ports, report, l2, snoop, axi, snoop_check, axi_check);

    fork
      judge();
      l2.run();
      snoop.run();
      axi.run();
    join_none

    // Both resets from time zero, released on an even and an odd cycle
    ports.rst_n = 1'b0;
    ports.axi_aresetn = 1'b0;

    // The dataflow pass of Verilator 5.046 evaluates a netlist term that reads only inputs written
    // through the virtual interface once, at time zero, so in gate-level runs the AXI write
    // handshake never saw a request. Writing every such input here, at its idle value, keeps
    // them in the model's run-time code. The stimulus is unchanged.
    ports.l2_spill_valid = 1'b0;
    ports.l2_spill_thread = 1'b0;
    ports.l2_spill_addr = '0;
    ports.l2_spill_data = '0;
    ports.l2_spill_ecc = '0;
    ports.l2_drain_ready = 1'b0;
    ports.l2_commit_valid = 1'b0;
    ports.l2_commit_thread = 1'b0;
    ports.l2_abort_valid = 1'b0;
    ports.l2_abort_thread = 1'b0;
    ports.snoop_req_valid = 1'b0;
    ports.snoop_req_addr = '0;
    ports.axi_awvalid = 1'b0;
    ports.axi_awaddr = '0;
    ports.axi_wvalid = 1'b0;
    ports.axi_wdata = '0;
    ports.axi_wstrb = '0;
    ports.axi_bready = 1'b0;
    ports.axi_arvalid = 1'b0;
    ports.axi_araddr = '0;
    ports.axi_rready = 1'b0;
    ports.wait_cycles(8);
    ports.wait_drive();
    ports.axi_aresetn = 1'b1;
    ports.wait_drive();
    ports.rst_n = 1'b1;
    ports.wait_cycles(4);

    $display("RUN test=%s seed=%0d period %.3f ns", test, seed, period);
    cases.run(test);
    ports.wait_cycles(LAG + 8);
    finish_run();
  end

  function automatic void finish_run();
    if (order.failures != 0)
      report.error(ports.cycle, $sformatf("snoop_drain_order failed %0d times", order.failures));
    if (commit_rules.failures != 0)
      report.error(ports.cycle, $sformatf("commit_request_held or fail_after_offer failed %0d times",
                                          commit_rules.failures));
    $display("RUN %0d cycles, %0d snoops answered (%0d conflicts), %0d lines drained, %0d register reads, %0d checks of snoop_drain_order, %0d of the commit rules",
             ports.cycle, snoop_check.answered, snoop_check.conflicts, l2_check.drained_lines, axi_check.reads_done,
             order.checked, commit_rules.checked);
    if (report.passed()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d cases failed", report.errors, report.cases_failed);
      $error("tmob_tb: %s failed", test);
    end
    $finish;
  endfunction

  // Watchdog
  initial begin
    forever begin
      ports.wait_sync();
      if (ports.cycle >= CYCLE_LIMIT) begin
        report.error(ports.cycle, $sformatf("watchdog: the run did not end within %0d cycles", CYCLE_LIMIT));
        finish_run();
      end
    end
  end

endmodule
