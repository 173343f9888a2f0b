// Common steps of the directed cases: resets, addresses, registers, background traffic
package tmob_tb_cases_pkg;
  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;
  import tmob_tb_l2_check_pkg::*;
  import tmob_tb_snoop_check_pkg::*;
  import tmob_tb_axi_check_pkg::*;
  import tmob_tb_l2_pkg::*;
  import tmob_tb_snoop_pkg::*;
  import tmob_tb_axi_pkg::*;

  class tmob_case_steps;
    localparam int LAG = 8;

    virtual tmob_tb_ports ports;
    tmob_report       report;
    tmob_l2_driver    l2;
    tmob_snoop_driver snoop;
    tmob_axi_master   axi;
    tmob_snoop_check  snoop_check;
    tmob_axi_check    axi_check;

    // Background traffic
    bit     traffic_on = 0;
    line_t  traffic_lines[2][$];
    int     spill_percent = 40;
    bit [1:0] spill_threads = 2'b11;
    int     commit_percent = 1;
    int     abort_percent = 1;
    int     flip_percent = 0;
    int     axi_percent = 5;
    int     axi_write_percent = 20;

    function new(virtual tmob_tb_ports ports, tmob_report report, tmob_l2_driver l2, tmob_snoop_driver snoop,
                 tmob_axi_master axi, tmob_snoop_check snoop_check, tmob_axi_check axi_check);
      this.ports = ports;
      this.report = report;
      this.l2 = l2;
      this.snoop = snoop;
      this.axi = axi;
      this.snoop_check = snoop_check;
      this.axi_check = axi_check;
    endfunction

    // Addresses: tag picks one of many lines that fold into the set
    function line_t line_at(int set, int tag);
      return line_in_set(7'(set), 35'(tag) * 35'h0_0123_4567 + 35'h5_0000_0001);
    endfunction

    // Resets
    // Drives rst_n low at the drive point of the given cycle, so that R,
    // the first cycle of the core reset, is that cycle plus one (odd) or
    // two (even).
    task automatic assert_core_reset_at(longint cycle, output longint first);
      do
        ports.wait_drive();
      while (ports.cycle < cycle);
      ports.rst_n = 1'b0;
      first = ports.cycle + (ports.cycle % 2 == 1 ? 1 : 2);
    endtask

    // Drives rst_n low at the drive point of the next cycle of the given
    // parity (0: even, an aclk edge; 1: odd) and returns R.
    task automatic assert_core_reset(int parity, output longint first);
      ports.wait_drive();
      if (ports.cycle % 2 != parity)
        ports.wait_drive();
      ports.rst_n = 1'b0;
      first = ports.cycle + (parity == 1 ? 1 : 2);
    endtask

    // Releases rst_n on a cycle of the given parity and returns E, the
    // first cycle after the reset.
    task automatic release_core_reset(int parity, output longint after);
      ports.wait_drive();
      if (ports.cycle % 2 != parity)
        ports.wait_drive();
      ports.rst_n = 1'b1;
      after = ports.cycle + (parity == 1 ? 1 : 2);
    endtask

    task automatic core_reset(int cycles, int parity, output longint first, output longint after);
      assert_core_reset(parity, first);
      ports.wait_cycles(cycles);
      release_core_reset(parity, after);
      l2.forget_commit();
    endtask

    task automatic assert_axi_reset(int parity, output longint first);
      ports.wait_drive();
      if (ports.cycle % 2 != parity)
        ports.wait_drive();
      ports.axi_aresetn = 1'b0;
      axi.axi_reset();
      first = ports.cycle + (parity == 1 ? 1 : 2);
    endtask

    task automatic release_axi_reset(int parity, output longint after);
      ports.wait_drive();
      if (ports.cycle % 2 != parity)
        ports.wait_drive();
      ports.axi_aresetn = 1'b1;
      after = ports.cycle + (parity == 1 ? 1 : 2);
    endtask

    // Waits
    task automatic catch_up();
      ports.wait_cycles(LAG + 4);
    endtask

    task automatic wait_quiet(int limit = 6000);
      for (int i = 0; i < limit; i++) begin
        if (l2.spills.size() == 0 && l2.commits.size() == 0 && l2.running == null
            && axi.idle()
            && snoop.requests.size() == 0)
          break;
        ports.wait_sync();
      end
      ports.wait_cycles(6);
      catch_up();
    endtask

    // Registers
    task automatic read_register(bit [11:0] addr, output bit [31:0] value);
      axi_item item;
      axi.read(addr, item);
      value = item.rdata;
    endtask

    task automatic write_register(bit [11:0] addr, bit [31:0] value, bit [3:0] strobe = 4'hF);
      axi_item item;
      axi.write(addr, value, strobe, item);
    endtask

    task automatic clear_counters();
      for (int i = 0; i < 6; i++)
        write_register(ADDR_COUNTER0 + 12'(4 * i), 0);
    endtask

    // Lines of both threads gone, overflow clear, drain ready
    task automatic clean_up();
      longint taken;
      l2.drain_mode = DRAIN_READY;
      wait_quiet();
      l2.abort(0, taken);
      l2.abort(1, taken);
      ports.wait_cycles(4);
    endtask

    task automatic commit_lines(bit thread, output commit_item commit);
      l2.commit(thread, commit);
      ports.wait_cycles(2);
    endtask

    // Spills of both threads into a few sets, so that lines meet,
    // overwrite each other and overflow; commits and aborts at random.
    function void make_traffic_lines(int sets, int per_set);
      for (int t = 0; t < 2; t++) begin
        traffic_lines[t].delete();
        for (int s = 0; s < sets; s++)
          for (int k = 0; k < per_set; k++)
            traffic_lines[t].push_back(line_at((s * 37 + 5) % 128, t * 100 + k));
      end
      snoop.pool.delete();
      foreach (traffic_lines[t, i])
        snoop.pool.push_back(traffic_lines[t][i]);
    endfunction

    function spill_item traffic_spill();
      spill_item spill;
      bit thread;
      int kind;
      int index;
      line_t addr;
      thread = chance(50);
      if (spill_threads != 2'b11)
        thread = spill_threads[1];
      index = random_below(traffic_lines[thread].size());
      addr = traffic_lines[thread][index];
      if (chance(10)) begin
        index = random_below(traffic_lines[!thread].size());
        addr = traffic_lines[!thread][index];
      end
      spill = new(thread, addr);
      if (chance(flip_percent)) begin
        kind = random_below(5);
        case (kind)
          0: spill.tag_flip = 64'h1 << random_below(49);
          1: spill.tag_flip = (64'h1 << random_below(21)) | (64'h1 << (21 + random_below(21)));
          2: spill.data_flip = 64'h1 << random_below(64);
          3: spill.check_flip = 64'h1 << random_below(64);
          default: spill.data_flip = (64'h3 << random_below(60));
        endcase
      end
      return spill;
    endfunction

    function bit [11:0] random_register();
      bit [11:0] addresses[13] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C,
                                   12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
      if (chance(5))
        return 12'(random_below(4096));
      return addresses[random_below(13)];
    endfunction

    task automatic traffic(int cycles);
      commit_item commit;
      axi_item access;
      bit [11:0] addr;
      bit [31:0] data;
      bit [3:0] strobe;
      traffic_on = 1;
      for (int i = 0; i < cycles && traffic_on; i++) begin
        if (l2.spills.size() < 2 && chance(spill_percent))
          l2.post_spill(traffic_spill());
        if (l2.commits.size() == 0 && l2.running == null && chance(commit_percent)) begin
          commit = new(chance(50));
          l2.post_commit(commit);
        end
        if (!l2.abort_request && chance(abort_percent))
          l2.post_abort(chance(50));
        if (axi.reads.size() == 0 && chance(axi_percent)) begin
          addr = random_register();
          access = new(0, addr);
          axi.post(access);
        end
        if (axi.writes.size() == 0 && chance(axi_percent * axi_write_percent / 100)) begin
          addr = random_register();
          data = random32();
          strobe = 4'(random32());
          // Keep the spill port open and the seeds mostly alone.
          if (addr == ADDR_CTRL) begin
            data[0] = 1'b1;
            data[1] = chance(80);
            strobe[0] = 1'b1;
          end else if (addr >= ADDR_SEED0 && addr < ADDR_COUNTER0 && chance(70)) begin
            addr = ADDR_CTRL;
            data = 32'h3;
            strobe = 4'hF;
          end
          access = new(1, addr, data, strobe);
          axi.post(access);
        end
        ports.wait_sync();
      end
      traffic_on = 0;
    endtask

    task automatic stop_traffic();
      traffic_on = 0;
      ports.wait_sync();
    endtask

  endclass

endpackage
