// Scoreboard of the L2 ports: spills, commits, aborts, drained lines, overflow and core reset
package tmob_tb_l2_check_pkg;
  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;

  typedef struct {
    bit         taken;
    bit         thread;
    line_t      addr;
    bit [511:0] data;
    bit [63:0]  ecc;
    bit         protocol;
    bit         dropped;
  } spill_record_t;

  // Line taken on the drain port: its spilled address and the address sent
  typedef struct {
    bit         taken;
    bit         thread;
    line_t      line;
    line_t      sent;
    bit         addr_error;
  } drain_record_t;

  class tmob_l2_check;
    localparam int HISTORY = 64;
    localparam int STALL_LIMIT = 64;

    tmob_ref    model;
    tmob_log    log;
    tmob_report report;

    // Per-cycle history for the snoop checker
    spill_record_t spills[HISTORY];
    bit         abort_taken[HISTORY];
    bit         abort_thread[HISTORY];
    bit         commit_busy[HISTORY];
    drain_record_t drains[HISTORY];

    // Commit in progress
    bit         commit_on = 0;
    bit         commit_on_start = 0;
    bit         commit_thread = 0;
    bit         commit_marked = 0;
    bit         abort_marked[2];
    longint     commit_cycle = 0;
    bit         drained_last = 0;
    longint     last_handshake = 0;
    int         stalled = 0;
    bit [31:0]  ctrl_before = '0;
    bit         switch_candidate = 0;
    bit         reset_seen = 0;
    longint     drained_lines = 0;
    bit         trace = 0;

    function new(tmob_ref model, tmob_log log, tmob_report report);
      this.model = model;
      this.log = log;
      this.report = report;
      forget();
      ctrl_before = model.ctrl;
      reset_seen = 0;
      drained_lines = 0;
    endfunction

    function void forget();
      foreach (spills[i]) begin
        spills[i].taken = 0;
        abort_taken[i] = 0;
        commit_busy[i] = 0;
        drains[i].taken = 0;
      end
      commit_on = 0;
      commit_on_start = 0;
      commit_marked = 0;
      abort_marked[0] = 0;
      abort_marked[1] = 0;
      drained_last = 0;
      stalled = 0;
    endfunction

    function spill_record_t spill_at(longint cycle);
      spill_record_t none;
      none.taken = 0;
      if (cycle < 0)
        return none;
      return spills[cycle % HISTORY];
    endfunction

    // Drained result of a snoop: a line of the thread with its address
    // taken in the cycle. With an uncorrectable tag the block knows only
    // the address it sent, so either answer is accepted.
    function void drained_at(longint cycle, bit thread, line_t addr, output bit sure, output bit maybe);
      drain_record_t drain;
      sure = 0;
      maybe = 0;
      if (cycle < 0)
        return;
      drain = drains[cycle % HISTORY];
      if (!drain.taken || drain.thread != thread)
        return;
      if (drain.addr_error)
        maybe = drain.line == addr || drain.sent == addr;
      else
        sure = drain.line == addr;
    endfunction

    // Effective abort of a thread sampled in the cycle
    function bit aborted_at(longint cycle, bit thread);
      if (cycle < 0)
        return 0;
      return abort_taken[cycle % HISTORY] && abort_thread[cycle % HISTORY] == thread;
    endfunction

    // Outputs during a core reset, from its first cycle on
    function void check_reset_outputs(longint n, port_sample_t s);
      if (s.spill_ready || s.commit_ready || s.snoop_ready)
        report.error(n, $sformatf("ready high in core reset (spill %0b commit %0b snoop %0b)",
                                  s.spill_ready, s.commit_ready, s.snoop_ready));
      if (n > 1)
        if (s.drain_valid || s.rsp_valid || s.commit_done || s.overflow != 0)
          report.error(n, $sformatf("output high in core reset (drain %0b snoop response %0b done %0b overflow %b)",
                                    s.drain_valid, s.rsp_valid, s.commit_done, s.overflow));
    endfunction

    // Phase 1: outputs of cycle n against the state at its start
    function void check(longint n);
      port_sample_t s = log.at(n);
      port_sample_t previous = log.at(n - 1);
      bit drain_held;

      commit_on_start = commit_on;
      commit_busy[n % HISTORY] = commit_on || (s.commit_valid && s.commit_ready);
      if (log.core_reset(n)) begin
        if (reset_seen)
          check_reset_outputs(n, s);
        return;
      end
      reset_seen = 1;

      if (s.unknown)
        report.error(n, {"unknown value on", s.unknown_ports});

      if (s.overflow != {model.overflow[1], model.overflow[0]})
        report.error(n, $sformatf("l2_overflow %b, expected %b", s.overflow, {model.overflow[1], model.overflow[0]}));
      if (s.commit_ready && commit_on)
        report.error(n, "l2_commit_ready high during a commit");
      if (!s.commit_ready && !commit_on)
        report.error(n, "l2_commit_ready low with no commit active");
      if (!s.snoop_ready)
        report.error(n, "snoop_req_ready low out of reset");
      if (s.commit_fail && !s.commit_done)
        report.error(n, "l2_commit_fail without l2_commit_done");

      // Spill acceptance rules
      drain_held = previous.drain_valid && !previous.drain_ready && !log.core_reset(n - 1);
      if (s.spill_ready) begin
        if (!ctrl_before[0])
          report.error(n, "l2_spill_ready high with SPILL_EN clear");
        if (spill_at(n - 1).taken)
          report.error(n, "l2_spill_ready high in the P1 cycle of a spill");
        if (commit_on && !drain_held)
          report.error(n, "l2_spill_ready high during a commit that the L2 is not holding back");
      end

      // Drain port protocol
      if (s.drain_valid) begin
        if (!commit_on)
          report.error(n, "l2_drain_valid without an active commit");
        else if (s.drain_thread != commit_thread)
          report.error(n, $sformatf("l2_drain_thread %0d during the commit of thread %0d", s.drain_thread, commit_thread));
      end
      if (drain_held && !log.core_reset(n)) begin
        if (!s.drain_valid)
          report.error(n, "l2_drain_valid fell before the handshake");
        else if (s.drain_addr != previous.drain_addr || s.drain_data != previous.drain_data
                 || s.drain_ecc != previous.drain_ecc || s.drain_last != previous.drain_last
                 || s.drain_poison != previous.drain_poison || s.drain_addr_error != previous.drain_addr_error
                 || s.drain_thread != previous.drain_thread)
          report.error(n, "drain payload changed before the handshake");
      end

      // Progress of an active commit
      if (commit_on && s.drain_ready && !(s.drain_valid && s.drain_ready)) begin
        stalled++;
        if (stalled == STALL_LIMIT)
          report.error(n, $sformatf("commit of thread %0d taken in cycle %0d makes no progress", commit_thread, commit_cycle));
      end else begin
        stalled = 0;
      end

      // Seed switch window: pending seeds, empty signatures, no spill
      // in P0 to P2 and the spill port closed.
      switch_candidate = model.seed_pending && model.signature_empty(0) && model.signature_empty(1)
                         && !s.spill_ready && !spill_at(n - 1).taken && !spill_at(n - 2).taken;
    endfunction

    function void check_drained_line(longint n, port_sample_t s);
      int entry;
      drain_line_t line;
      entry = model.next_drain(commit_thread);
      if (!commit_on) begin
        report.error(n, "drain handshake without a commit");
        return;
      end
      if (model.overflow[commit_thread])
        report.error(n, $sformatf("thread %0d drains with l2_overflow set, the commit must fail", commit_thread));
      if (commit_marked)
        report.error(n, $sformatf("thread %0d drains in a commit that an abort marked failed", commit_thread));
      if (entry < 0) begin
        report.error(n, $sformatf("drained line %h of thread %0d is not in the model", s.drain_addr, commit_thread));
        return;
      end
      line = model.drain_expect(entry);
      if (s.drain_addr != line.line)
        report.error(n, $sformatf("drained address %h, expected %h (entry %0d)", s.drain_addr, line.line, entry));
      if (s.drain_data != line.data)
        report.error(n, $sformatf("drained data of %h differs from the model (entry %0d)", line.line, entry));
      if (s.drain_ecc != line.ecc)
        report.error(n, $sformatf("drained ecc %h of %h, expected %h", s.drain_ecc, line.line, line.ecc));
      if (s.drain_poison != line.poison)
        report.error(n, $sformatf("drain poison %0b of %h, expected %0b", s.drain_poison, line.line, line.poison));
      if (s.drain_addr_error != line.addr_error)
        report.error(n, $sformatf("drain address error %0b of %h, expected %0b", s.drain_addr_error, line.line,
                                  line.addr_error));
      drains[n % HISTORY].taken = 1;
      drains[n % HISTORY].thread = commit_thread;
      drains[n % HISTORY].line = model.line[entry];
      drains[n % HISTORY].sent = line.line;
      drains[n % HISTORY].addr_error = line.addr_error;
      model.drain_accept(entry, n);
      drained_lines++;
      if (s.drain_last != (model.lines_of(commit_thread) == 0))
        report.error(n, $sformatf("l2_drain_last %0b on %h with %0d lines left", s.drain_last, line.line,
                                  model.lines_of(commit_thread)));
      last_handshake = n;
      if (model.lines_of(commit_thread) == 0) begin
        drained_last = 1;
        model.clear_signature(commit_thread);
      end
    endfunction

    // A done pulse in n + 1 ends the commit at the end of n.
    function void check_done(longint n, port_sample_t next);
      bit done;
      done = next.commit_done && !log.core_reset(n + 1);
      if (drained_last && !done && !log.core_reset(n + 1)) begin
        report.error(n + 1, "no l2_commit_done in the cycle after the last drain handshake");
        commit_on = 0;
        commit_marked = 0;
        drained_last = 0;
        model.commit_active = 0;
      end
      if (!done)
        return;
      if (!commit_on) begin
        report.error(n + 1, "l2_commit_done without an active commit");
        return;
      end
      if (next.done_thread != commit_thread)
        report.error(n + 1, $sformatf("l2_done_thread %0d for a commit of thread %0d", next.done_thread, commit_thread));
      if (drained_last) begin
        if (next.commit_fail)
          report.error(n + 1, "l2_commit_fail after a full drain");
      end else begin
        if (n + 1 - commit_cycle > 7)
          report.error(n + 1, $sformatf("commit without lines ends %0d cycles after its handshake", n + 1 - commit_cycle));
        if (next.commit_fail != (model.overflow[commit_thread] || commit_marked))
          report.error(n + 1, $sformatf("l2_commit_fail %0b with l2_overflow[%0d] = %0b and abort mark %0b",
                                        next.commit_fail, commit_thread, model.overflow[commit_thread],
                                        commit_marked));
        if (!next.commit_fail && model.lines_of(commit_thread) != 0)
          report.error(n + 1, $sformatf("commit of thread %0d ends with %0d lines not drained", commit_thread,
                                        model.lines_of(commit_thread)));
        if (next.commit_fail)
          model.clear_thread(commit_thread);
        else
          model.clear_signature(commit_thread);
      end
      commit_on = 0;
      commit_marked = 0;
      drained_last = 0;
      model.commit_active = 0;
    endfunction

    // Phase 2: state changes at the end of cycle n
    function void update(longint n);
      port_sample_t s = log.at(n);
      spill_record_t spill;
      spill_record_t p2;
      spill_outcome_e outcome;
      int way;
      int distance;
      bit decided;
      bit ignored;
      bit thread;

      ctrl_before = model.ctrl;
      if (log.core_reset(n)) begin
        model.reset();
        forget();
        return;
      end

      drains[n % HISTORY].taken = 0;

      // Spill taken in n
      spill.taken = s.spill_valid && s.spill_ready;
      spill.thread = s.spill_thread;
      spill.addr = s.spill_addr;
      spill.data = s.spill_data;
      spill.ecc = s.spill_ecc;
      spill.protocol = spill.taken && commit_on_start && commit_thread == s.spill_thread;
      spill.dropped = spill.protocol;
      if (spill.taken && model.seed_pending && model.seed_switch_open)
        model.apply_seeds();
      if (spill.protocol)
        model.count_window(PROTOCOL_ERRORS, 1, 1, n + 1, n + 3);
      spills[n % HISTORY] = spill;
      if (trace)
        trace_events(n, s, spill);

      // Abort sampled in n. After the handshake cycle of its thread's
      // commit it is ignored. Otherwise it also marks a commit request of
      // its thread that is valid in n failed, whether the request waits
      // or is taken in n.
      abort_taken[n % HISTORY] = 0;
      if (s.abort_valid) begin
        thread = s.abort_thread;
        ignored = commit_on_start && commit_thread == thread;
        if (ignored) begin
          model.count_window(PROTOCOL_ERRORS, 1, 1, n + 1, n + 2);
        end else begin
          if (s.commit_valid && s.commit_thread == thread)
            abort_marked[thread] = 1;
          abort_taken[n % HISTORY] = 1;
          abort_thread[n % HISTORY] = thread;
          for (longint p = n - 1; p <= n; p++)
            if (spill_at(p).taken && spill_at(p).thread == thread)
              spills[p % HISTORY].dropped = 1;
        end
      end

      // P2 decision from the state at the start of n
      p2 = spill_at(n - 2);
      decided = p2.taken && !p2.dropped;
      if (decided)
        outcome = model.spill_decide(p2.thread, p2.addr, way, distance);

      if (s.drain_valid && s.drain_ready)
        check_drained_line(n, s);

      if (trace && p2.taken)
        $display("TRACE %0d P2 of %h thread %0d: %s way %0d", n, p2.addr, p2.thread,
                 decided ? outcome.name() : "dropped", way);
      if (decided)
        model.spill_apply(p2.thread, p2.addr, p2.data, p2.ecc, outcome, way, distance,
                          s.tag_flip, s.data_flip, s.check_flip, n - 2, n);

      // Abort of n - 1 takes effect
      for (int t = 0; t < 2; t++)
        if (aborted_at(n - 1, t))
          model.clear_thread(t);

      check_done(n, log.at(n + 1));

      if (s.commit_valid && s.commit_ready) begin
        commit_on = 1;
        commit_thread = s.commit_thread;
        commit_marked = abort_marked[s.commit_thread];
        abort_marked[s.commit_thread] = 0;
        commit_cycle = n;
        drained_last = 0;
        model.commit_active = 1;
        model.commit_thread = s.commit_thread;
      end

      if (switch_candidate)
        model.seed_switch_open = 1;
    endfunction

    // Port events, printed with +trace
    function void trace_events(longint n, port_sample_t s, spill_record_t spill);
      if (spill.taken)
        $display("TRACE %0d spill %h thread %0d data %h protocol error %0b", n, spill.addr, spill.thread,
                 spill.data[31:0], spill.protocol);
      if (s.abort_valid)
        $display("TRACE %0d abort thread %0d", n, s.abort_thread);
      if (s.commit_valid && s.commit_ready)
        $display("TRACE %0d commit thread %0d", n, s.commit_thread);
      if (s.commit_done)
        $display("TRACE %0d done thread %0d fail %0b", n, s.done_thread, s.commit_fail);
      if (s.drain_valid && s.drain_ready)
        $display("TRACE %0d drain %h thread %0d data %h last %0b poison %0b address error %0b", n, s.drain_addr,
                 s.drain_thread, s.drain_data[31:0], s.drain_last, s.drain_poison, s.drain_addr_error);
    endfunction

    function void finish(longint n);
      model.end_cycle(n);
    endfunction

  endclass

endpackage
