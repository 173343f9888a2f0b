// Port samples, one per clk cycle, and the error and case report
package tmob_tb_log_pkg;
  import tmob_tb_pkg::*;

  typedef struct {
    longint     cycle;
    bit         unknown;
    string      unknown_ports;

    // inputs as driven, and the SRAM error hooks of this cycle
    bit         rst_n;
    bit         axi_aresetn;
    bit [63:0]  tag_flip;
    bit [63:0]  data_flip;
    bit [63:0]  check_flip;

    bit         spill_valid;
    bit         spill_ready;
    bit         spill_thread;
    line_t      spill_addr;
    bit [511:0] spill_data;
    bit [63:0]  spill_ecc;

    bit         drain_valid;
    bit         drain_ready;
    bit         drain_thread;
    line_t      drain_addr;
    bit         drain_last;
    bit [511:0] drain_data;
    bit [63:0]  drain_ecc;
    bit         drain_poison;
    bit         drain_addr_error;

    bit         commit_valid;
    bit         commit_ready;
    bit         commit_thread;
    bit         abort_valid;
    bit         abort_thread;
    bit         commit_done;
    bit         commit_fail;
    bit         done_thread;
    bit [1:0]   overflow;

    bit         snoop_valid;
    bit         snoop_ready;
    line_t      snoop_addr;
    bit         rsp_valid;
    bit [1:0]   rsp_conflict;

    bit         awvalid;
    bit         awready;
    bit [11:0]  awaddr;
    bit         wvalid;
    bit         wready;
    bit [31:0]  wdata;
    bit [3:0]   wstrb;
    bit         bvalid;
    bit         bready;
    bit [1:0]   bresp;
    bit         arvalid;
    bit         arready;
    bit [11:0]  araddr;
    bit         rvalid;
    bit         rready;
    bit [31:0]  rdata;
    bit [1:0]   rresp;
  } port_sample_t;

  // Errors, cases and figures of one run
  class tmob_report;
    int     errors = 0;
    int     printed = 0;
    int     cases_failed = 0;
    int     case_errors = 0;
    string  case_name = "";
    longint figures[string];

    function void error(longint cycle, string text);
      errors++;
      if (printed < 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
        printed++;
        if (printed == 40)
          $display("ERROR further errors are counted but not printed");
      end
    endfunction

    function void begin_case(string name);
      case_name = name;
      case_errors = errors;
    endfunction

    // A case passes when no check failed while it ran and its own
    // scenario was reached.
    function bit end_case(bit reached, string why = "");
      bit passed;
      passed = reached && errors == case_errors;
      if (passed) begin
        $display("CASE %s PASS", case_name);
      end else begin
        cases_failed++;
        if (!reached)
          $display("CASE %s FAIL %s", case_name, why);
        else
          $display("CASE %s FAIL %0d check errors", case_name, errors - case_errors);
      end
      return passed;
    endfunction

    function void figure(string name, longint value);
      figures[name] = value;
    endfunction

    function void maximum(string name, longint value);
      if (!figures.exists(name) || figures[name] < value)
        figures[name] = value;
    endfunction

    function bit passed();
      return errors == 0 && cases_failed == 0;
    endfunction
  endclass

  // Ring of the latest samples; the checkers run some cycles behind the
  // ports, so that each cycle can be judged with the cycles after it.
  class tmob_log;
    localparam int DEPTH = 64;
    port_sample_t ring[DEPTH];
    longint       newest = -1;

    function void put(port_sample_t sample);
      ring[sample.cycle % DEPTH] = sample;
      newest = sample.cycle;
    endfunction

    function bit has(longint cycle);
      return cycle >= 0 && cycle <= newest && cycle > newest - DEPTH;
    endfunction

    function port_sample_t at(longint cycle);
      port_sample_t empty;
      if (has(cycle))
        return ring[cycle % DEPTH];
      empty.cycle = cycle;
      return empty;
    endfunction

    // Core reset in cycle n: rst_n as the aclk edge that opened the
    // current aclk cycle sampled it, that is during the cycle before.
    function bit core_reset(longint cycle);
      longint edge_cycle;
      port_sample_t previous;
      edge_cycle = cycle - (cycle % 2);
      if (edge_cycle < 1 || !has(edge_cycle - 1))
        return 1;
      previous = at(edge_cycle - 1);
      return !previous.rst_n;
    endfunction

    function bit axi_reset(longint cycle);
      longint edge_cycle;
      port_sample_t previous;
      edge_cycle = cycle - (cycle % 2);
      if (edge_cycle < 1 || !has(edge_cycle - 1))
        return 1;
      previous = at(edge_cycle - 1);
      return !previous.axi_aresetn;
    endfunction
  endclass

  // Observe the ports, flagging unknown control outputs and unknown
  // payload under a valid
  function automatic port_sample_t sample_ports(virtual tmob_tb_ports ports);
    port_sample_t s;
    s.cycle = ports.cycle;
    s.unknown_ports = "";
    if ($isunknown({ports.l2_spill_ready, ports.l2_drain_valid, ports.l2_commit_ready, ports.l2_commit_done,
                    ports.l2_overflow, ports.snoop_req_ready, ports.snoop_rsp_valid}))
      s.unknown_ports = {s.unknown_ports, " l2/snoop control"};
    if ($isunknown({ports.axi_awready, ports.axi_wready, ports.axi_bvalid, ports.axi_arready, ports.axi_rvalid}))
      s.unknown_ports = {s.unknown_ports, " axi control"};
    if (ports.l2_drain_valid === 1'b1
        && $isunknown({ports.l2_drain_thread, ports.l2_drain_addr, ports.l2_drain_last, ports.l2_drain_data,
                       ports.l2_drain_ecc, ports.l2_drain_poison, ports.l2_drain_addr_error}))
      s.unknown_ports = {s.unknown_ports, " drain payload"};
    if (ports.l2_commit_done === 1'b1 && $isunknown({ports.l2_commit_fail, ports.l2_done_thread}))
      s.unknown_ports = {s.unknown_ports, " done"};
    if (ports.snoop_rsp_valid === 1'b1 && $isunknown(ports.snoop_rsp_conflict))
      s.unknown_ports = {s.unknown_ports, " snoop response"};
    if (ports.axi_bvalid === 1'b1 && $isunknown(ports.axi_bresp))
      s.unknown_ports = {s.unknown_ports, " bresp"};
    if (ports.axi_rvalid === 1'b1 && $isunknown({ports.axi_rdata, ports.axi_rresp}))
      s.unknown_ports = {s.unknown_ports, " rdata"};
    s.unknown = s.unknown_ports != "";

    s.rst_n = ports.rst_n;
    s.axi_aresetn = ports.axi_aresetn;
    s.tag_flip = tag_write_flip;
    s.data_flip = data_write_flip;
    s.check_flip = check_write_flip;

    s.spill_valid = ports.l2_spill_valid;
    s.spill_ready = ports.l2_spill_ready === 1'b1;
    s.spill_thread = ports.l2_spill_thread;
    s.spill_addr = ports.l2_spill_addr;
    s.spill_data = ports.l2_spill_data;
    s.spill_ecc = ports.l2_spill_ecc;

    s.drain_valid = ports.l2_drain_valid === 1'b1;
    s.drain_ready = ports.l2_drain_ready;
    s.drain_thread = ports.l2_drain_thread;
    s.drain_addr = ports.l2_drain_addr;
    s.drain_last = ports.l2_drain_last;
    s.drain_data = ports.l2_drain_data;
    s.drain_ecc = ports.l2_drain_ecc;
    s.drain_poison = ports.l2_drain_poison;
    s.drain_addr_error = ports.l2_drain_addr_error;

    s.commit_valid = ports.l2_commit_valid;
    s.commit_ready = ports.l2_commit_ready === 1'b1;
    s.commit_thread = ports.l2_commit_thread;
    s.abort_valid = ports.l2_abort_valid;
    s.abort_thread = ports.l2_abort_thread;
    s.commit_done = ports.l2_commit_done === 1'b1;
    s.commit_fail = ports.l2_commit_fail;
    s.done_thread = ports.l2_done_thread;
    s.overflow = ports.l2_overflow;

    s.snoop_valid = ports.snoop_req_valid;
    s.snoop_ready = ports.snoop_req_ready === 1'b1;
    s.snoop_addr = ports.snoop_req_addr;
    s.rsp_valid = ports.snoop_rsp_valid === 1'b1;
    s.rsp_conflict = ports.snoop_rsp_conflict;

    s.awvalid = ports.axi_awvalid;
    s.awready = ports.axi_awready === 1'b1;
    s.awaddr = ports.axi_awaddr;
    s.wvalid = ports.axi_wvalid;
    s.wready = ports.axi_wready === 1'b1;
    s.wdata = ports.axi_wdata;
    s.wstrb = ports.axi_wstrb;
    s.bvalid = ports.axi_bvalid === 1'b1;
    s.bready = ports.axi_bready;
    s.bresp = ports.axi_bresp;
    s.arvalid = ports.axi_arvalid;
    s.arready = ports.axi_arready === 1'b1;
    s.araddr = ports.axi_araddr;
    s.rvalid = ports.axi_rvalid === 1'b1;
    s.rready = ports.axi_rready;
    s.rdata = ports.axi_rdata;
    s.rresp = ports.axi_rresp;
    return s;
  endfunction

endpackage
