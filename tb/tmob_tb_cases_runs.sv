// Runs of the bench: workload, full drain under snoops, random traffic and resets
package tmob_tb_cases_runs_pkg;
  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;
  import tmob_tb_l2_check_pkg::*;
  import tmob_tb_snoop_check_pkg::*;
  import tmob_tb_axi_check_pkg::*;
  import tmob_tb_l2_pkg::*;
  import tmob_tb_snoop_pkg::*;
  import tmob_tb_axi_pkg::*;
  import tmob_tb_cases_pkg::*;
  import tmob_tb_cases_errors_pkg::*;

  class tmob_runs extends tmob_error_cases;

    function new(virtual tmob_tb_ports ports, tmob_report report, tmob_l2_driver l2, tmob_snoop_driver snoop,
                 tmob_axi_master axi, tmob_snoop_check snoop_check, tmob_axi_check axi_check);
      super.new(ports, report, l2, snoop, axi, snoop_check, axi_check);
    endfunction

    // 512 lines of one thread, four to a set, in entry order; snoops
    // pick from them
    task automatic fill_buffer(bit thread, int tag_base, output line_t lines[$], output longint gap);
      spill_item spill;
      int first = l2.spill_cycles.size();
      lines.delete();
      for (int set = 0; set < 128; set++)
        for (int way = 0; way < 4; way++)
          lines.push_back(line_at(set, tag_base + way));
      snoop.pool = lines;
      foreach (lines[i]) begin
        spill = new(thread, lines[i]);
        l2.post_spill(spill);
      end
      l2.wait_spills_taken();
      gap = l2.longest_spill_gap(first);
    endtask

    task automatic full_drain(string name, bit thread, bit snoops);
      line_t lines[$];
      longint gap;
      longint drain_cycles;
      commit_item commit;
      report.begin_case(name);
      snoop.stream = !snoops;
      fill_buffer(thread, 300, lines, gap);
      if (!snoops) begin
        report.figure("spill_interval", gap);
        snoop.stream = 0;
      end
      ports.wait_cycles(4);
      commit = new(thread);
      l2.post_commit(commit);
      if (snoops) begin
        snoop.follow_from = ports.cycle + 1;
        snoop.pool_percent = 90;
        snoop.stream = 1;
      end
      l2.wait_commit(commit);
      snoop.stream = 0;
      snoop.follow_from = -1;
      drain_cycles = commit.last_handshake - commit.accepted + 1;
      if (!snoops)
        report.figure("drain_cycles", drain_cycles);
      wait_quiet();
      void'(report.end_case(commit.lines == 512 && !commit.fail && drain_cycles <= 530 && (snoops || gap == 2),
                            $sformatf("%0d lines in %0d cycles, longest spill interval %0d", commit.lines,
                                      drain_cycles, gap)));
    endtask

    // Line X waits at the drain port while the L2 holds it back, a snoop
    // of X is taken in c, and the L2 takes X in c + offset. With last set,
    // X is the commit's only line, so that its thread's signature clears
    // at the end of that handshake.
    task automatic drained_result(string name, bit thread, int offset, bit last, bit [1:0] expected);
      spill_item held;
      spill_item other;
      snoop_item probe;
      commit_item commit;
      longint start;
      report.begin_case(name);
      l2.spill_line(thread, line_at(100, 20 + offset), held);
      if (!last)
        l2.spill_line(thread, line_at(110, 20 + offset), other);
      ports.wait_cycles(4);
      l2.drain_mode = DRAIN_HOLD;
      l2.drain_release = -1;
      l2.drained.delete();
      commit = new(thread);
      l2.post_commit(commit);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      start = ports.cycle + 4;
      probe = new(held.addr);
      probe.not_before = start;
      snoop.post(probe);
      l2.drain_release = start + offset;
      l2.wait_commit(commit);
      snoop.wait_answer(probe);
      l2.drain_mode = DRAIN_READY;
      l2.drain_release = -1;
      wait_quiet();
      void'(report.end_case(probe.accepted == start && l2.drained.size() == (last ? 1 : 2)
                            && l2.drained[0].addr == held.addr && l2.drained[0].cycle == start + offset
                            && l2.drained[0].last == last && probe.answered == start + 5
                            && probe.conflict == expected && !commit.fail,
                            $sformatf("snoop in %0d answered %b in %0d, line taken in %0d, %0d lines",
                                      probe.accepted, probe.conflict, probe.answered,
                                      l2.drained.size() ? l2.drained[0].cycle : -1, l2.drained.size())));
    endtask

    // The full drain under snoops, then single snoops of a line that the
    // L2 takes from one cycle before the snoop to three cycles after it
    task automatic run_drain_snoop();
      full_drain("drain_with_snoops", 1, 1);
      drained_result("drained_result_example", 0, 1, 0, 2'b01);
      drained_result("drained_result_before", 1, -1, 1, 2'b00);
      drained_result("drained_result_same_cycle", 0, 0, 1, 2'b01);
      drained_result("drained_result_last_1", 1, 1, 1, 2'b10);
      drained_result("drained_result_last_2", 0, 2, 1, 2'b01);
      drained_result("drained_result_valid_3", 1, 3, 0, 2'b10);
    endtask

    task automatic mixed_traffic(string name, int cycles, int flips);
      commit_item commit;
      longint spills_before = l2.spills_taken;
      longint answers_before = snoop.conflict_count;
      report.begin_case(name);
      make_traffic_lines(24, 3);
      flip_percent = flips;
      snoop.stream = 1;
      l2.drain_mode = DRAIN_RANDOM;
      axi.bready_percent = 80;
      axi.rready_percent = 80;
      axi.overlap = 1;
      traffic(cycles);
      snoop.stream = 0;
      l2.drain_mode = DRAIN_READY;
      axi.bready_percent = 100;
      axi.rready_percent = 100;
      axi.overlap = 0;
      wait_quiet();
      commit_lines(0, commit);
      commit_lines(1, commit);
      for (int i = 0; i < 6; i++) begin
        bit [31:0] value;
        read_register(ADDR_COUNTER0 + 12'(4 * i), value);
      end
      wait_quiet();
      void'(report.end_case(l2.spills_taken - spills_before > cycles / 8 && snoop.conflict_count > answers_before,
                            $sformatf("%0d spills taken, %0d conflicts answered", l2.spills_taken - spills_before,
                                      snoop.conflict_count - answers_before)));
    endtask

    task automatic run_workload();
      full_drain("fill_and_drain", 0, 0);
      mixed_traffic("mixed_traffic", 3000, 3);
      $display("FIGURE drain_cycles %0d", report.figures["drain_cycles"]);
      $display("FIGURE spill_interval %0d", report.figures["spill_interval"]);
      $display("FIGURE snoop_latency %0d", report.figures["snoop_latency"]);
    endtask

    // Core reset in mid-traffic with AXI accesses pending; rst_n falls
    // and rises on clk cycles of the given parity against aclk. Just
    // before it, thread 1 puts a line in every set, so that a valid bit
    // that the reset fails to clear shows at the next commit. The reset
    // starts in the cycle of a done pulse (parity 0), or while the L2
    // holds a drained line back (parity 1).
    task automatic reset_phase(string name, int parity);
      axi_item write;
      axi_item read;
      longint first;
      longint after;
      longint release_at;
      longint spills_before;
      spill_item spill;
      commit_item commit;
      commit_item held;
      report.begin_case(name);
      make_traffic_lines(8, 6);
      snoop.stream = 1;
      l2.drain_mode = DRAIN_RANDOM;
      axi_percent = 0;
      fork
        traffic(100000);
      join_none
      ports.wait_cycles(500 + random_below(40));

      // Thread 0 keeps one line, committed and held at the drain port
      commit_percent = 0;
      abort_percent = 0;
      spill_threads = 2'b10;
      for (int i = 0; i < 400 && (l2.running != null || l2.commits.size() != 0); i++)
        ports.wait_sync();
      for (int set = 0; set < 128; set++) begin
        spill = new(1, line_at(set, 500));
        l2.post_spill(spill);
      end
      l2.post_abort(0);
      l2.wait_spills_taken();
      ports.wait_cycles(4);
      l2.spill_line(0, line_at(9, 600), spill);
      l2.drain_mode = DRAIN_HOLD;
      held = new(0);
      l2.post_commit(held);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      release_at = ports.cycle + 7 - (ports.cycle % 2);
      if (parity == 0)
        l2.drain_release = release_at;
      write = new(1, ADDR_CTRL, 32'h1);
      read = new(0, ADDR_COUNTER0 + 12'h10);
      axi.post(write);
      axi.post(read);
      assert_core_reset_at(parity == 0 ? release_at - 1 : release_at, first);
      ports.wait_cycles(6);
      release_core_reset(parity, after);
      l2.forget_commit();
      l2.drain_mode = DRAIN_RANDOM;
      l2.drain_release = -1;
      commit_percent = 1;
      abort_percent = 1;
      spill_threads = 2'b11;
      spills_before = l2.spills_taken;
      ports.wait_cycles(300);
      stop_traffic();
      snoop.stream = 0;
      l2.drain_mode = DRAIN_READY;
      axi_percent = 5;
      wait_quiet();
      commit_lines(0, commit);
      commit_lines(1, commit);
      write_register(ADDR_CTRL, 32'h3);
      wait_quiet();
      void'(report.end_case(write.done > 0 && read.done > 0 && l2.spills_taken > spills_before
                            && first == release_at + 1 && held.done < 0,
                            $sformatf("reset %0d to %0d, drain released in %0d, write done %0d, read done %0d",
                                      first, after - 1, release_at, write.done, read.done)));
    endtask

    // Transfers presented in the first cycle after the core reset
    task automatic core_first_cycle();
      spill_item spill;
      spill_item old;
      snoop_item probe;
      commit_item commit;
      axi_item read;
      axi_item write;
      longint first;
      longint after;
      report.begin_case("first_cycle_access");
      l2.spill_line(0, line_at(77, 1), old);
      ports.wait_cycles(4);
      assert_core_reset(0, first);
      ports.wait_cycles(5);
      release_core_reset(1, after);
      spill = new(0, line_at(78, 1));
      spill.not_before = after;
      probe = new(old.addr);
      probe.not_before = after;
      commit = new(1);
      commit.not_before = after;
      read = new(0, ADDR_STATUS);
      read.not_before = after;
      write = new(1, ADDR_SEED3, 32'h1234_5678);
      write.not_before = after;
      l2.post_spill(spill);
      snoop.post(probe);
      l2.post_commit(commit);
      axi.post(read);
      axi.post(write);
      l2.wait_commit(commit);
      axi.wait_item(write);
      snoop.wait_answer(probe);
      clean_up();
      wait_quiet();
      void'(report.end_case(spill.accepted == after && probe.accepted == after && commit.accepted == after
                            && read.taken == after + 2 && write.taken == after + 4 && probe.conflict == 0,
                            $sformatf("E = %0d: spill %0d, snoop %0d, commit %0d, read edge %0d, write edge %0d",
                                      after, spill.accepted, probe.accepted, commit.accepted, read.taken, write.taken)));
    endtask

    task automatic run_core_reset();
      reset_phase("reset_phase0", 0);
      reset_phase("reset_phase1", 1);
      core_first_cycle();
    endtask

    // AXI reset alone: the L2 and snoop ports carry on
    task automatic axi_reset_mid_traffic();
      axi_item write;
      axi_item read;
      longint first;
      longint after;
      longint spills_before;
      longint spills_during;
      report.begin_case("axi_reset_mid_traffic");
      make_traffic_lines(8, 6);
      snoop.stream = 1;
      axi_percent = 0;
      fork
        traffic(100000);
      join_none
      ports.wait_cycles(200);
      write_register(ADDR_CTRL, 32'h1);
      write = new(1, ADDR_COUNTER0 + 12'h10, 0);
      read = new(0, ADDR_CTRL);
      axi.post(write);
      axi.post(read);
      ports.wait_cycles(2 + random_below(3));
      spills_before = l2.spills_taken;
      assert_axi_reset(random_below(2), first);
      ports.wait_cycles(4);
      release_axi_reset(random_below(2), after);
      spills_during = l2.spills_taken - spills_before;
      ports.wait_cycles(100);
      stop_traffic();
      snoop.stream = 0;
      axi_percent = 5;
      wait_quiet();
      for (int i = 0; i < 4; i++) begin
        bit [31:0] value;
        read_register(i == 0 ? ADDR_CTRL : ADDR_COUNTER0 + 12'(4 * i), value);
      end
      write_register(ADDR_CTRL, 32'h3);
      wait_quiet();
      void'(report.end_case(spills_during > 0 && write.finished() && read.finished(),
                            $sformatf("AXI reset %0d to %0d, %0d spills meanwhile", first, after - 1, spills_during)));
    endtask

    task automatic axi_first_cycle();
      axi_item read;
      axi_item write;
      longint first;
      longint after;
      report.begin_case("first_cycle_access");
      assert_axi_reset(0, first);
      ports.wait_cycles(3);
      release_axi_reset(1, after);
      read = new(0, ADDR_SEED1);
      read.not_before = after;
      write = new(1, ADDR_SEED1, 32'h0BAD_CAFE);
      write.not_before = after;
      axi.post(read);
      axi.post(write);
      axi.wait_item(read);
      axi.wait_item(write);
      clean_up();
      wait_quiet();
      void'(report.end_case(read.taken == after + 2 && write.taken == after + 4 && read.resp == RESP_OKAY
                            && write.resp == RESP_OKAY,
                            $sformatf("A' = %0d: read edge %0d, write edge %0d", after, read.taken, write.taken)));
    endtask

    task automatic run_axi_reset();
      axi_reset_mid_traffic();
      axi_first_cycle();
    endtask

    task automatic run_random();
      mixed_traffic("random_traffic", 16000, 4);
    endtask

  endclass

endpackage
