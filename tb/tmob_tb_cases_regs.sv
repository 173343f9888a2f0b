// Register cases and the selection of a run by name
package tmob_tb_cases_regs_pkg;
  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;
  import tmob_tb_l2_check_pkg::*;
  import tmob_tb_snoop_check_pkg::*;
  import tmob_tb_axi_check_pkg::*;
  import tmob_tb_l2_pkg::*;
  import tmob_tb_snoop_pkg::*;
  import tmob_tb_axi_pkg::*;
  import tmob_tb_cases_runs_pkg::*;

  class tmob_bench_cases extends tmob_runs;
    int mismatches = 0;

    function new(virtual tmob_tb_ports ports, tmob_report report, tmob_l2_driver l2, tmob_snoop_driver snoop,
                 tmob_axi_master axi, tmob_snoop_check snoop_check, tmob_axi_check axi_check);
      super.new(ports, report, l2, snoop, axi, snoop_check, axi_check);
    endfunction

    // The scoreboard judges every access against the model; these
    // literal values also pin the model itself.
    task automatic expect_read(bit [11:0] addr, bit [31:0] value, bit [1:0] resp = RESP_OKAY);
      axi_item item;
      axi.read(addr, item);
      if (item.rdata != value || item.resp != resp) begin
        mismatches++;
        $display("NOTE %s: read of %h returned %h/%b, expected %h/%b", report.case_name, addr, item.rdata, item.resp,
                 value, resp);
      end
    endtask

    task automatic expect_write(bit [11:0] addr, bit [31:0] value, bit [3:0] strobe, bit [1:0] resp);
      axi_item item;
      axi.write(addr, value, strobe, item);
      if (item.resp != resp) begin
        mismatches++;
        $display("NOTE %s: write of %h got %b, expected %b", report.case_name, addr, item.resp, resp);
      end
    endtask

    task automatic register_map();
      report.begin_case("register_map");
      mismatches = 0;
      expect_read(ADDR_CTRL, 32'h0000_0003);
      expect_read(ADDR_STATUS, 32'h0000_0000);
      expect_read(ADDR_PARAMS, 32'h0200_0300);
      for (int b = 0; b < 4; b++)
        expect_read(ADDR_SEED0 + 12'(4 * b), SEED_RESET[b]);
      for (int i = 0; i < 6; i++)
        expect_read(ADDR_COUNTER0 + 12'(4 * i), 0);
      wait_quiet();
      void'(report.end_case(mismatches == 0, $sformatf("%0d reads differ", mismatches)));
    endtask

    task automatic wstrb();
      spill_item held;
      spill_item spill;
      snoop_item probe;
      snoop_item other;
      bit closed;
      report.begin_case("wstrb");
      mismatches = 0;
      expect_write(ADDR_CTRL, 32'h0, 4'h0, RESP_OKAY);
      expect_read(ADDR_CTRL, 32'h3);
      expect_write(ADDR_SEED1, 32'hAABB_CCDD, 4'b0101, RESP_OKAY);
      expect_read(ADDR_SEED1, 32'h7FBB_7CDD);
      expect_write(ADDR_CTRL, 32'hFFFF_FF02, 4'h1, RESP_OKAY);
      expect_read(ADDR_CTRL, 32'h2);
      held = new(0, line_at(25, 1));
      l2.post_spill(held);
      ports.wait_cycles(30);
      closed = held.accepted < 0;
      expect_write(ADDR_CTRL, 32'h0000_0001, 4'h1, RESP_OKAY);
      l2.wait_spill(held);
      l2.spill_line(1, line_at(26, 1), spill);
      ports.wait_cycles(4);
      snoop.snoop(held.addr, probe);
      snoop.snoop(line_at(27, 1), other);
      expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
      expect_read(ADDR_CTRL, 32'h3);
      clean_up();
      wait_quiet();
      void'(report.end_case(mismatches == 0 && closed && probe.conflict == 2'b01 && other.conflict == 0,
                            $sformatf("%0d accesses differ, port closed %0b, answers %b %b", mismatches, closed,
                                      probe.conflict, other.conflict)));
    endtask

    task automatic slverr();
      report.begin_case("slverr");
      mismatches = 0;
      expect_write(12'h001, 32'h0, 4'hF, RESP_SLVERR);
      expect_read(ADDR_CTRL, 32'h3);
      expect_read(12'h002, 32'h0, RESP_SLVERR);
      expect_read(12'h00C, 32'h0, RESP_SLVERR);
      expect_read(12'h038, 32'h0, RESP_SLVERR);
      expect_read(12'hFFC, 32'h0, RESP_SLVERR);
      expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      expect_write(ADDR_PARAMS, 32'h0, 4'hF, RESP_SLVERR);
      expect_write(12'h040, 32'h0, 4'hF, RESP_SLVERR);
      expect_write(ADDR_SEED0 + 12'h2, 32'h0, 4'hF, RESP_SLVERR);
      expect_read(ADDR_PARAMS, PARAMS_VALUE);
      expect_read(ADDR_STATUS, 32'h0);
      wait_quiet();
      void'(report.end_case(mismatches == 0, $sformatf("%0d accesses differ", mismatches)));
    endtask

    // Counter events, a clear with no strobe, and a read that meets the
    // clear in one aclk cycle and returns the old value
    task automatic counters();
      spill_item spill;
      commit_item commit;
      axi_item clear;
      axi_item read;
      longint start;
      report.begin_case("counters");
      mismatches = 0;
      clear_counters();
      for (int k = 0; k < 6; k++)
        l2.spill_line(0, line_at(20, k), spill);
      spill = new(1, line_at(21, 1));
      spill.data_flip = 64'h1 << 33;
      l2.spill(spill);
      ports.wait_cycles(4);
      l2.drain_mode = DRAIN_HOLD;
      commit = new(1);
      l2.post_commit(commit);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      l2.post_abort(1);
      ports.wait_cycles(4);
      l2.drain_mode = DRAIN_READY;
      l2.wait_commit(commit);
      ports.wait_cycles(6);
      expect_read(ADDR_COUNTER0 + 12'h00, 8);
      expect_read(ADDR_COUNTER0 + 12'h04, 0);
      expect_read(ADDR_COUNTER0 + 12'h08, 0);
      expect_read(ADDR_COUNTER0 + 12'h0C, 0);
      expect_read(ADDR_COUNTER0 + 12'h10, 2);
      expect_read(ADDR_COUNTER0 + 12'h14, 1);
      expect_read(ADDR_STATUS, 32'h0000_0014);

      start = ports.cycle + 4 - (ports.cycle % 2);
      clear = new(1, ADDR_COUNTER0 + 12'h10, 32'hFFFF_FFFF, 4'h0);
      clear.not_before = start;
      read = new(0, ADDR_COUNTER0 + 12'h10);
      read.not_before = start + 2;
      axi.post(clear);
      axi.post(read);
      axi.wait_item(clear);
      axi.wait_item(read);
      expect_read(ADDR_COUNTER0 + 12'h10, 0);
      expect_write(ADDR_COUNTER0, 32'h0, 4'h0, RESP_OKAY);
      expect_read(ADDR_COUNTER0, 0);
      clean_up();
      wait_quiet();
      void'(report.end_case(mismatches == 0 && read.taken == clear.taken && read.rdata == 2,
                            $sformatf("%0d reads differ, clear edge %0d, read edge %0d returned %0d", mismatches,
                                      clear.taken, read.taken, read.rdata)));
    endtask

    task automatic status();
      spill_item spill;
      commit_item commit;
      report.begin_case("status");
      mismatches = 0;
      l2.spill_line(1, line_at(22, 1), spill);
      l2.spill_line(1, line_at(23, 1), spill);
      ports.wait_cycles(4);
      l2.drain_mode = DRAIN_HOLD;
      commit = new(1);
      l2.post_commit(commit);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      for (int k = 0; k < 5; k++)
        l2.spill_line(0, line_at(24, k), spill);
      ports.wait_cycles(4);
      expect_read(ADDR_STATUS, 32'h0000_0016);
      l2.drain_mode = DRAIN_READY;
      l2.wait_commit(commit);
      ports.wait_cycles(4);
      expect_read(ADDR_STATUS, 32'h0000_0014);
      clean_up();
      expect_read(ADDR_STATUS, 32'h0000_0004);
      wait_quiet();
      void'(report.end_case(mismatches == 0 && commit.lines == 2, $sformatf("%0d reads differ", mismatches)));
    endtask

    task automatic run_registers();
      register_map();
      wstrb();
      slverr();
      counters();
      status();
    endtask

    task automatic run(string test);
      case (test)
        "workload": run_workload();
        "drain_snoop": run_drain_snoop();
        "ordering": run_ordering();
        "deadlock": run_deadlock();
        "tag_errors": run_tag_errors();
        "seeds": run_seeds();
        "core_reset": run_core_reset();
        "axi_reset": run_axi_reset();
        "registers": run_registers();
        "random": run_random();
        "model_traces": run_model_traces();
        default: report.error(ports.cycle, {"unknown test ", test});
      endcase
    endtask

  endclass

endpackage
