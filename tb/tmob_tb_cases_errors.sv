// Directed cases of stored errors and seed switches
package tmob_tb_cases_errors_pkg;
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
  import tmob_tb_cases_l2_pkg::*;

  class tmob_error_cases extends tmob_l2_cases;

    function new(virtual tmob_tb_ports ports, tmob_report report, tmob_l2_driver l2, tmob_snoop_driver snoop,
                 tmob_axi_master axi, tmob_snoop_check snoop_check, tmob_axi_check axi_check);
      super.new(ports, report, l2, snoop, axi, snoop_check, axi_check);
    endfunction

    task automatic spill_flipped(bit thread, line_t addr, bit [63:0] tag_flip, bit [63:0] data_flip,
                                 bit [63:0] check_flip, output spill_item spill);
      spill = new(thread, addr);
      spill.tag_flip = tag_flip;
      spill.data_flip = data_flip;
      spill.check_flip = check_flip;
      l2.spill(spill);
      ports.wait_cycles(4);
    endtask

    // Four lines in each of 49 sets, one per way, with the stored tag of
    // each line flipped in the given number of bits, spread over all 49
    // bit positions of every way. Each line is snooped and spilled again.
    task automatic tag_sweep(bit thread, int bits, int first_set, output int answered);
      spill_item spill;
      spill_item again[$];
      snoop_item probes[$];
      snoop_item probe;
      bit [63:0] flip;
      for (int set = 0; set < 49; set++)
        for (int way = 0; way < 4; way++) begin
          spill = new(thread, line_at(first_set + set, 40 + way));
          flip = '0;
          for (int k = 0; k < bits; k++)
            flip[(set + 13 * way + 17 * k) % 49] = 1'b1;
          spill.tag_flip = flip;
          l2.post_spill(spill);
          spill = new(thread, spill.addr);
          again.push_back(spill);
        end
      l2.wait_spills_taken();
      ports.wait_cycles(4);
      foreach (again[i]) begin
        probe = new(again[i].addr);
        probes.push_back(probe);
        snoop.post(probe);
      end
      for (int i = 0; i < 400 && probe.answered < 0; i++)
        ports.wait_sync();
      foreach (again[i])
        l2.post_spill(again[i]);
      l2.wait_spills_taken();
      answered = 0;
      foreach (probes[i])
        if (probes[i].conflict[thread])
          answered++;
    endtask

    // One flipped tag bit: the snoop still finds the line, a re-spill
    // overwrites it, and the drain corrects the tag of another line.
    task automatic tag_one_bit();
      spill_item kept;
      spill_item hit;
      spill_item again;
      snoop_item probe;
      commit_item commit;
      commit_item swept;
      bit [31:0] corrected;
      bit [31:0] sweep_corrected;
      bit [31:0] decode_corrected;
      spill_item spill;
      commit_item decoded;
      bit drained_right;
      int answered;
      report.begin_case("tag_one_bit");
      clear_counters();
      spill_flipped(0, line_at(11, 1), 64'h1 << 5, 0, 0, kept);
      spill_flipped(0, line_at(12, 1), 64'h1 << 20, 0, 0, hit);
      snoop.snoop(hit.addr, probe);
      l2.spill_line(0, hit.addr, again);
      l2.drained.delete();
      commit_lines(0, commit);
      read_register(ADDR_COUNTER0 + 12'h08, corrected);
      drained_right = l2.drained.size() == 2 && l2.drained[0].addr == kept.addr && l2.drained[1].addr == hit.addr
                      && l2.drained[1].data == again.data && !l2.drained[0].poison && !l2.drained[1].poison;

      clear_counters();
      tag_sweep(0, 1, 60, answered);
      commit_lines(0, swept);
      read_register(ADDR_COUNTER0 + 12'h08, sweep_corrected);

      // The drain corrects a flip at each of the 49 tag bits.
      clear_counters();
      for (int b = 0; b < 49; b++) begin
        spill = new(0, line_at(b, 70));
        spill.tag_flip = 64'h1 << b;
        l2.post_spill(spill);
      end
      l2.wait_spills_taken();
      ports.wait_cycles(4);
      commit_lines(0, decoded);
      read_register(ADDR_COUNTER0 + 12'h08, decode_corrected);
      wait_quiet();
      void'(report.end_case(commit.lines == 2 && probe.conflict == 2'b01 && corrected == 2 && drained_right
                            && answered == 196 && swept.lines == 196 && sweep_corrected == 196
                            && decoded.lines == 49 && decode_corrected == 49,
                            $sformatf("%0d lines, answer %b, TAG_CORRECTED %0d; sweep: %0d conflicts, %0d lines, TAG_CORRECTED %0d; drain: %0d lines, TAG_CORRECTED %0d",
                                      commit.lines, probe.conflict, corrected, answered, swept.lines, sweep_corrected,
                                      decoded.lines, decode_corrected)));
    endtask

    // Two flipped tag bits: a snoop still answers conflict, and the drain
    // sends the stored address with l2_drain_addr_error, poisoned only
    // when a word is bad too. A re-spill of such a line overflows.
    task automatic tag_two_bits();
      spill_item bad_tag;
      spill_item bad_both;
      spill_item ambiguous;
      spill_item again;
      snoop_item stored_probe;
      snoop_item probe;
      commit_item drain;
      commit_item failed;
      bit [31:0] uncorrectable;
      bit [31:0] data_uncorrectable;
      bit [31:0] drops;
      bit [31:0] sweep_uncorrectable;
      bit [63:0] word_flip = (64'h1 << 5) | (64'h1 << 50);
      bit drained_right;
      int answered;
      int far;
      commit_item swept;
      report.begin_case("tag_two_bits");
      clear_counters();
      spill_flipped(0, line_at(13, 1), (64'h1 << 3) | (64'h1 << 9), 0, 0, bad_tag);
      spill_flipped(0, line_at(18, 1), (64'h1 << 4) | (64'h1 << 11), word_flip, 0, bad_both);
      snoop.snoop(bad_tag.addr, stored_probe);
      l2.drained.delete();
      commit_lines(0, drain);
      drained_right = l2.drained.size() == 2
                      && l2.drained[0].addr == (bad_tag.addr ^ 42'h208) && l2.drained[0].addr_error
                      && !l2.drained[0].poison && l2.drained[0].data == bad_tag.data
                      && l2.drained[1].addr == (bad_both.addr ^ 42'h810) && l2.drained[1].addr_error
                      && l2.drained[1].poison && l2.drained[1].data == (bad_both.data ^ {8{word_flip}});
      read_register(ADDR_COUNTER0 + 12'h04, data_uncorrectable);
      spill_flipped(0, line_at(14, 1), (64'h1 << 2) | (64'h1 << 30), 0, 0, ambiguous);
      snoop.snoop(ambiguous.addr, probe);
      l2.spill_line(0, ambiguous.addr, again);
      commit_lines(0, failed);
      read_register(ADDR_COUNTER0 + 12'h0C, uncorrectable);
      read_register(ADDR_COUNTER0 + 12'h10, drops);

      // Two bits in every way: re-spills are dropped. Three bits: the
      // stored tags no longer match, and the full sets drop the re-spills.
      clear_counters();
      tag_sweep(1, 2, 60, answered);
      commit_lines(1, swept);
      read_register(ADDR_COUNTER0 + 12'h0C, sweep_uncorrectable);
      tag_sweep(0, 3, 10, far);
      clean_up();
      wait_quiet();
      void'(report.end_case(drain.lines == 2 && drained_right && stored_probe.conflict == 2'b01
                            && data_uncorrectable == 8 && probe.conflict == 2'b01 && failed.fail
                            && failed.lines == 0 && uncorrectable == 3 && drops == 1
                            && answered == 196 && swept.fail && sweep_uncorrectable == 196,
                            $sformatf("%0d lines, sent right %0b, answer %b, DATA_UNCORRECTABLE %0d; re-spill: answer %b, fail %0b, TAG_UNCORRECTABLE %0d, OVERFLOW_DROPS %0d; sweep: %0d conflicts, fail %0b, TAG_UNCORRECTABLE %0d",
                                      drain.lines, drained_right, stored_probe.conflict, data_uncorrectable,
                                      probe.conflict, failed.fail, uncorrectable, drops, answered, swept.fail,
                                      sweep_uncorrectable)));
    endtask

    task automatic data_one_bit();
      spill_item word_flip;
      spill_item check_flip;
      spill_item spill;
      commit_item commit;
      commit_item swept;
      bit [31:0] corrected;
      bit [31:0] sweep_corrected;
      bit drained_right;
      report.begin_case("data_one_bit");
      clear_counters();
      spill_flipped(1, line_at(15, 2), 0, 64'h1 << 17, 0, word_flip);
      spill_flipped(1, line_at(16, 2), 0, 0, 64'h1 << 12, check_flip);
      l2.drained.delete();
      commit_lines(1, commit);
      read_register(ADDR_COUNTER0, corrected);
      drained_right = l2.drained.size() == 2 && l2.drained[0].data == word_flip.data
                      && l2.drained[0].ecc == word_flip.ecc && l2.drained[1].data == check_flip.data
                      && l2.drained[1].ecc == check_flip.ecc && !l2.drained[0].poison && !l2.drained[1].poison;

      // A flip at each of the 64 data bits of every word, and at each of
      // the 8 check bits, one check byte a line
      clear_counters();
      for (int b = 0; b < 72; b++) begin
        spill = new(1, line_at(b, 71));
        if (b < 64)
          spill.data_flip = 64'h1 << b;
        else
          spill.check_flip = 64'h1 << (8 * (b % 8) + b - 64);
        l2.post_spill(spill);
      end
      l2.wait_spills_taken();
      ports.wait_cycles(4);
      commit_lines(1, swept);
      read_register(ADDR_COUNTER0, sweep_corrected);
      wait_quiet();
      void'(report.end_case(commit.lines == 2 && corrected == 9 && drained_right && swept.lines == 72
                            && sweep_corrected == 520,
                            $sformatf("%0d lines, DATA_CORRECTED %0d; sweep: %0d lines, DATA_CORRECTED %0d",
                                      commit.lines, corrected, swept.lines, sweep_corrected)));
    endtask

    task automatic data_two_bits();
      spill_item flipped;
      commit_item commit;
      bit [31:0] uncorrectable;
      bit [63:0] flip = (64'h1 << 2) | (64'h1 << 40);
      report.begin_case("data_two_bits");
      clear_counters();
      spill_flipped(1, line_at(17, 2), 0, flip, 0, flipped);
      l2.drained.delete();
      commit_lines(1, commit);
      read_register(ADDR_COUNTER0 + 12'h04, uncorrectable);
      wait_quiet();
      void'(report.end_case(commit.lines == 1 && l2.drained.size() == 1 && l2.drained[0].poison
                            && l2.drained[0].data == (flipped.data ^ {8{flip}}) && uncorrectable == 8,
                            $sformatf("%0d lines, DATA_UNCORRECTABLE %0d", commit.lines, uncorrectable)));
    endtask

    task automatic run_tag_errors();
      tag_one_bit();
      tag_two_bits();
      data_one_bit();
      data_two_bits();
    endtask

    // Seed write applied while a spill is in P0, P1 or P2 (stage)
    task automatic seed_write(string name, int stage);
      axi_item write;
      spill_item spill;
      spill_item later;
      snoop_item probe;
      snoop_item later_probe;
      commit_item commit;
      bit [31:0] seeds[4];
      bit [31:0] status_before;
      bit [31:0] status_after;
      bit [31:0] seed_read;
      longint edge_cycle;
      report.begin_case(name);
      clean_up();
      foreach (seeds[b])
        seeds[b] = random32();
      write = new(1, ADDR_SEED0, seeds[0]);
      axi.post(write);
      while (write.taken < 0 && !write.finished())
        ports.wait_sync();
      edge_cycle = write.taken;
      spill = new(0, line_at(80 + stage, 1));
      spill.not_before = edge_cycle + 2 - stage;
      l2.spill(spill);
      axi.wait_item(write);
      for (int b = 1; b < 4; b++)
        write_register(ADDR_SEED0 + 12'(4 * b), seeds[b]);
      snoop.snoop(spill.addr, probe);
      read_register(ADDR_STATUS, status_before);
      commit_lines(0, commit);
      ports.wait_cycles(8);
      read_register(ADDR_STATUS, status_after);
      read_register(ADDR_SEED0, seed_read);
      l2.spill_line(0, line_at(90 + stage, 1), later);
      ports.wait_cycles(2);
      snoop.snoop(later.addr, later_probe);
      clean_up();
      wait_quiet();
      void'(report.end_case(spill.accepted == edge_cycle + 2 - stage && probe.conflict == 2'b01
                            && status_before[0] && !status_after[0] && seed_read == seeds[0]
                            && later_probe.conflict == 2'b01 && commit.lines == 1,
                            $sformatf("spill in %0d, write edge %0d, answer %b, SEED_PENDING %0b then %0b",
                                      spill.accepted, edge_cycle, probe.conflict, status_before[0], status_after[0])));
    endtask

    // Two sets of seeds, each the complement of the other, so that every term of
    // every bank hash counts in one of them. Each line is spilled alone,
    // snooped and aborted, so that its four bits are the only ones set: a snoop
    // hash that lands on another bit then answers clear. Low hash bits move the
    // index only through the scaling carry, so many lines are needed to reach
    // each of them.
    task automatic seed_all_terms(string name, int count);
      localparam bit [31:0] BASE[4] = '{32'h3C6E_F372, 32'hA54F_F53A, 32'h510E_527F, 32'h9B05_688C};
      spill_item spill;
      snoop_item probe;
      bit [31:0] status;
      longint taken;
      int misses;
      int pending;
      report.begin_case(name);
      misses = 0;
      pending = 0;
      for (int pass = 0; pass < 2; pass++) begin
        clean_up();
        for (int b = 0; b < 4; b++)
          write_register(ADDR_SEED0 + 12'(4 * b), pass == 0 ? BASE[b] : ~BASE[b]);
        status = 32'h1;
        for (int i = 0; i < 20 && status[0]; i++)
          read_register(ADDR_STATUS, status);
        pending += status[0];
        for (int i = 0; i < count; i++) begin
          l2.spill_line(0, line_at((i * 5 + 3) % 128, i + pass * count), spill);
          ports.wait_cycles(3);
          snoop.snoop(spill.addr, probe);
          if (probe.conflict[0] != 1'b1)
            misses++;
          l2.abort(0, taken);
          ports.wait_cycles(3);
        end
      end
      clean_up();
      for (int b = 0; b < 4; b++)
        write_register(ADDR_SEED0 + 12'(4 * b), SEED_RESET[b]);
      wait_quiet();
      void'(report.end_case(pending == 0 && misses == 0,
                            $sformatf("SEED_PENDING left set %0d times, %0d of %0d lines answered clear",
                                      pending, misses, 2 * count)));
    endtask

    task automatic run_seeds();
      seed_write("seed_write_p0", 0);
      seed_write("seed_write_p1", 1);
      seed_write("seed_write_p2", 2);
      seed_all_terms("seed_all_terms", 1000);
    endtask

  endclass

endpackage
