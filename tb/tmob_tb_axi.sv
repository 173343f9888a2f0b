// AXI4-Lite master of the bench, on aclk
package tmob_tb_axi_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import tmob_tb_pkg::*;
  import tmob_tb_log_pkg::*;

  class axi_item;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
    longint    not_before = -1;
    longint    taken = -1;
    longint    done = -1;
    bit        dropped = 0;
    bit [1:0]  resp = '0;
    bit [31:0] rdata = '0;

    function new(bit write, bit [11:0] addr, bit [31:0] data = '0, bit [3:0] strobe = 4'hF);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strobe = strobe;
    endfunction

    function bit finished();
      return done >= 0 || dropped;
    endfunction
  endclass

  class tmob_axi_master;
    virtual tmob_tb_ports ports;
    tmob_report report;

    // Waiting, presented, and handshaken with the response still owed.
    // With overlap set, the next access is presented while a response
    // is owed, which the slave must hold off.
    axi_item writes[$];
    axi_item reads[$];
    axi_item write_active;
    axi_item read_active;
    axi_item writes_owed[$];
    axi_item reads_owed[$];
    bit      address_done = 0;
    bit      data_done = 0;
    bit      overlap = 0;
    int      bready_percent = 100;
    int      rready_percent = 100;

    function new(virtual tmob_tb_ports ports, tmob_report report);
      this.ports = ports;
      this.report = report;
    endfunction

    function bit due(ref axi_item items[$], input longint n);
      if (items.size() == 0)
        return 0;
      return items[0].not_before <= n;
    endfunction

    // Drive point of an aclk cycle (even clk cycle)
    function void drive();
      longint n = ports.cycle;
      if (write_active == null && due(writes, n) && (overlap || writes_owed.size() == 0)) begin
        write_active = writes.pop_front();
        address_done = 0;
        data_done = 0;
      end
      if (read_active == null && due(reads, n) && (overlap || reads_owed.size() == 0))
        read_active = reads.pop_front();

      // Each handle is tested alone, as the simulator evaluates both
      // sides of a logical AND.
      ports.axi_awvalid = 1'b0;
      ports.axi_wvalid = 1'b0;
      ports.axi_arvalid = 1'b0;
      if (write_active != null) begin
        ports.axi_awvalid = !address_done;
        ports.axi_wvalid = !data_done;
        ports.axi_awaddr = write_active.addr;
        ports.axi_wdata = write_active.data;
        ports.axi_wstrb = write_active.strobe;
      end
      if (read_active != null) begin
        ports.axi_arvalid = 1'b1;
        ports.axi_araddr = read_active.addr;
      end
      ports.axi_bready = chance(bready_percent);
      ports.axi_rready = chance(rready_percent);
    endfunction

    // Observe point at the end of the aclk cycle (odd clk cycle).
    // Responses are taken before handshakes of the same cycle.
    function void observe();
      longint n = ports.cycle;
      axi_item item;
      if (writes_owed.size() != 0 && ports.axi_bvalid === 1'b1 && ports.axi_bready) begin
        item = writes_owed.pop_front();
        item.resp = ports.axi_bresp;
        item.done = n + 1;
      end
      if (reads_owed.size() != 0 && ports.axi_rvalid === 1'b1 && ports.axi_rready) begin
        item = reads_owed.pop_front();
        item.resp = ports.axi_rresp;
        item.rdata = ports.axi_rdata;
        item.done = n + 1;
      end
      if (write_active != null) begin
        if (ports.axi_awvalid && ports.axi_awready === 1'b1)
          address_done = 1;
        if (ports.axi_wvalid && ports.axi_wready === 1'b1)
          data_done = 1;
        if (address_done && data_done) begin
          write_active.taken = n + 1;
          writes_owed.push_back(write_active);
          write_active = null;
        end
      end
      if (read_active != null) begin
        if (ports.axi_arvalid && ports.axi_arready === 1'b1) begin
          read_active.taken = n + 1;
          reads_owed.push_back(read_active);
          read_active = null;
        end
      end
    endfunction

    task automatic run();
      forever begin
        ports.wait_drive();
        if (ports.cycle % 2 == 0)
          drive();
        #(ports.observe_ns - ports.drive_ns);
        if (ports.cycle % 2 == 1)
          observe();
      end
    endtask

    // An AXI reset drops every access in progress or waiting.
    function void axi_reset();
      if (write_active != null)
        write_active.dropped = 1;
      if (read_active != null)
        read_active.dropped = 1;
      foreach (writes[i])
        writes[i].dropped = 1;
      foreach (reads[i])
        reads[i].dropped = 1;
      foreach (writes_owed[i])
        writes_owed[i].dropped = 1;
      foreach (reads_owed[i])
        reads_owed[i].dropped = 1;
      write_active = null;
      read_active = null;
      writes.delete();
      reads.delete();
      writes_owed.delete();
      reads_owed.delete();
      ports.axi_awvalid = 1'b0;
      ports.axi_wvalid = 1'b0;
      ports.axi_arvalid = 1'b0;
    endfunction

    function bit idle();
      return writes.size() == 0 && reads.size() == 0 && writes_owed.size() == 0 && reads_owed.size() == 0
             && write_active == null && read_active == null;
    endfunction

    function void post(axi_item item);
      if (item.write)
        writes.push_back(item);
      else
        reads.push_back(item);
    endfunction

    task automatic wait_item(axi_item item, int limit = 400);
      for (int i = 0; i < limit && !item.finished(); i++)
        ports.wait_sync();
      if (!item.finished())
        report.error(ports.cycle, $sformatf("AXI %s of %h not done within %0d cycles", item.write ? "write" : "read",
                                            item.addr, limit));
    endtask

    task automatic write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, output axi_item item);
      item = new(1, addr, data, strobe);
      post(item);
      wait_item(item);
    endtask

    task automatic read(bit [11:0] addr, output axi_item item);
      item = new(0, addr);
      post(item);
      wait_item(item);
    endtask
  endclass

endpackage
