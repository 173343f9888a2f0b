// Scoreboard of the snoop port: one response per request, in order, five cycles later, within the model's bounds
package tmob_tb_snoop_check_pkg;
  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;
  import tmob_tb_l2_check_pkg::*;

  typedef struct {
    longint accepted;
    line_t  addr;
    bit [1:0] sig_hit;
    bit     spill_busy;
    bit     tags_maybe;
    bit     judged;
    bit     late;
    bit [1:0] low;
    bit [1:0] high;
  } snoop_t;

  class tmob_snoop_check;
    localparam int LATENCY = 5;
    localparam int GIVE_UP = 24;

    tmob_ref      model;
    tmob_log      log;
    tmob_report   report;
    tmob_l2_check l2;
    snoop_t       waiting[$];
    longint       answered = 0;
    longint       conflicts = 0;
    longint       exact_answers = 0;

    function new(tmob_ref model, tmob_log log, tmob_report report, tmob_l2_check l2);
      this.model = model;
      this.log = log;
      this.report = report;
      this.l2 = l2;
    endfunction

    // S2: signatures as they stand in c + 2
    function void read_signatures(ref snoop_t snoop);
      for (int t = 0; t < 2; t++)
        snoop.sig_hit[t] = !model.ctrl[1] || model.signature_hit(t, snoop.addr);
    endfunction

    // Tags in S2: surely taken by a spill in P1 or P2 that goes on,
    // perhaps taken by one that an abort dropped or by an active commit
    function void tag_use(ref snoop_t snoop);
      spill_record_t spill;
      snoop.spill_busy = 0;
      snoop.tags_maybe = l2.commit_busy[(snoop.accepted + 2) % l2.HISTORY];
      for (longint p = snoop.accepted; p <= snoop.accepted + 1; p++) begin
        spill = l2.spill_at(p);
        if (spill.taken && !spill.dropped)
          snoop.spill_busy = 1;
        if (spill.taken && spill.dropped)
          snoop.tags_maybe = 1;
      end
    endfunction

    // A spill of the thread to the line taken in c or c + 1 answers
    // conflict unless an abort sampled by c + 2 dropped it. The protocol
    // model leaves open an abort in the P2 cycle of a spill taken in c,
    // where S2 has already seen the spill, so that spill may answer
    // either way.
    function void in_flight(snoop_t snoop, bit thread, output bit sure, output bit maybe);
      spill_record_t spill;
      bit dropped;
      bit open_case;
      sure = 0;
      maybe = 0;
      for (longint p = snoop.accepted; p <= snoop.accepted + 1; p++) begin
        spill = l2.spill_at(p);
        if (spill.taken && spill.thread == thread && spill.addr == snoop.addr) begin
          dropped = 0;
          open_case = 0;
          for (longint a = p; a <= snoop.accepted + 2; a++)
            if (l2.aborted_at(a, thread)) begin
              if (a < p + 2)
                dropped = 1;
              else
                open_case = 1;
            end
          if (!dropped && !open_case)
            sure = 1;
          if (!dropped && open_case)
            maybe = 1;
        end
      end
    endfunction

    // A line of the thread taken on the drain port from c to c + 2 was
    // present when the snoop was taken, and answers conflict although
    // S3 no longer finds it.
    function void drained(snoop_t snoop, bit thread, output bit sure, output bit maybe);
      bit one_sure;
      bit one_maybe;
      sure = 0;
      maybe = 0;
      for (longint h = snoop.accepted; h <= snoop.accepted + 2; h++) begin
        l2.drained_at(h, thread, snoop.addr, one_sure, one_maybe);
        sure |= one_sure;
        maybe |= one_maybe;
      end
    endfunction

    // S3: bounds of the answer from the valid bits at the start of S3
    function void judge(ref snoop_t snoop, longint n);
      bit present;
      bit exact;
      bit flight;
      bit flight_maybe;
      bit gone;
      bit gone_maybe;
      bit [1:0] low;
      bit [1:0] high;
      longint excluded;
      tag_use(snoop);
      for (int t = 0; t < 2; t++) begin
        // A line written in c + 2 by a spill that an abort in c + 2
        // removes is not taken as present.
        excluded = l2.aborted_at(snoop.accepted + 2, t) ? snoop.accepted : -2;
        present = model.present(t, snoop.addr, excluded);
        exact = model.tag_match(t, snoop.addr);
        in_flight(snoop, t, flight, flight_maybe);
        drained(snoop, t, gone, gone_maybe);
        if (snoop.spill_busy) begin
          low[t] = present | flight | snoop.sig_hit[t];
          high[t] = snoop.sig_hit[t] | flight;
        end else if (snoop.tags_maybe) begin
          low[t] = present | flight | (snoop.sig_hit[t] & exact);
          high[t] = snoop.sig_hit[t] | flight;
        end else begin
          low[t] = (snoop.sig_hit[t] & exact) | flight;
          high[t] = low[t];
          if (present && !low[t])
            report.error(n, $sformatf("model: line %h of thread %0d present without a signature hit", snoop.addr, t));
        end
        low[t] = low[t] | gone;
        high[t] = high[t] | flight_maybe | gone | gone_maybe;
        if (low[t] && !high[t])
          report.error(n, $sformatf("model: snoop of %h must and must not conflict for thread %0d", snoop.addr, t));
      end
      snoop.low = low;
      snoop.high = high;
      snoop.judged = 1;
    endfunction

    function void check(longint n);
      port_sample_t s = log.at(n);
      snoop_t snoop;
      bit [1:0] conflict;

      if (log.core_reset(n)) begin
        waiting.delete();
        return;
      end

      if (s.snoop_valid && s.snoop_ready) begin
        snoop.accepted = n;
        snoop.addr = s.snoop_addr;
        snoop.judged = 0;
        snoop.late = 0;
        waiting.push_back(snoop);
      end

      foreach (waiting[i]) begin
        if (waiting[i].accepted == n - 2)
          read_signatures(waiting[i]);
        if (waiting[i].accepted == n - 3)
          judge(waiting[i], n);
      end

      if (s.rsp_valid) begin
        if (waiting.size() == 0 || waiting[0].accepted == n) begin
          report.error(n, "snoop response without a request");
        end else begin
          snoop = waiting.pop_front();
          report.maximum("snoop_latency", n - snoop.accepted);
          conflict = s.rsp_conflict;
          answered++;
          if (conflict != 0)
            conflicts++;
          if (n - snoop.accepted != LATENCY)
            report.error(n, $sformatf("snoop of %h taken in %0d answered after %0d cycles", snoop.addr,
                                      snoop.accepted, n - snoop.accepted));
          if (snoop.judged) begin
            if (snoop.low == snoop.high)
              exact_answers++;
            if ((snoop.low & ~conflict) != 0)
              report.error(n, $sformatf("false clear: snoop of %h taken in %0d answered %b, must be at least %b",
                                        snoop.addr, snoop.accepted, conflict, snoop.low));
            if ((conflict & ~snoop.high) != 0)
              report.error(n, $sformatf("conflict without cause: snoop of %h taken in %0d answered %b, at most %b",
                                        snoop.addr, snoop.accepted, conflict, snoop.high));
          end
        end
      end

      if (waiting.size() != 0 && waiting[0].accepted + LATENCY < n && !waiting[0].late) begin
        report.error(n, $sformatf("no response to the snoop of %h taken in %0d", waiting[0].addr, waiting[0].accepted));
        waiting[0].late = 1;
      end
      if (waiting.size() != 0 && waiting[0].accepted + GIVE_UP < n)
        void'(waiting.pop_front());
    endfunction

  endclass

endpackage
