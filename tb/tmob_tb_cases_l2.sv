// Directed cases on the L2 ports: ordering, deadlock and the protocol-model traces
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

    // Overflow in P2 and a commit in the cycle of the spill or one, two
    // or three cycles after it
    task automatic overflow_then_commit(string name, int delay, bit thread, int set);
      spill_item spill;
      commit_item commit;
      snoop_item probe;
      longint start;
      report.begin_case(name);
      for (int k = 0; k < 4; k++)
        l2.spill_line(thread, line_at(set, 10 + k), spill);
      start = ports.cycle + 3;
      spill = new(thread, line_at(set, 20));
      spill.not_before = start;
      l2.post_spill(spill);
      commit = new(thread);
      commit.not_before = start + delay;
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
                            && probes[0].accepted == start && probes[0].conflict[0]
                            && probes[1].accepted == start + 1 && probes[1].conflict[0]
                            && probes[2].accepted == start + 2 && probes[2].conflict[0],
                            $sformatf("snoops from %0d answered %b %b %b, drain handshake in %0d", probes[0].accepted,
                                      probes[0].conflict, probes[1].conflict, probes[2].conflict,
                                      l2.drained.size() ? l2.drained[0].cycle : -1)));
    endtask

    // Start of a case on a block without lines and with the counters
    // cleared
    task automatic begin_empty(string name);
      report.begin_case(name);
      clean_up();
      clear_counters();
      l2.drained.delete();
      t0 = ports.cycle + 4;
    endtask

    // Thread 0 drains with the L2 holding it back while thread 1's commit
    // request waits. An abort of thread 1 marks that commit failed, so it
    // ends with a fail and sends neither the old line nor one spilled
    // after the abort.
    task automatic abort_waiting_commit();
      spill_item old;
      spill_item fresh;
      spill_item spill;
      commit_item draining;
      commit_item waiting;
      snoop_item old_probe;
      snoop_item fresh_probe;
      longint abort_at;
      bit waited;
      bit [31:0] errors;
      begin_empty("abort_waiting_commit");
      old = spill_in(1, line_at(94, 1), t0);
      spill = spill_in(0, line_at(92, 1), t0 + 2);
      spill = spill_in(0, line_at(93, 1), t0 + 4);
      l2.drain_mode = DRAIN_HOLD;
      l2.drain_release = -1;
      draining = commit_in(0, t0 + 8);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      waiting = commit_in(1, ports.cycle + 2);
      wait_until(waiting.not_before + 3);
      waited = ports.l2_commit_valid === 1'b1 && ports.l2_commit_thread === 1'b1 && ports.l2_commit_ready === 1'b0;
      abort_at = ports.cycle + 2;
      l2.post_abort(1, abort_at);
      fresh = spill_in(1, line_at(95, 1), abort_at + 2);
      wait_until(abort_at + 8);
      l2.drain_release = ports.cycle + 2;
      l2.wait_commit(draining);
      l2.wait_commit(waiting);
      l2.drain_mode = DRAIN_READY;
      l2.drain_release = -1;
      ports.wait_cycles(2);
      snoop.snoop(old.addr, old_probe);
      snoop.snoop(fresh.addr, fresh_probe);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      wait_quiet();
      void'(report.end_case(waited && l2.abort_taken == abort_at && fresh.accepted == abort_at + 2
                            && !draining.fail && draining.lines == 2 && waiting.accepted == draining.done
                            && waiting.done > 0 && waiting.fail && waiting.lines == 0 && l2.drained.size() == 2
                            && l2.drained[0].thread == 0
                            && l2.drained[1].thread == 0 && old_probe.conflict == 0 && fresh_probe.conflict == 0
                            && errors == 0,
                            $sformatf("request waited %0b, abort %0d, spill %0d, commit of 1 from %0d to %0d fail %0b with %0d lines, answers %b %b, PROTOCOL_ERRORS %0d",
                                      waited, l2.abort_taken, fresh.accepted, waiting.accepted, waiting.done,
                                      waiting.fail, waiting.lines, old_probe.conflict, fresh_probe.conflict, errors)));
    endtask

    // An abort in the cycle before the commit request rises clears the
    // thread, and the commit that follows ends without fail and without
    // lines.
    task automatic abort_before_commit_request();
      spill_item spill;
      commit_item commit;
      bit valid_at_abort;
      bit [31:0] errors;
      begin_empty("abort_before_commit_request");
      spill = spill_in(0, line_at(96, 1), t0);
      spill = spill_in(0, line_at(97, 1), t0 + 2);
      l2.post_abort(0, t0 + 6);
      commit = commit_in(0, t0 + 7);
      wait_until(t0 + 6);
      valid_at_abort = ports.l2_commit_valid;
      l2.wait_commit(commit);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      wait_quiet();
      void'(report.end_case(!valid_at_abort && l2.abort_taken == t0 + 6 && commit.accepted == t0 + 7
                            && commit.done > 0 && !commit.fail && commit.lines == 0 && errors == 0,
                            $sformatf("abort %0d, commit %0d, fail %0b, %0d lines, PROTOCOL_ERRORS %0d",
                                      l2.abort_taken, commit.accepted, commit.fail, commit.lines, errors)));
    endtask

    // An abort in the cycle after the commit handshake is ignored and
    // counted, and the commit sends every line.
    task automatic abort_after_commit_cycle();
      spill_item spill;
      commit_item commit;
      bit [31:0] errors;
      begin_empty("abort_after_commit_cycle");
      spill = spill_in(0, line_at(98, 1), t0);
      spill = spill_in(0, line_at(99, 1), t0 + 2);
      commit = commit_in(0, t0 + 6);
      l2.post_abort(0, t0 + 7);
      l2.wait_commit(commit);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      wait_quiet();
      void'(report.end_case(commit.accepted == t0 + 6 && l2.abort_taken == t0 + 7 && !commit.fail
                            && commit.lines == 2 && errors == 1,
                            $sformatf("commit %0d, abort %0d, fail %0b, %0d lines, PROTOCOL_ERRORS %0d",
                                      commit.accepted, l2.abort_taken, commit.fail, commit.lines, errors)));
    endtask

    // A spill of the committing thread while the commit's last line waits
    // on the drain port is a protocol error. The waiting line stays present,
    // so a snoop of it taken after that spill's P2 answers conflict.
    task automatic respill_while_last_line_held();
      spill_item first;
      spill_item again;
      snoop_item probe;
      commit_item commit;
      longint offered;
      bit [31:0] errors;
      begin_empty("respill_while_last_line_held");
      first = spill_in(0, line_at(100, 1), t0);
      l2.drain_mode = DRAIN_HOLD;
      l2.drain_release = -1;
      commit = commit_in(0, t0 + 2);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      offered = ports.cycle;
      again = spill_in(0, line_at(101, 1), offered + 2);
      probe = snoop_in(first.addr, offered + 6);
      l2.drain_release = offered + 12;
      l2.wait_commit(commit);
      snoop.wait_answer(probe);
      l2.drain_mode = DRAIN_READY;
      l2.drain_release = -1;
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      wait_quiet();
      void'(report.end_case(again.accepted == offered + 2 && probe.accepted == offered + 6
                            && probe.conflict == 2'b01 && drained_one(first.addr, first.data)
                            && l2.drained[0].cycle == offered + 12 && commit.done == offered + 13
                            && !commit.fail && errors == 1,
                            $sformatf("line offered %0d, spill %0d, snoop %0d answered %b, %0d lines, done %0d, PROTOCOL_ERRORS %0d",
                                      offered, again.accepted, probe.accepted, probe.conflict, l2.drained.size(),
                                      commit.done, errors)));
    endtask

    task automatic run_ordering();
      spill_with_commit("spill_with_commit_below", 40, 3);
      spill_with_commit("spill_with_commit_above", 3, 40);
      spill_with_abort("spill_with_abort_below", 41, 4);
      spill_with_abort("spill_with_abort_above", 4, 41);
      overflow_then_commit("overflow_then_commit_1", 1, 1, 60);
      overflow_then_commit("overflow_then_commit_2", 2, 0, 61);
      overflow_then_commit("overflow_then_commit_3", 3, 1, 62);
      overflow_then_commit("overflow_in_commit_cycle", 0, 0, 63);
      snoop_meets_spill("snoop_meets_spill_p1", 1, 70);
      snoop_meets_spill("snoop_meets_spill_p2", 0, 71);
      respill_same_line();
      snoop_drain_same_cycle();
      abort_waiting_commit();
      abort_before_commit_request();
      abort_after_commit_cycle();
      respill_while_last_line_held();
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

    // Protocol-model traces. Each case starts on a block just out of a
    // core reset, in cycle t0, with X and Y two lines of one set whose
    // signature bits do not cover each other.
    line_t  trace_x;
    line_t  trace_y;
    longint t0;

    function bit covers(line_t a, line_t b);
      for (int bank = 0; bank < 4; bank++)
        if (bank_index(SEED_RESET[bank], a) != bank_index(SEED_RESET[bank], b))
          return 0;
      return 1;
    endfunction

    task automatic trace_start(string name);
      longint first;
      longint after;
      report.begin_case(name);
      core_reset(4, 0, first, after);
      ports.wait_cycles(4);
      trace_x = line_at(20, 1);
      for (int tag = 2; tag < 100; tag++) begin
        trace_y = line_at(20, tag);
        if (!covers(trace_x, trace_y) && !covers(trace_y, trace_x))
          break;
      end
      l2.drained.delete();
      t0 = ports.cycle + 4;
    endtask

    function spill_item spill_in(bit thread, line_t addr, longint cycle);
      spill_item spill;
      spill = new(thread, addr);
      spill.not_before = cycle;
      l2.post_spill(spill);
      return spill;
    endfunction

    function commit_item commit_in(bit thread, longint cycle);
      commit_item commit;
      commit = new(thread);
      commit.not_before = cycle;
      l2.post_commit(commit);
      return commit;
    endfunction

    function snoop_item snoop_in(line_t addr, longint cycle);
      snoop_item probe;
      probe = new(addr);
      probe.not_before = cycle;
      snoop.post(probe);
      return probe;
    endfunction

    task automatic wait_until(longint cycle);
      while (ports.cycle < cycle)
        ports.wait_sync();
    endtask

    // The one drained line, with its address, data and last bit
    function bit drained_one(line_t addr, bit [511:0] data);
      if (l2.drained.size() != 1)
        return 0;
      return l2.drained[0].addr == addr && l2.drained[0].data == data && l2.drained[0].last
             && l2.drained[0].thread == 0;
    endfunction

    task automatic trace_end(bit reached, string why);
      wait_quiet();
      void'(report.end_case(reached, why));
    endtask

    // The abort takes effect in the handshake cycle and fails the commit,
    // which then sends no line.
    task automatic abort_in_commit_cycle();
      spill_item spill;
      commit_item commit;
      snoop_item probe;
      bit [31:0] errors;
      trace_start("abort_in_commit_cycle");
      spill = spill_in(0, trace_x, t0);
      spill = spill_in(0, trace_y, t0 + 2);
      commit = commit_in(0, t0 + 6);
      l2.post_abort(0, t0 + 6);
      l2.wait_commit(commit);
      ports.wait_cycles(4);
      snoop.snoop(trace_x, probe);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      trace_end(l2.abort_taken == t0 + 6 && commit.accepted == t0 + 6 && commit.lines == 0 && commit.fail
                && commit.done <= t0 + 12 && probe.conflict == 0 && errors == 0,
                $sformatf("abort in %0d, commit in %0d, done %0d, fail %0b, %0d lines, answer %b, PROTOCOL_ERRORS %0d",
                          l2.abort_taken, commit.accepted, commit.done, commit.fail, commit.lines, probe.conflict,
                          errors));
    endtask

    task automatic spill_in_commit_cycle();
      spill_item spill;
      commit_item commit;
      snoop_item probe;
      bit [31:0] errors;
      trace_start("spill_in_commit_cycle");
      spill = spill_in(0, trace_x, t0);
      commit = commit_in(0, t0);
      probe = snoop_in(trace_x, t0 + 1);
      l2.wait_commit(commit);
      snoop.wait_answer(probe);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      trace_end(spill.accepted == t0 && commit.accepted == t0 && probe.accepted == t0 + 1
                && probe.answered == t0 + 6 && probe.conflict == 2'b01 && drained_one(trace_x, spill.data)
                && l2.drained[0].cycle >= t0 + 7 && commit.done == l2.drained[0].cycle + 1 && !commit.fail
                && errors == 0,
                $sformatf("spill %0d, commit %0d, answer %b in %0d, %0d lines, done %0d, PROTOCOL_ERRORS %0d",
                          spill.accepted, commit.accepted, probe.conflict, probe.answered, l2.drained.size(),
                          commit.done, errors));
    endtask

    task automatic respill_in_commit_cycle();
      spill_item first;
      spill_item again;
      commit_item commit;
      bit [31:0] errors;
      bit [31:0] drops;
      trace_start("respill_in_commit_cycle");
      first = spill_in(0, trace_x, t0);
      again = spill_in(0, trace_x, t0 + 2);
      commit = commit_in(0, t0 + 2);
      l2.wait_commit(commit);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      read_register(ADDR_COUNTER0 + 12'h10, drops);
      trace_end(first.accepted == t0 && again.accepted == t0 + 2 && commit.accepted == t0 + 2
                && drained_one(trace_x, again.data) && commit.done == l2.drained[0].cycle + 1 && !commit.fail
                && errors == 0 && drops == 0,
                $sformatf("%0d lines, done %0d, PROTOCOL_ERRORS %0d, OVERFLOW_DROPS %0d", l2.drained.size(),
                          commit.done, errors, drops));
    endtask

    task automatic dropped_spill_presence();
      spill_item kept;
      spill_item other;
      spill_item dropped;
      snoop_item early;
      snoop_item late;
      snoop_item after;
      commit_item commit;
      bit overflow_before;
      bit overflow_set;
      bit [31:0] drops;
      trace_start("dropped_spill_presence");
      kept = spill_in(0, trace_y, t0);
      other = spill_in(1, trace_x, t0 + 2);
      early = snoop_in(trace_x, t0 + 3);
      dropped = spill_in(0, trace_x, t0 + 4);
      late = snoop_in(trace_x, t0 + 5);
      commit = commit_in(0, t0 + 8);
      wait_until(t0 + 6);
      overflow_before = ports.l2_overflow[0];
      wait_until(t0 + 7);
      overflow_set = ports.l2_overflow[0];
      l2.wait_commit(commit);
      snoop.snoop(trace_y, after);
      read_register(ADDR_COUNTER0 + 12'h10, drops);
      trace_end(kept.accepted == t0 && other.accepted == t0 + 2 && dropped.accepted == t0 + 4
                && commit.accepted == t0 + 8 && !overflow_before && overflow_set
                && early.answered == t0 + 8 && early.conflict == 2'b11
                && late.answered == t0 + 10 && late.conflict == 2'b10
                && commit.fail && commit.lines == 0 && after.conflict == 2'b00 && drops == 1,
                $sformatf("overflow %0b then %0b, answers %b %b, fail %0b, %0d lines, answer for Y %b, OVERFLOW_DROPS %0d",
                          overflow_before, overflow_set, early.conflict, late.conflict, commit.fail,
                          commit.lines, after.conflict, drops));
    endtask

    // The abort in the spill's P2 is sampled in the first snoop's S2, which
    // takes the spill out of that snoop's in-flight compare.
    task automatic abort_in_spill_s2();
      spill_item spill;
      snoop_item early;
      snoop_item late;
      commit_item commit;
      bit [31:0] errors;
      trace_start("abort_in_spill_s2");
      spill = spill_in(0, trace_x, t0);
      early = snoop_in(trace_x, t0);
      l2.post_abort(0, t0 + 2);
      late = snoop_in(trace_x, t0 + 4);
      commit = commit_in(0, t0 + 5);
      l2.wait_commit(commit);
      snoop.wait_answer(late);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      trace_end(spill.accepted == t0 && early.accepted == t0 && l2.abort_taken == t0 + 2
                && early.answered == t0 + 5 && early.conflict == 2'b00
                && late.accepted == t0 + 4 && late.conflict == 2'b00 && commit.accepted == t0 + 5
                && !commit.fail && commit.lines == 0 && errors == 0,
                $sformatf("answers %b %b, fail %0b, %0d lines, PROTOCOL_ERRORS %0d", early.conflict,
                          late.conflict, commit.fail, commit.lines, errors));
    endtask

    task automatic spill_in_done_cycle();
      spill_item first;
      spill_item next;
      snoop_item probe;
      commit_item commit;
      commit_item again;
      longint handshake;
      bit [31:0] errors;
      trace_start("spill_in_done_cycle");
      first = spill_in(0, trace_x, t0);
      commit = commit_in(0, t0 + 2);
      for (int i = 0; i < 60 && l2.drained.size() == 0; i++)
        ports.wait_sync();
      handshake = l2.drained.size() ? l2.drained[0].cycle : -10;
      next = spill_in(0, trace_y, handshake + 1);
      probe = snoop_in(trace_y, handshake + 2);
      again = commit_in(0, handshake + 4);
      l2.wait_commit(again);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      trace_end(commit.done == handshake + 1 && next.accepted == handshake + 1 && probe.accepted == handshake + 2
                && probe.answered == handshake + 7 && probe.conflict == 2'b01 && again.accepted == handshake + 4
                && l2.drained.size() == 2 && l2.drained[0].last && l2.drained[1].addr == trace_y
                && l2.drained[1].last && !commit.fail && !again.fail && errors == 0,
                $sformatf("done %0d, spill %0d, answer %b, %0d lines, PROTOCOL_ERRORS %0d", commit.done,
                          next.accepted, probe.conflict, l2.drained.size(), errors));
    endtask

    task automatic respill_before_commit();
      spill_item first;
      spill_item again;
      commit_item commit;
      bit [31:0] drops;
      trace_start("respill_before_commit");
      first = spill_in(0, trace_x, t0);
      again = spill_in(0, trace_x, t0 + 2);
      commit = commit_in(0, t0 + 3);
      l2.wait_commit(commit);
      read_register(ADDR_COUNTER0 + 12'h10, drops);
      trace_end(first.accepted == t0 && again.accepted == t0 + 2 && commit.accepted == t0 + 3
                && drained_one(trace_x, again.data) && !commit.fail && drops == 0,
                $sformatf("%0d lines, fail %0b, OVERFLOW_DROPS %0d", l2.drained.size(), commit.fail, drops));
    endtask

    task automatic respill_after_abort();
      spill_item first;
      spill_item again;
      snoop_item probe_before;
      snoop_item probe_after;
      commit_item commit;
      trace_start("respill_after_abort");
      first = spill_in(0, trace_x, t0);
      probe_before = snoop_in(trace_x, t0 + 3);
      l2.post_abort(0, t0 + 4);
      again = spill_in(0, trace_x, t0 + 5);
      probe_after = snoop_in(trace_x, t0 + 6);
      commit = commit_in(0, t0 + 12);
      l2.wait_commit(commit);
      trace_end(l2.abort_taken == t0 + 4 && again.accepted == t0 + 5 && probe_before.answered == t0 + 8
                && probe_before.conflict == 2'b00 && probe_after.answered == t0 + 11 && probe_after.conflict == 2'b01
                && commit.accepted == t0 + 12 && drained_one(trace_x, again.data) && !commit.fail,
                $sformatf("answers %b %b, %0d lines, fail %0b", probe_before.conflict, probe_after.conflict,
                          l2.drained.size(), commit.fail));
    endtask

    task automatic abort_cycle_before_commit();
      spill_item old;
      spill_item fresh;
      commit_item commit;
      bit [31:0] errors;
      trace_start("abort_cycle_before_commit");
      old = spill_in(0, trace_x, t0);
      l2.post_abort(0, t0 + 4);
      commit = commit_in(0, t0 + 5);
      fresh = spill_in(0, trace_y, t0 + 5);
      l2.wait_commit(commit);
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      trace_end(l2.abort_taken == t0 + 4 && commit.accepted == t0 + 5 && fresh.accepted == t0 + 5
                && drained_one(trace_y, fresh.data) && commit.done == l2.drained[0].cycle + 1 && !commit.fail
                && errors == 0,
                $sformatf("abort %0d, commit %0d, spill %0d, %0d lines, PROTOCOL_ERRORS %0d", l2.abort_taken,
                          commit.accepted, fresh.accepted, l2.drained.size(), errors));
    endtask

    task automatic drain_first_line();
      spill_item first;
      spill_item second;
      commit_item commit;
      longint handshake;
      trace_start("drain_first_line");
      first = spill_in(0, trace_x, t0);
      second = spill_in(0, trace_y, t0 + 2);
      commit = commit_in(0, t0 + 4);
      l2.wait_commit(commit);
      handshake = l2.drained.size() ? l2.drained[0].cycle : -10;
      trace_end(commit.accepted == t0 + 4 && l2.drained.size() == 2 && l2.drained[0].addr == trace_x
                && !l2.drained[0].last && handshake >= t0 + 9 && handshake <= t0 + 14
                && l2.drained[1].addr == trace_y && l2.drained[1].last && l2.drained[1].cycle == handshake + 1
                && commit.done == handshake + 2 && !commit.fail,
                $sformatf("first line taken %0d cycles after the commit, %0d lines, done %0d", handshake - t0 - 4,
                          l2.drained.size(), commit.done));
    endtask

    // T0 spills X again while the L2 holds X back on the drain port. P2
    // drops that spill as a protocol error, and the snoop taken in X's
    // handshake cycle still answers conflict from the drained result.
    task automatic respill_while_drain_held();
      spill_item first;
      spill_item again;
      snoop_item probe;
      commit_item commit;
      longint offered;
      bit [31:0] errors;
      trace_start("respill_while_drain_held");
      first = spill_in(0, trace_x, t0);
      l2.drain_mode = DRAIN_HOLD;
      l2.drain_release = -1;
      commit = commit_in(0, t0 + 2);
      for (int i = 0; i < 40 && ports.l2_drain_valid !== 1'b1; i++)
        ports.wait_sync();
      offered = ports.cycle;
      again = spill_in(0, trace_x, offered + 2);
      probe = snoop_in(trace_x, offered + 3);
      l2.drain_release = offered + 3;
      l2.wait_commit(commit);
      snoop.wait_answer(probe);
      l2.drain_mode = DRAIN_READY;
      l2.drain_release = -1;
      read_register(ADDR_COUNTER0 + 12'h14, errors);
      trace_end(commit.accepted == t0 + 2 && again.accepted == offered + 2 && probe.accepted == offered + 3
                && drained_one(trace_x, first.data) && l2.drained[0].cycle == offered + 3
                && probe.answered == offered + 8 && probe.conflict == 2'b01
                && commit.done == offered + 4 && !commit.fail && errors == 1,
                $sformatf("line offered %0d, spill %0d, snoop %0d answered %b in %0d, %0d lines, done %0d, PROTOCOL_ERRORS %0d",
                          offered, again.accepted, probe.accepted, probe.conflict, probe.answered,
                          l2.drained.size(), commit.done, errors));
    endtask

    task automatic run_model_traces();
      abort_in_commit_cycle();
      spill_in_commit_cycle();
      respill_in_commit_cycle();
      dropped_spill_presence();
      abort_in_spill_s2();
      spill_in_done_cycle();
      respill_before_commit();
      respill_after_abort();
      abort_cycle_before_commit();
      drain_first_line();
      respill_while_drain_held();
    endtask

  endclass

endpackage
