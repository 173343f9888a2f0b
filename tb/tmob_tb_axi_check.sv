// Scoreboard of the AXI4-Lite port: handshakes, responses and register values
package tmob_tb_axi_check_pkg;
  import tmob_tb_pkg::*;
  import tmob_ref_pkg::*;
  import tmob_tb_log_pkg::*;

  typedef struct {
    longint    edge_cycle;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
  } axi_access_t;

  class tmob_axi_check;
    tmob_ref     model;
    tmob_log     log;
    tmob_report  report;

    axi_access_t writes[$];
    axi_access_t reads[$];
    bit [1:0]    write_responses[$];
    reg_expect_t read_values[$];
    bit [11:0]   read_addresses[$];
    longint      writes_done = 0;
    longint      reads_done = 0;

    function new(tmob_ref model, tmob_log log, tmob_report report);
      this.model = model;
      this.log = log;
      this.report = report;
    endfunction

    // The AXI reset drops what is owed, and the accesses whose handshake
    // ended at its first edge or at the edge before.
    function void axi_reset_begins(longint edge_cycle);
      axi_access_t kept[$];
      foreach (writes[i])
        if (writes[i].edge_cycle != edge_cycle && writes[i].edge_cycle != edge_cycle - 2)
          kept.push_back(writes[i]);
      writes = kept;
      reads.delete();
      write_responses.delete();
      read_values.delete();
      read_addresses.delete();
    endfunction

    function void compare_read(longint n, bit [31:0] data, bit [1:0] resp);
      reg_expect_t expected = read_values.pop_front();
      bit [11:0] addr = read_addresses.pop_front();
      if (resp != expected.resp) begin
        report.error(n, $sformatf("read of %h: rresp %b, expected %b", addr, resp, expected.resp));
      end else if (resp != RESP_OKAY) begin
        if (data != 0)
          report.error(n, $sformatf("read of %h with SLVERR returns %h, expected 0", addr, data));
      end else if (expected.is_range) begin
        if (data < expected.low || data > expected.high)
          report.error(n, $sformatf("read of counter %h returns %0d, expected %0d to %0d", addr, data,
                                    expected.low, expected.high));
      end else if ((data & ~expected.ignore) != (expected.value & ~expected.ignore)) begin
        report.error(n, $sformatf("read of %h returns %h, expected %h", addr, data, expected.value));
      end
      reads_done++;
    endfunction

    // Phase 1. The aclk cycle that opens at even clk edge e ends in clk
    // cycle e + 1, where its handshakes are judged; W = e + 2.
    function void check(longint n);
      port_sample_t s = log.at(n);
      bit core;
      bit axi;
      bit address_taken;
      bit data_taken;
      axi_access_t access;

      core = log.core_reset(n);
      axi = log.axi_reset(n);
      if (axi && !log.axi_reset(n - 2) && n % 2 == 0 && n > 2)
        axi_reset_begins(n);

      // Reads are judged in cycle W + 1.
      while (reads.size() != 0 && reads[0].edge_cycle + 1 == n) begin
        access = reads.pop_front();
        read_values.push_back(model.reg_read(access.addr));
        read_addresses.push_back(access.addr);
      end

      if (n % 2 == 0)
        return;
      if ((core || axi) && (s.awready || s.wready || s.arready) && n > 8)
        report.error(n, "AXI ready high in a reset");
      if (axi) begin
        if ((s.bvalid || s.rvalid) && n > 8)
          report.error(n, "AXI response valid in the AXI reset");
        return;
      end
      if (s.unknown)
        return;

      // Responses first, so that a new access in the cycle of the last
      // response is not taken as a second one outstanding.
      if (s.bvalid && s.bready) begin
        if (write_responses.size() == 0) begin
          report.error(n, "write response without a write");
        end else begin
          if (s.bresp != write_responses[0])
            report.error(n, $sformatf("bresp %b, expected %b", s.bresp, write_responses[0]));
          void'(write_responses.pop_front());
          writes_done++;
        end
      end
      if (s.rvalid && s.rready) begin
        if (read_values.size() == 0)
          report.error(n, "read response without a read");
        else
          compare_read(n, s.rdata, s.rresp);
      end

      address_taken = s.awvalid && s.awready;
      data_taken = s.wvalid && s.wready;
      if (address_taken != data_taken)
        report.error(n, "AW and W are not accepted together");
      if (address_taken && data_taken) begin
        if (write_responses.size() != 0)
          report.error(n, "a write is accepted while the response of the one before is owed");
        access.edge_cycle = n + 1;
        access.addr = s.awaddr;
        access.data = s.wdata;
        access.strobe = s.wstrb;
        writes.push_back(access);
        write_responses.push_back(model.reg_response(s.awaddr, 1));
      end
      if (s.arvalid && s.arready) begin
        if (reads.size() != 0 || read_values.size() != 0)
          report.error(n, "a read is accepted while the response of the one before is owed");
        access.edge_cycle = n + 1;
        access.addr = s.araddr;
        reads.push_back(access);
      end
    endfunction

    // Phase 2. Writes take effect at the end of clk cycle W + 2; a core
    // reset by then clears whatever they wrote.
    function void update(longint n);
      axi_access_t access;
      while (writes.size() != 0 && writes[0].edge_cycle + 2 <= n) begin
        access = writes.pop_front();
        if (!log.core_reset(n))
          model.reg_write(access.addr, access.data, access.strobe, n);
      end
    endfunction

  endclass

endpackage
