// Directed cases of the design review on the L2 ports: ordering and deadlock
package tmob_tb_cases_l2_pkg;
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

  class tmob_l2_cases extends tmob_case_steps;

    function new(virtual tmob_tb_ports ports, tmob_report report, tmob_l2_driver l2, tmob_snoop_driver snoop,
                 tmob_axi_master axi, tmob_snoop_check snoop_check, tmob_axi_check axi_check);
      super.new(ports, report, l2, snoop, axi, snoop_check, axi_check);
    endfunction

    // Ordering: a spill in the cycle of its own thread's commit or abort
    task automatic spill_with_commit(string name, int old_set, int new_set);
      spill_item first;
      spill_item second;
      commit_item commit;
      report.begin_case(name);
      l2.spill_line(0, line_at(old_set, 1), first);
      ports.wait_cycles(4);
      second = new(0, line_at(new_set, 1));
      commit = new(0);
      l2.post_spill(second);
      l2.post_commit(commit);
      l2.wait_commit(commit);
      wait_quiet();
      void'(report.end_case(second.accepted == commit.accepted && commit.done > 0 && !commit.fail && commit.lines == 2,
                            $sformatf("spill in %0d, commit in %0d, %0d lines drained", second.accepted,
                                      commit.accepted, commit.lines)));
    endtask

    task automatic spill_with_abort(string name, int old_set, int new_set);
      spill_item first;
      spill_item second;
      commit_item commit;
      snoop_item old_probe;
      snoop_item new_probe;
      report.begin_case(name);
      l2.spill_line(0, line_at(old_set, 2), first);
      ports.wait_cycles(4);
      second = new(0, line_at(new_set, 2));
      l2.post_spill(second);
      l2.post_abort(0);
      l2.wait_spill(second);
      ports.wait_cycles(4);
      snoop.snoop(first.addr, old_probe);
      snoop.snoop(second.addr, new_probe);
      commit_lines(0, commit);
      wait_quiet();
      void'(report.end_case(second.accepted == l2.abort_taken && commit.done > 0 && commit.lines == 0
                            && old_probe.conflict == 0 && new_probe.conflict == 0,
                            $sformatf("spill in %0d, abort in %0d, %0d lines drained after the abort",
                                      second.accepted, l2.abort_taken, commit.lines)));
    endtask

    // Overflow in P2 and a commit one, two or three cycles after the spill
    task automatic overflow_then_commit(string name, int delay, bit thread, int set);
      spill_item spill;
      commit_item commit;
      snoop_item probe;
      report.begin_case(name);
      for (int k = 0; k < 4; k++)
        l2.spill_line(thread, line_at(set, 10 + k), spill);
      l2.spill_line(thread, line_at(set, 20), spill);
      commit = new(thread);
      commit.not_before = spill.accepted + delay;
      l2.post_commit(commit);
      l2.wait_commit(commit);
      ports.wait_cycles(2);
      snoop.snoop(line_at(set, 10), probe);
      wait_quiet();
      void'(report.end_case(commit.accepted == spill.accepted + delay && commit.done > 0 && commit.fail
                            && commit.lines == 0 && probe.conflict == 0,
                            $sformatf("commit %0d cycles after the spill, fail %0b, %0d lines drained",
                                      commit.accepted - spill.accepted, commit.fail, commit.lines)));
    endtask

    // Snoop in S2 while the spill of its line is in P1 (delay 1) or P2 (delay 0)
    task automatic snoop_meets_spill(string name, int delay, int set);
      spill_item spill;
      snoop_item probe;
      longint start;
      report.begin_case(name);
      start = ports.cycle + 3;
      probe = new(line_at(set, 7));
      probe.not_before = start;
      spill = new(0, probe.addr);
      spill.not_before = start + delay;
      snoop.post(probe);
      l2.post_spill(spill);
      snoop.wait_answer(probe);
      clean_up();
      wait_quiet();
      void'(report.end_case(probe.accepted == start && spill.accepted == start + delay && probe.conflict[0],
                            $sformatf("snoop in %0d, spill in %0d, answer %b", probe.accepted, spill.accepted,
                                      probe.conflict)));
    endtask

    task automatic respill_same_line();
      spill_item first;
      spill_item second;
      spill_item other;
      snoop_item probe;
      commit_item commit;
      bit overflow_seen;
      report.begin_case("respill_same_line");
      l2.spill_line(0, line_at(33, 4), first);
      l2.spill_line(0, line_at(33, 5), first);
      l2.spill_line(0, line_at(33, 4), second);
      snoop.snoop(second.addr, probe);
      l2.spill_line(1, second.addr, other);
      ports.wait_cycles(4);
      overflow_seen = ports.l2_overflow[1];
      l2.drained.delete();
      commit_lines(0, commit);
      l2.post_abort(1);
      wait_quiet();
      void'(report.end_case(commit.lines == 2 && overflow_seen && probe.conflict == 2'b01
                            && l2.drained.size() == 2 && l2.drained[0].addr == second.addr
                            && l2.drained[0].data == second.data,
                            $sformatf("%0d lines drained, overflow[1] %0b, answer %b", commit.lines, overflow_seen,
                                      probe.conflict)));
    endtask

    // Snoop whose S3 falls in the cycle of its line's drain handshake
    task automatic snoop_drain_same_cycle();
      spill_item first;
      spill_item second;
      snoop_item probes[3];
      commit_item commit;
      longint start;
      report.begin_case("snoop_drain_same_cycle");
      l2.spill_line(0, line_at(10, 3), first);
      l2.spill_line(0, line_at(30, 3), second);
      l2.drain_mode = DRAIN_HOLD;
      l2.drained.delete();
      commit = new(0);
      l2.post_commit(commit);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      start = ports.cycle + 2;
      for (int i = 0; i < 3; i++) begin
        probes[i] = new(first.addr);
        probes[i].not_before = start + i;
        snoop.post(probes[i]);
      end
      l2.drain_release = start + 3;
      l2.wait_commit(commit);
      l2.drain_mode = DRAIN_READY;
      l2.drain_release = -1;
      wait_quiet();
      void'(report.end_case(l2.drained.size() == 2 && l2.drained[0].cycle == start + 3
                            && probes[0].accepted == start && probes[0].conflict[0],
                            $sformatf("snoop in %0d answered %b, drain handshake in %0d", probes[0].accepted,
                                      probes[0].conflict, l2.drained.size() ? l2.drained[0].cycle : -1)));
    endtask

    task automatic run_ordering();
      spill_with_commit("spill_with_commit_below", 40, 3);
      spill_with_commit("spill_with_commit_above", 3, 40);
      spill_with_abort("spill_with_abort_below", 41, 4);
      spill_with_abort("spill_with_abort_above", 4, 41);
      overflow_then_commit("overflow_then_commit_1", 1, 1, 60);
      overflow_then_commit("overflow_then_commit_2", 2, 0, 61);
      overflow_then_commit("overflow_then_commit_3", 3, 1, 62);
      snoop_meets_spill("snoop_meets_spill_p1", 1, 70);
      snoop_meets_spill("snoop_meets_spill_p2", 0, 71);
      respill_same_line();
      snoop_drain_same_cycle();
    endtask

    // The L2 holds the drain until it has spilled a line of the other
    // thread; a spill and an abort of the committing thread meanwhile
    // are protocol errors.
    task automatic run_deadlock();
      spill_item spill;
      spill_item other;
      spill_item own;
      snoop_item probe;
      commit_item commit;
      bit [31:0] errors;
      report.begin_case("drain_held_for_other_spill");
      clear_counters();
      for (int k = 0; k < 3; k++)
        l2.spill_line(1, line_at(50, k), spill);
      for (int k = 0; k < 3; k++)
        l2.spill_line(0, line_at(5 + k, 9), spill);
      l2.drain_mode = DRAIN_HOLD;
      commit = new(0);
      l2.post_commit(commit);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      ports.wait_cycles(3);
      other = new(1, line_at(50, 3));
      l2.post_spill(other);
      for (int i = 0; i < 200 && other.accepted < 0; i++)
        ports.wait_sync();
      own = new(0, line_at(8, 9));
      l2.post_spill(own);
      for (int i = 0; i < 200 && own.accepted < 0; i++)
        ports.wait_sync();
      l2.post_abort(0);
      ports.wait_cycles(3);
      l2.drain_mode = DRAIN_READY;
      l2.wait_commit(commit);
      ports.wait_cycles(4);
      snoop.snoop(other.addr, probe);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      wait_quiet();
      void'(report.end_case(other.accepted > commit.accepted && other.accepted < commit.done
                            && own.accepted > commit.accepted && commit.done > 0 && !commit.fail
                            && commit.lines == 3 && probe.conflict == 2'b10 && errors == 2,
                            $sformatf("other spill in %0d, commit %0d to %0d, %0d lines, answer %b, protocol errors %0d",
                                      other.accepted, commit.accepted, commit.done, commit.lines, probe.conflict,
                                      errors)));
      clean_up();
    endtask

  endclass

endpackage
