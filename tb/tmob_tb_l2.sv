// L2 side of the bench: spills, commits, aborts and the drain ready policy
package tmob_tb_l2_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import tmob_tb_pkg::*;
  import tmob_tb_log_pkg::*;

  class spill_item;
    bit         thread;
    line_t      addr;
    bit [511:0] data;
    bit [63:0]  ecc;
    bit [63:0]  tag_flip;
    bit [63:0]  data_flip;
    bit [63:0]  check_flip;
    longint     not_before = -1;
    longint     accepted = -1;

    function new(bit thread, line_t addr);
      this.thread = thread;
      this.addr = addr;
      data = random_line_data();
      ecc = line_ecc(data);
      tag_flip = '0;
      data_flip = '0;
      check_flip = '0;
    endfunction
  endclass

  class commit_item;
    bit      thread;
    longint  not_before = -1;
    longint  accepted = -1;
    longint  done = -1;
    bit      fail = 0;
    int      lines = 0;
    longint  first_handshake = -1;
    longint  last_handshake = -1;

    function new(bit thread);
      this.thread = thread;
    endfunction
  endclass

  typedef enum {DRAIN_READY, DRAIN_HOLD, DRAIN_RANDOM} drain_mode_e;

  typedef struct {
    longint     cycle;
    bit         thread;
    line_t      addr;
    bit         last;
    bit         poison;
    bit         addr_error;
    bit [511:0] data;
    bit [63:0]  ecc;
  } drained_t;

  class tmob_l2_driver;
    virtual tmob_tb_ports ports;
    tmob_report report;

    spill_item   spills[$];
    spill_item   flipping[$];
    commit_item  commits[$];
    commit_item  running;
    bit          abort_request = 0;
    bit          abort_thread = 0;
    longint      abort_at = -1;
    longint      abort_taken = -1;

    drain_mode_e drain_mode = DRAIN_READY;
    int          drain_percent = 70;
    longint      drain_release = -1;
    drained_t    drained[$];
    longint      spill_cycles[$];
    longint      spills_taken = 0;
    longint      done_pulses = 0;

    function new(virtual tmob_tb_ports ports, tmob_report report);
      this.ports = ports;
      this.report = report;
    endfunction

    function bit spill_due(longint n);
      if (spills.size() == 0)
        return 0;
      return spills[0].not_before <= n;
    endfunction

    function bit commit_due(longint n);
      if (commits.size() == 0)
        return 0;
      return commits[0].not_before <= n;
    endfunction

    // Drive point
    function void drive();
      longint n = ports.cycle;
      bit [63:0] tag_mask = '0;
      bit [63:0] data_mask = '0;
      bit [63:0] check_mask = '0;
      spill_item kept[$];

      if (spill_due(n)) begin
        ports.l2_spill_valid = 1'b1;
        ports.l2_spill_thread = spills[0].thread;
        ports.l2_spill_addr = spills[0].addr;
        ports.l2_spill_data = spills[0].data;
        ports.l2_spill_ecc = spills[0].ecc;
      end else begin
        ports.l2_spill_valid = 1'b0;
      end

      if (commit_due(n)) begin
        ports.l2_commit_valid = 1'b1;
        ports.l2_commit_thread = commits[0].thread;
      end else begin
        ports.l2_commit_valid = 1'b0;
      end

      ports.l2_abort_valid = 1'b0;
      if (abort_request && abort_at <= n) begin
        ports.l2_abort_valid = 1'b1;
        ports.l2_abort_thread = abort_thread;
        abort_taken = n;
        abort_request = 0;
      end

      case (drain_mode)
        DRAIN_READY: ports.l2_drain_ready = 1'b1;
        DRAIN_HOLD: ports.l2_drain_ready = drain_release >= 0 && n >= drain_release;
        default: ports.l2_drain_ready = chance(drain_percent);
      endcase

      // Error hooks cover the write edges that end P2 and the cycle
      // after, so they work whichever of the two the write uses.
      foreach (flipping[i]) begin
        if (n >= flipping[i].accepted + 2 && n < flipping[i].accepted + 4) begin
          tag_mask |= flipping[i].tag_flip;
          data_mask |= flipping[i].data_flip;
          check_mask |= flipping[i].check_flip;
        end
        if (n < flipping[i].accepted + 4)
          kept.push_back(flipping[i]);
      end
      flipping = kept;
      tag_write_flip = tag_mask;
      data_write_flip = data_mask;
      check_write_flip = check_mask;
    endfunction

    // Observe point
    function void observe();
      longint n = ports.cycle;
      drained_t line;
      spill_item spill;

      if (ports.l2_spill_valid && ports.l2_spill_ready === 1'b1) begin
        spill = spills.pop_front();
        spill.accepted = n;
        spill_cycles.push_back(n);
        spills_taken++;
        if ((spill.tag_flip | spill.data_flip | spill.check_flip) != 0)
          flipping.push_back(spill);
      end

      if (ports.l2_drain_valid === 1'b1 && ports.l2_drain_ready) begin
        line.cycle = n;
        line.thread = ports.l2_drain_thread;
        line.addr = ports.l2_drain_addr;
        line.last = ports.l2_drain_last;
        line.poison = ports.l2_drain_poison;
        line.addr_error = ports.l2_drain_addr_error;
        line.data = ports.l2_drain_data;
        line.ecc = ports.l2_drain_ecc;
        drained.push_back(line);
        if (running != null) begin
          running.lines++;
          if (running.first_handshake < 0)
            running.first_handshake = n;
          running.last_handshake = n;
        end
      end

      // The done pulse first, since the next commit can be taken in its cycle
      if (ports.l2_commit_done === 1'b1) begin
        done_pulses++;
        if (running != null) begin
          running.done = n;
          running.fail = ports.l2_commit_fail;
          running = null;
        end
      end

      if (ports.l2_commit_valid && ports.l2_commit_ready === 1'b1) begin
        running = commits.pop_front();
        running.accepted = n;
      end
    endfunction

    task automatic run();
      forever begin
        ports.wait_drive();
        drive();
        #(ports.observe_ns - ports.drive_ns);
        observe();
      end
    endtask

    // A core reset ends the commit without a done pulse.
    function void forget_commit();
      running = null;
    endfunction

    function void post_spill(spill_item spill);
      spills.push_back(spill);
    endfunction

    task automatic wait_spill(spill_item spill);
      while (spill.accepted < 0)
        ports.wait_sync();
    endtask

    task automatic spill(spill_item spill);
      post_spill(spill);
      wait_spill(spill);
    endtask

    task automatic spill_line(bit thread, line_t addr, output spill_item spill);
      spill = new(thread, addr);
      post_spill(spill);
      wait_spill(spill);
    endtask

    task automatic wait_spills_taken();
      while (spills.size() != 0)
        ports.wait_sync();
    endtask

    function void post_commit(commit_item commit);
      commits.push_back(commit);
    endfunction

    task automatic wait_commit(commit_item commit, int limit = 4000);
      for (int i = 0; i < limit && commit.done < 0; i++)
        ports.wait_sync();
      if (commit.done < 0)
        report.error(ports.cycle, $sformatf("commit of thread %0d not done within %0d cycles", commit.thread, limit));
    endtask

    task automatic commit(bit thread, output commit_item commit);
      commit = new(thread);
      post_commit(commit);
      wait_commit(commit);
    endtask

    // Abort sampled in the given cycle, or at the next drive point
    function void post_abort(bit thread, longint at = -1);
      abort_request = 1;
      abort_thread = thread;
      abort_at = at;
    endfunction

    task automatic abort(bit thread, output longint taken);
      post_abort(thread);
      while (abort_request)
        ports.wait_sync();
      taken = abort_taken;
    endtask

    function longint longest_spill_gap(int from);
      longint gap = 0;
      for (int i = from + 1; i < spill_cycles.size(); i++)
        if (spill_cycles[i] - spill_cycles[i - 1] > gap)
          gap = spill_cycles[i] - spill_cycles[i - 1];
      return gap;
    endfunction
  endclass

endpackage
