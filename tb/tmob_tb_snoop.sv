// Snoop side of the bench: request stream and single snoops
package tmob_tb_snoop_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import tmob_tb_pkg::*;
  import tmob_tb_log_pkg::*;

  class snoop_item;
    line_t    addr;
    longint   not_before = -1;
    longint   accepted = -1;
    longint   answered = -1;
    bit [1:0] conflict = '0;

    function new(line_t addr);
      this.addr = addr;
    endfunction
  endclass

  class tmob_snoop_driver;
    virtual tmob_tb_ports ports;
    tmob_report report;

    snoop_item requests[$];
    snoop_item waiting[$];
    snoop_item presented;

    // Stream of one snoop a cycle, mostly to lines of the pool
    bit        stream = 0;
    line_t     pool[$];
    int        pool_percent = 75;
    longint    follow_from = -1;
    longint    accepted_count = 0;
    longint    conflict_count = 0;

    function new(virtual tmob_tb_ports ports, tmob_report report);
      this.ports = ports;
      this.report = report;
    endfunction

    // With follow_from set, half the snoops go to lines near the one
    // that a drain started in that cycle is sending.
    function line_t pick();
      longint index;
      if (follow_from >= 0 && pool.size() != 0 && chance(50)) begin
        index = ports.cycle - follow_from - 10 + random_below(9);
        index = index < 0 ? 0 : index >= pool.size() ? pool.size() - 1 : index;
        return pool[index];
      end
      if (pool.size() != 0 && chance(pool_percent))
        return pool[random_below(pool.size())];
      return random_line();
    endfunction

    function bit request_due(longint n);
      if (requests.size() == 0)
        return 0;
      return requests[0].not_before <= n;
    endfunction

    function void drive();
      longint n = ports.cycle;
      presented = null;
      if (request_due(n)) begin
        presented = requests[0];
        ports.snoop_req_valid = 1'b1;
        ports.snoop_req_addr = presented.addr;
      end else if (stream) begin
        ports.snoop_req_valid = 1'b1;
        ports.snoop_req_addr = pick();
      end else begin
        ports.snoop_req_valid = 1'b0;
      end
    endfunction

    function void observe();
      longint n = ports.cycle;
      snoop_item item;

      // No response comes for snoops in flight at a core reset.
      if (ports.snoop_req_ready !== 1'b1)
        waiting.delete();

      if (ports.snoop_req_valid && ports.snoop_req_ready === 1'b1) begin
        if (presented != null) begin
          item = requests.pop_front();
        end else begin
          item = new(ports.snoop_req_addr);
        end
        item.accepted = n;
        waiting.push_back(item);
        accepted_count++;
      end

      if (ports.snoop_rsp_valid === 1'b1 && waiting.size() != 0) begin
        item = waiting.pop_front();
        item.answered = n;
        item.conflict = ports.snoop_rsp_conflict;
        if (item.conflict != 0)
          conflict_count++;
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

    function void post(snoop_item item);
      requests.push_back(item);
    endfunction

    task automatic wait_answer(snoop_item item, int limit = 64);
      for (int i = 0; i < limit && item.answered < 0; i++)
        ports.wait_sync();
      if (item.answered < 0)
        report.error(ports.cycle, $sformatf("snoop of %h not answered within %0d cycles", item.addr, limit));
    endtask

    task automatic snoop(line_t addr, output snoop_item item);
      item = new(addr);
      post(item);
      wait_answer(item);
    endtask
  endclass

endpackage
