// Testbench side of the block's ports, with the bench's clock timing
interface tmob_tb_ports;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;

  // L2 spill and drain
  logic         l2_spill_valid = 1'b0;
  logic         l2_spill_ready;
  logic         l2_spill_thread = 1'b0;
  logic [41:0]  l2_spill_addr = '0;
  logic [511:0] l2_spill_data = '0;
  logic [63:0]  l2_spill_ecc = '0;
  logic         l2_drain_valid;
  logic         l2_drain_ready = 1'b0;
  logic         l2_drain_thread;
  logic [41:0]  l2_drain_addr;
  logic         l2_drain_last;
  logic [511:0] l2_drain_data;
  logic [63:0]  l2_drain_ecc;
  logic         l2_drain_poison;
  logic         l2_drain_addr_error;

  // Transaction control
  logic         l2_commit_valid = 1'b0;
  logic         l2_commit_ready;
  logic         l2_commit_thread = 1'b0;
  logic         l2_abort_valid = 1'b0;
  logic         l2_abort_thread = 1'b0;
  logic         l2_commit_done;
  logic         l2_commit_fail;
  logic         l2_done_thread;
  logic [1:0]   l2_overflow;

  // Snoop
  logic         snoop_req_valid = 1'b0;
  logic         snoop_req_ready;
  logic [41:0]  snoop_req_addr = '0;
  logic         snoop_rsp_valid;
  logic [1:0]   snoop_rsp_conflict;

  // AXI4-Lite
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Scan, held off in functional runs
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Cycle n starts at clk rising edge n; aclk rises on the even edges.
  // Inputs change at the drive point, every process observes the ports
  // at the observe point, and cases act on what was observed at the
  // sync point, well away from both edges.
  longint       cycle = -1;
  real          period_ns = 1.176;
  real          drive_ns = 0.12;
  real          observe_ns = 0.9;
  real          sync_ns = 1.0;

  function automatic void set_period(real period);
    period_ns = period;
    drive_ns = 0.1 * period;
    observe_ns = 0.75 * period;
    sync_ns = 0.85 * period;
  endfunction

  task automatic wait_drive();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_observe();
    @(posedge clk);
    #(observe_ns);
  endtask

  task automatic wait_sync();
    @(posedge clk);
    #(sync_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      wait_sync();
  endtask

endinterface
