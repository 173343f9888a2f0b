// Spill ingest: the L2's line is registered at the west edge, probed in P1 and placed in P2.
// P1 folds the set, reads the set's four tags and hashes the address for the signature.
// P2 compares the stored codewords and writes the tag into the own matching way or the first
// free way, with data and check bits following in P3, or drops the line and raises the
// thread's overflow. The port closes in P1, during a commit unless the L2 holds the drain
// back, and around a seed switch.

module tmob_spill #(
  parameter int SIG_BITS = 1024,
  localparam int BANK_BITS = SIG_BITS / 4,
  localparam int INDEX_WIDTH = $clog2(BANK_BITS)
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_reset,

  // L2 spill port
  input  logic                        l2_spill_valid,
  output logic                        spill_ready,
  input  logic                        l2_spill_thread,
  input  logic [41:0]                 l2_spill_addr,
  input  logic [511:0]                l2_spill_data,
  input  logic [63:0]                 l2_spill_ecc,

  // Configuration and seeds
  input  logic                        spill_enable,
  input  logic [127:0]                seed_active,
  input  logic                        seed_pending,
  output logic                        seed_apply,

  // Commit and abort
  input  logic                        commit_active_next,
  input  logic                        commit_was_active,
  input  logic                        commit_thread,
  input  logic                        drain_held,
  input  logic [1:0]                  spill_kill,
  input  logic [1:0]                  overflow_clear,

  // Signatures
  input  logic [1:0]                  signature_nonempty,
  output logic [1:0]                  signature_stage,
  output logic [1:0]                  signature_set,
  output logic [3:0][INDEX_WIDTH-1:0] signature_index,

  // Tags
  output logic                        tag_read,
  output logic [6:0]                  tag_read_set,
  output logic [48:0]                 tag_lookup,
  output logic                        tag_write_stage,
  output logic [3:0]                  tag_write_way,
  output logic [6:0]                  tag_write_set,
  output logic [48:0]                 tag_write_word,
  input  logic [3:0]                  tag_match,
  input  logic [3:0]                  tag_ambiguous,
  input  logic [3:0]                  tag_exact,

  // Entry state
  output logic                        state_read_next,
  output logic [6:0]                  state_read_set_next,
  output logic [6:0]                  state_set,
  output logic [3:0]                  state_write_way,
  output logic                        state_write_thread,
  input  logic [3:0]                  state_valid,
  input  logic [3:0]                  state_owner,

  // Data array, and whether the spill holds the tags or the data array this cycle
  output logic                        array_busy,
  output logic                        data_write_en,
  output logic [8:0]                  data_write_entry,
  output logic [511:0]                data_write_data,
  output logic [63:0]                 data_write_check,

  // Spill in flight, for the snoop
  output logic                        inflight_valid,
  output logic                        inflight_thread,
  output logic [41:0]                 inflight_addr,

  // Overflow and counter events
  output logic [1:0]                  overflow,
  output logic                        tag_corrected_event,
  output logic                        tag_uncorrectable_event,
  output logic                        overflow_event,
  output logic                        protocol_error_event
);

  // Port handshake and seed switch
  logic ready_q;
  logic handshake;
  logic p1_q;
  logic p2_q;
  logic switch_wanted;
  logic switch_next;
  logic switch_q;
  logic ready_next;

  assign handshake = l2_spill_valid & ready_q;

  // New seeds wait for empty signatures and an idle pipeline. We keep the port closed while
  // a switch is wanted, because a steady spill stream would otherwise never leave that gap.
  assign switch_wanted = seed_pending & !switch_q & !(|signature_nonempty);
  assign switch_next = switch_wanted & !handshake & !p1_q & !p2_q;
  assign ready_next = spill_enable & !handshake & !switch_wanted & (!commit_active_next | drain_held);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b1;
      switch_q <= 1'b0;
      p1_q <= 1'b0;
      p2_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      switch_q <= switch_next;
      p1_q <= handshake;
      p2_q <= p1_q;
    end
  end

  assign spill_ready = ready_q;
  assign seed_apply = switch_q;

  // Line registers, loaded while the port is ready and held through P2
  logic         input_clock;
  logic [41:0]  addr_q;
  logic         thread_q;
  logic [511:0] data_q;
  logic [63:0]  ecc_q;

  tmob_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    addr_q <= l2_spill_addr;
    thread_q <= l2_spill_thread;
    data_q <= l2_spill_data;
    ecc_q <= l2_spill_ecc;
  end

  // P1: set, looked-up codeword and bank indices
  logic [6:0]                  set_p1;
  logic [6:0]                  lookup_check;
  logic [3:0][INDEX_WIDTH-1:0] index_p1;
  logic                        protocol_p1;
  logic                        kill_p1;

  tmob_set_fold u_set_fold (
    .line_addr (addr_q),
    .set_index (set_p1)
  );

  tmob_tag_enc u_tag_enc (
    .line_addr (addr_q),
    .check     (lookup_check)
  );

  for (genvar b = 0; b < 4; b++) begin : g_hash
    tmob_sig_hash #(.BANK_BITS(BANK_BITS)) u_hash (
      .line_addr (addr_q),
      .seed      (seed_active[32*b +: 32]),
      .index     (index_p1[b])
    );
  end

  // A spill taken in its own thread's commit handshake cycle still belongs to that commit.
  assign protocol_p1 = commit_was_active & (commit_thread == thread_q);
  assign kill_p1 = spill_kill[thread_q];

  logic [6:0]                  set_q;
  logic [6:0]                  check_q;
  logic [3:0][INDEX_WIDTH-1:0] index_q;
  logic                        protocol_q;
  logic                        killed_q;

  always_ff @(posedge clk) begin
    set_q <= set_p1;
    check_q <= lookup_check;
    index_q <= index_p1;
    protocol_q <= protocol_p1;
    killed_q <= kill_p1;
  end

  assign tag_read = p1_q;
  assign tag_read_set = set_p1;
  assign tag_lookup = {lookup_check, addr_q};

  // P2: way choice
  logic       live;
  logic [3:0] own;
  logic [3:0] other;
  logic       other_near;
  logic [3:0] own_match;
  logic       own_match_any;
  logic       own_ambiguous_any;
  logic       drop;
  logic       write;
  logic [3:0] candidates;
  logic [3:0] way_choice;
  logic [1:0] way_index;
  logic [3:0] write_way;

  assign live = p2_q & !protocol_q & !killed_q & !spill_kill[thread_q];
  assign own = state_valid & (thread_q ? state_owner : ~state_owner);
  assign other = state_valid & ~own;
  assign other_near = |(other & (tag_match | tag_ambiguous));
  assign own_match = own & tag_match;
  assign own_match_any = |own_match;
  assign own_ambiguous_any = |(own & tag_ambiguous);

  // Another thread's line, an own tag two bits away or a full set drops the spill.
  assign drop = other_near | (!own_match_any & (own_ambiguous_any | (&state_valid)));
  assign write = live & !drop;

  assign candidates = own_match_any ? own_match : ~state_valid;
  assign way_choice[0] = candidates[0];
  assign way_choice[1] = candidates[1] & !candidates[0];
  assign way_choice[2] = candidates[2] & !(|candidates[1:0]);
  assign way_choice[3] = candidates[3] & !(|candidates[2:0]);
  assign way_index = {way_choice[3] | way_choice[2], way_choice[3] | way_choice[1]};
  assign write_way = write ? way_choice : 4'b0000;

  // P2: writes
  assign tag_write_stage = p2_q;
  assign tag_write_way = write_way;
  assign tag_write_set = set_q;
  assign tag_write_word = {check_q, addr_q};

  assign state_read_next = p1_q;
  assign state_read_set_next = set_p1;
  assign state_set = set_q;
  assign state_write_way = write_way;
  assign state_write_thread = thread_q;

  // P3: data and check bits
  // We write the data macros a cycle after P2 from copies of the line, because the way
  // select would otherwise have to reach all 18 macros in the cycle of the tag compare.
  logic         write_q;
  logic [8:0]   write_entry_q;
  logic         copy_clock;
  logic [511:0] write_data_q;
  logic [63:0]  write_check_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    write_entry_q <= {set_q, way_index};
  end

  tmob_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (p2_q),
    .scan_en   (scan_en),
    .gated_clk (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    write_data_q <= data_q;
    write_check_q <= ecc_q;
  end

  assign data_write_en = write_q;
  assign data_write_entry = write_entry_q;
  assign data_write_data = write_data_q;
  assign data_write_check = write_check_q;
  assign array_busy = p1_q | p2_q | write_q;

  assign signature_stage[0] = p2_q & !thread_q;
  assign signature_stage[1] = p2_q & thread_q;
  assign signature_set[0] = write & !thread_q;
  assign signature_set[1] = write & thread_q;
  assign signature_index = index_q;

  // Overflow flags
  logic [1:0] overflow_q;

  for (genvar t = 0; t < 2; t++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (core_reset | overflow_clear[t]) begin
        overflow_q[t] <= 1'b0;
      end else if (live & drop & (thread_q == 1'(t))) begin
        overflow_q[t] <= 1'b1;
      end
    end
  end

  assign overflow = overflow_q;

  // Counter events
  logic tag_corrected_q;
  logic tag_uncorrectable_q;
  logic overflow_event_q;
  logic protocol_error_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_corrected_q <= 1'b0;
      tag_uncorrectable_q <= 1'b0;
      overflow_event_q <= 1'b0;
      protocol_error_q <= 1'b0;
    end else begin
      tag_corrected_q <= write & own_match_any & !(|(way_choice & tag_exact));
      tag_uncorrectable_q <= live & !other_near & !own_match_any & own_ambiguous_any;
      overflow_event_q <= live & drop;
      protocol_error_q <= p1_q & protocol_p1;
    end
  end

  assign tag_corrected_event = tag_corrected_q;
  assign tag_uncorrectable_event = tag_uncorrectable_q;
  assign overflow_event = overflow_event_q;
  assign protocol_error_event = protocol_error_q;

  // Spill in flight, for the snoop until an abort drops it
  logic p1_unkilled;
  logic p2_unkilled;

  assign p1_unkilled = p1_q & !kill_p1;
  assign p2_unkilled = p2_q & !killed_q & !spill_kill[thread_q];

  assign inflight_valid = p1_unkilled | p2_unkilled;
  assign inflight_thread = thread_q;
  assign inflight_addr = addr_q;


endmodule
