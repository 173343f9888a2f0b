// Transactional-memory write-set overflow buffer of one core's L2.
// Spilled speculative lines are kept in SRAM with their tags, answered for against snoops
// through per-thread signatures and an exact tag check, and on commit streamed back to the L2
// with ECC corrected, or on abort dropped in one cycle. Every port is registered at its edge.

module tmob #(
  parameter int SIG_BITS = 768
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         axi_aresetn,

  // L2 spill
  input  logic         l2_spill_valid,
  output logic         l2_spill_ready,
  input  logic         l2_spill_thread,
  input  logic [41:0]  l2_spill_addr,
  input  logic [511:0] l2_spill_data,
  input  logic [63:0]  l2_spill_ecc,

  // L2 drain
  output logic         l2_drain_valid,
  input  logic         l2_drain_ready,
  output logic         l2_drain_thread,
  output logic [41:0]  l2_drain_addr,
  output logic         l2_drain_last,
  output logic [511:0] l2_drain_data,
  output logic [63:0]  l2_drain_ecc,
  output logic         l2_drain_poison,
  output logic         l2_drain_addr_error,

  // Transaction control
  input  logic         l2_commit_valid,
  output logic         l2_commit_ready,
  input  logic         l2_commit_thread,
  input  logic         l2_abort_valid,
  input  logic         l2_abort_thread,
  output logic         l2_commit_done,
  output logic         l2_commit_fail,
  output logic         l2_done_thread,
  output logic [1:0]   l2_overflow,

  // Snoop
  input  logic         snoop_req_valid,
  output logic         snoop_req_ready,
  input  logic [41:0]  snoop_req_addr,
  output logic         snoop_rsp_valid,
  output logic [1:0]   snoop_rsp_conflict,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Scan, chains stitched in the layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int BANK_BITS = SIG_BITS / 4;
  localparam int INDEX_WIDTH = $clog2(BANK_BITS);

  // Core reset, taken on aclk so that both domains enter and leave it on the same edge
  logic core_reset_q;

  always_ff @(posedge aclk) begin
    core_reset_q <= !rst_n;
  end

  assign scan_out = '0;

  // Registers
  logic         spill_enable;
  logic         sig_filter_enable;
  logic [127:0] seed_active;
  logic         seed_pending;
  logic         seed_apply;
  logic [3:0]   data_corrected_count;
  logic [3:0]   data_uncorrectable_count;
  logic         spill_tag_corrected;
  logic         spill_tag_uncorrectable;
  logic         drain_tag_corrected;
  logic         drain_tag_uncorrectable;
  logic         overflow_event;
  logic         spill_protocol_error;
  logic         abort_protocol_error;
  logic         commit_active;
  logic         commit_thread;
  logic [1:0]   overflow;

  tmob_axi_regs #(.SIG_BITS(SIG_BITS)) u_axi_regs (
    .clk                    (clk),
    .aclk                   (aclk),
    .core_reset             (core_reset_q),
    .axi_aresetn            (axi_aresetn),
    .scan_en                (scan_en),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .spill_enable           (spill_enable),
    .sig_filter_enable      (sig_filter_enable),
    .seed_active            (seed_active),
    .seed_pending           (seed_pending),
    .seed_apply             (seed_apply),
    .data_corrected_inc     (data_corrected_count),
    .data_uncorrectable_inc (data_uncorrectable_count),
    .tag_corrected_inc      ({1'b0, spill_tag_corrected} + {1'b0, drain_tag_corrected}),
    .tag_uncorrectable_inc  ({1'b0, spill_tag_uncorrectable} + {1'b0, drain_tag_uncorrectable}),
    .overflow_inc           (overflow_event),
    .protocol_error_inc     ({1'b0, spill_protocol_error} + {1'b0, abort_protocol_error}),
    .commit_active          (commit_active),
    .commit_thread          (commit_thread),
    .overflow               (overflow)
  );

  // Nets between the units
  logic                        spill_ready;
  logic                        commit_active_next;
  logic                        commit_was_active;
  logic                        drain_held;
  logic [1:0]                  spill_kill;
  logic [1:0]                  thread_clear;
  logic [1:0]                  signature_clear;
  logic [1:0]                  signature_wipe;
  logic [1:0]                  signature_nonempty;
  logic [1:0]                  signature_stage;
  logic [1:0]                  signature_set;
  logic [3:0][INDEX_WIDTH-1:0] signature_index;
  logic [3:0][INDEX_WIDTH-1:0] probe_index;
  logic [1:0]                  probe_hit;

  logic                        spill_tag_read;
  logic [6:0]                  spill_tag_read_set;
  logic [48:0]                 spill_tag_lookup;
  logic                        spill_tag_write_stage;
  logic [3:0]                  spill_tag_write_way;
  logic [6:0]                  spill_tag_write_set;
  logic [48:0]                 spill_tag_write_word;
  logic                        snoop_tag_read;
  logic [6:0]                  snoop_tag_read_set;
  logic [48:0]                 snoop_tag_lookup;
  logic                        tag_busy;
  logic [3:0]                  tag_match;
  logic [3:0]                  tag_ambiguous;
  logic [3:0]                  tag_exact;
  logic [48:0]                 drain_tag_stored;

  logic                        state_read_spill_next;
  logic [6:0]                  spill_state_read_set_next;
  logic [6:0]                  spill_state_set;
  logic [6:0]                  snoop_state_set_next;
  logic [3:0]                  state_write_way;
  logic                        state_write_thread;
  logic [3:0]                  state_valid;
  logic [3:0]                  state_owner;
  logic                        drain_clear;
  logic [8:0]                  drain_clear_entry;

  logic                        array_busy;
  logic                        data_write_en;
  logic [8:0]                  data_write_entry;
  logic [511:0]                data_write_data;
  logic [63:0]                 data_write_check;
  logic                        read_issue;
  logic [8:0]                  read_entry;
  logic [511:0]                read_data;
  logic [63:0]                 read_check;

  logic                        inflight_valid;
  logic                        inflight_thread;
  logic [41:0]                 inflight_addr;

  logic [2:0]                  taken_valid;
  logic [2:0]                  taken_thread;
  logic [2:0][41:0]            taken_addr;

  logic                        search_start;
  logic                        search_any;
  logic                        candidate_valid;
  logic [8:0]                  candidate_entry;
  logic                        candidate_last;
  logic                        candidate_take;

  // Spill
  tmob_spill #(.SIG_BITS(SIG_BITS)) u_spill (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .core_reset              (core_reset_q),
    .l2_spill_valid          (l2_spill_valid),
    .spill_ready             (spill_ready),
    .l2_spill_thread         (l2_spill_thread),
    .l2_spill_addr           (l2_spill_addr),
    .l2_spill_data           (l2_spill_data),
    .l2_spill_ecc            (l2_spill_ecc),
    .spill_enable            (spill_enable),
    .seed_active             (seed_active),
    .seed_pending            (seed_pending),
    .seed_apply              (seed_apply),
    .commit_active_next      (commit_active_next),
    .commit_was_active       (commit_was_active),
    .commit_thread           (commit_thread),
    .drain_held              (drain_held),
    .spill_kill              (spill_kill),
    .overflow_clear          (thread_clear),
    .signature_nonempty      (signature_nonempty),
    .signature_stage         (signature_stage),
    .signature_set           (signature_set),
    .signature_index         (signature_index),
    .tag_read                (spill_tag_read),
    .tag_read_set            (spill_tag_read_set),
    .tag_lookup              (spill_tag_lookup),
    .tag_write_stage         (spill_tag_write_stage),
    .tag_write_way           (spill_tag_write_way),
    .tag_write_set           (spill_tag_write_set),
    .tag_write_word          (spill_tag_write_word),
    .tag_match               (tag_match),
    .tag_ambiguous           (tag_ambiguous),
    .tag_exact               (tag_exact),
    .state_read_next         (state_read_spill_next),
    .state_read_set_next     (spill_state_read_set_next),
    .state_set               (spill_state_set),
    .state_write_way         (state_write_way),
    .state_write_thread      (state_write_thread),
    .state_valid             (state_valid),
    .state_owner             (state_owner),
    .array_busy              (array_busy),
    .data_write_en           (data_write_en),
    .data_write_entry        (data_write_entry),
    .data_write_data         (data_write_data),
    .data_write_check        (data_write_check),
    .inflight_valid          (inflight_valid),
    .inflight_thread         (inflight_thread),
    .inflight_addr           (inflight_addr),
    .overflow                (overflow),
    .tag_corrected_event     (spill_tag_corrected),
    .tag_uncorrectable_event (spill_tag_uncorrectable),
    .overflow_event          (overflow_event),
    .protocol_error_event    (spill_protocol_error)
  );

  // Snoop
  logic       snoop_response_valid;
  logic [1:0] snoop_response_conflict;

  tmob_snoop #(.SIG_BITS(SIG_BITS)) u_snoop (
    .clk               (clk),
    .core_reset        (core_reset_q),
    .snoop_req_valid   (snoop_req_valid),
    .snoop_req_addr    (snoop_req_addr),
    .response_valid    (snoop_response_valid),
    .response_conflict (snoop_response_conflict),
    .seed_active       (seed_active),
    .sig_filter_enable (sig_filter_enable),
    .probe_index       (probe_index),
    .probe_hit         (probe_hit),
    .tag_read          (snoop_tag_read),
    .tag_read_set      (snoop_tag_read_set),
    .tag_lookup        (snoop_tag_lookup),
    .tag_busy          (tag_busy),
    .tag_match         (tag_match),
    .tag_ambiguous     (tag_ambiguous),
    .state_set_next    (snoop_state_set_next),
    .state_valid       (state_valid),
    .state_owner       (state_owner),
    .inflight_valid    (inflight_valid),
    .inflight_thread   (inflight_thread),
    .inflight_addr     (inflight_addr),
    .spill_kill        (spill_kill),
    .taken_valid       (taken_valid),
    .taken_thread      (taken_thread),
    .taken_addr        (taken_addr)
  );

  // Signatures
  tmob_signature #(.SIG_BITS(SIG_BITS)) u_signature (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_reset  (core_reset_q),
    .set_stage   (signature_stage),
    .set_enable  (signature_set),
    .set_index   (signature_index),
    .clear       (signature_clear),
    .wipe        (signature_wipe),
    .probe_index (probe_index),
    .probe_hit   (probe_hit),
    .nonempty    (signature_nonempty)
  );

  // Tags
  tmob_tag_array u_tag_array (
    .clk               (clk),
    .scan_en           (scan_en),
    .spill_read        (spill_tag_read),
    .spill_read_set    (spill_tag_read_set),
    .spill_lookup      (spill_tag_lookup),
    .spill_write_stage (spill_tag_write_stage),
    .spill_write_way   (spill_tag_write_way),
    .spill_write_set   (spill_tag_write_set),
    .spill_write_word  (spill_tag_write_word),
    .drain_read        (read_issue),
    .drain_read_entry  (read_entry),
    .drain_stored      (drain_tag_stored),
    .snoop_read        (snoop_tag_read),
    .snoop_read_set    (snoop_tag_read_set),
    .snoop_lookup      (snoop_tag_lookup),
    .busy              (tag_busy),
    .match             (tag_match),
    .ambiguous         (tag_ambiguous),
    .exact             (tag_exact)
  );

  // Line data and check bits
  tmob_data_array u_data_array (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (data_write_en),
    .write_entry (data_write_entry),
    .write_data  (data_write_data),
    .write_check (data_write_check),
    .read_en     (read_issue),
    .read_entry  (read_entry),
    .read_data   (read_data),
    .read_check  (read_check)
  );

  // Valid and owner flops
  tmob_entry_state u_entry_state (
    .clk                 (clk),
    .scan_en             (scan_en),
    .core_reset          (core_reset_q),
    .write_way           (state_write_way),
    .write_set           (spill_state_set),
    .write_thread        (state_write_thread),
    .drain_clear         (drain_clear),
    .drain_clear_entry   (drain_clear_entry),
    .thread_clear        (thread_clear),
    .read_spill_next     (state_read_spill_next),
    .spill_read_set_next (spill_state_read_set_next),
    .snoop_read_set_next (snoop_state_set_next),
    .read_valid          (state_valid),
    .read_owner          (state_owner),
    .search_start        (search_start),
    .search_thread       (commit_thread),
    .search_any          (search_any),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_last      (candidate_last),
    .candidate_take      (candidate_take)
  );

  // Commit and drain
  logic commit_ready;
  logic commit_done;
  logic commit_fail;
  logic drain_valid;

  tmob_drain u_drain (
    .clk                      (clk),
    .scan_en                  (scan_en),
    .core_reset               (core_reset_q),
    .l2_commit_valid          (l2_commit_valid),
    .l2_commit_thread         (l2_commit_thread),
    .l2_abort_valid           (l2_abort_valid),
    .l2_abort_thread          (l2_abort_thread),
    .commit_ready             (commit_ready),
    .commit_done              (commit_done),
    .commit_fail              (commit_fail),
    .done_thread              (l2_done_thread),
    .drain_valid              (drain_valid),
    .l2_drain_ready           (l2_drain_ready),
    .drain_thread             (l2_drain_thread),
    .drain_addr               (l2_drain_addr),
    .drain_last               (l2_drain_last),
    .drain_data               (l2_drain_data),
    .drain_ecc                (l2_drain_ecc),
    .drain_poison             (l2_drain_poison),
    .drain_addr_error         (l2_drain_addr_error),
    .taken_valid              (taken_valid),
    .taken_thread             (taken_thread),
    .taken_addr               (taken_addr),
    .commit_active            (commit_active),
    .commit_active_next       (commit_active_next),
    .commit_was_active        (commit_was_active),
    .commit_thread            (commit_thread),
    .drain_held               (drain_held),
    .spill_kill               (spill_kill),
    .thread_clear             (thread_clear),
    .signature_clear          (signature_clear),
    .signature_wipe           (signature_wipe),
    .drain_clear              (drain_clear),
    .drain_clear_entry        (drain_clear_entry),
    .overflow                 (overflow),
    .search_start             (search_start),
    .search_any               (search_any),
    .candidate_valid          (candidate_valid),
    .candidate_entry          (candidate_entry),
    .candidate_last           (candidate_last),
    .candidate_take           (candidate_take),
    .spill_busy               (array_busy),
    .read_issue               (read_issue),
    .read_entry               (read_entry),
    .read_data                (read_data),
    .read_check               (read_check),
    .tag_stored               (drain_tag_stored),
    .data_corrected_count     (data_corrected_count),
    .data_uncorrectable_count (data_uncorrectable_count),
    .tag_corrected_event      (drain_tag_corrected),
    .tag_uncorrectable_event  (drain_tag_uncorrectable),
    .protocol_error_event     (abort_protocol_error)
  );

  // Port outputs, held off while the core is in reset
  assign l2_spill_ready = spill_ready & !core_reset_q;
  assign l2_commit_ready = commit_ready & !core_reset_q;
  assign snoop_req_ready = !core_reset_q;
  assign l2_drain_valid = drain_valid & !core_reset_q;
  assign l2_commit_done = commit_done & !core_reset_q;
  assign l2_commit_fail = commit_fail & !core_reset_q;
  assign l2_overflow = overflow & {2{!core_reset_q}};
  assign snoop_rsp_valid = snoop_response_valid & !core_reset_q;
  assign snoop_rsp_conflict = snoop_response_conflict;

endmodule
