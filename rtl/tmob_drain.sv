// Commit, abort and the drain of a committed thread's lines to the L2.
// A commit starts once the thread has no spill in flight, then fails at once on overflow or
// when an abort of its thread came while it was requested, ends at once with no line, or
// streams the lines in entry order, one a cycle. D1 reads data, check bits and tag, D2
// registers the read, D3 corrects the words and the tag, and an output register with a
// three-line skid buffer drives the west edge, fed on credit. The last three lines taken by
// the L2 are kept for the snoop's S3.

module tmob_drain (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_reset,

  // Commit and abort
  input  logic         l2_commit_valid,
  input  logic         l2_commit_thread,
  input  logic         l2_abort_valid,
  input  logic         l2_abort_thread,
  output logic         commit_ready,
  output logic         commit_done,
  output logic         commit_fail,
  output logic         done_thread,

  // Drain port
  output logic         drain_valid,
  input  logic         l2_drain_ready,
  output logic         drain_thread,
  output logic [41:0]  drain_addr,
  output logic         drain_last,
  output logic [511:0] drain_data,
  output logic [63:0]  drain_ecc,
  output logic         drain_poison,
  output logic         drain_addr_error,

  // Lines taken in the last three cycles, newest first
  output logic [2:0]   taken_valid,
  output logic [2:0]   taken_thread,
  output logic [2:0][41:0] taken_addr,

  // Commit state for the other units
  output logic         commit_active,
  output logic         commit_active_next,
  output logic         commit_was_active,
  output logic         commit_thread,
  output logic         drain_held,
  output logic [1:0]   spill_kill,
  output logic [1:0]   thread_clear,
  output logic [1:0]   signature_clear,
  output logic [1:0]   signature_wipe,
  output logic         drain_clear,
  output logic [8:0]   drain_clear_entry,
  input  logic [1:0]   overflow,

  // Entry search
  output logic         search_start,
  input  logic         search_any,
  input  logic         candidate_valid,
  input  logic [8:0]   candidate_entry,
  input  logic         candidate_last,
  output logic         candidate_take,

  // Data, check and tag reads
  input  logic         spill_busy,
  output logic         read_issue,
  output logic [8:0]   read_entry,
  input  logic [511:0] read_data,
  input  logic [63:0]  read_check,
  input  logic [48:0]  tag_stored,

  // Counter events
  output logic [3:0]   data_corrected_count,
  output logic [3:0]   data_uncorrectable_count,
  output logic         tag_corrected_event,
  output logic         tag_uncorrectable_event,
  output logic         protocol_error_event
);

  typedef struct packed {
    logic [7:0]   word_corrected;
    logic [7:0]   word_uncorrectable;
    logic         tag_corrected;
    logic         tag_uncorrectable;
    logic [8:0]   entry;
    logic         last;
    logic         poison;
    logic [41:0]  addr;
    logic [63:0]  ecc;
    logic [511:0] data;
  } line_t;

  // Output handshake
  logic  out_valid_q;
  line_t out_q;
  logic  drain_handshake;
  logic  last_handshake;

  assign drain_handshake = out_valid_q & l2_drain_ready;
  assign last_handshake = drain_handshake & out_q.last;

  // Commit handshake and start
  logic       commit_active_q;
  logic       commit_thread_q;
  logic       commit_handshake;
  logic       waiting_q;
  logic       was_active_q;
  logic       spill_busy_q;
  logic [1:0] cleared_q;
  logic       start_ok;
  logic       fail_start;
  logic       empty_start;
  logic       end_now;
  logic       done_q;
  logic       fail_q;
  logic       marked;

  assign commit_handshake = l2_commit_valid & !commit_active_q;

  // The search summaries lag the valid flops by a cycle, so we start once no spill has held
  // the arrays for two cycles and the thread was not cleared in the last one. Waiting for
  // the other thread's spills too keeps this decision on flops, and costs a few cycles at most.
  assign start_ok = waiting_q & !spill_busy & !spill_busy_q & !cleared_q[commit_thread_q];
  assign fail_start = start_ok & (overflow[commit_thread_q] | marked);
  assign empty_start = start_ok & !overflow[commit_thread_q] & !marked & !search_any;
  assign search_start = start_ok & !overflow[commit_thread_q] & !marked & search_any;
  assign end_now = fail_start | empty_start | last_handshake;
  assign commit_active_next = (commit_active_q | commit_handshake) & !end_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_active_q <= 1'b0;
      waiting_q <= 1'b0;
      was_active_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      commit_active_q <= commit_active_next;
      waiting_q <= commit_handshake | (waiting_q & !start_ok);
      was_active_q <= commit_active_q;
      done_q <= end_now;
      fail_q <= fail_start;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_thread_q <= 1'b0;
    end else if (commit_handshake) begin
      commit_thread_q <= l2_commit_thread;
    end
  end

  always_ff @(posedge clk) begin
    spill_busy_q <= spill_busy;
    cleared_q <= thread_clear;
  end

  assign commit_ready = !commit_active_q;
  assign commit_done = done_q;
  assign commit_fail = fail_q;
  assign done_thread = commit_thread_q;
  assign commit_active = commit_active_q;
  assign commit_thread = commit_thread_q;

  // Active in the previous cycle, its handshake cycle left out
  assign commit_was_active = was_active_q;

  // Abort, ignored for a thread whose commit was past its handshake when it arrived
  logic abort_q;
  logic abort_thread_q;
  logic abort_ignored;
  logic abort_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= l2_abort_valid;
    end
  end

  always_ff @(posedge clk) begin
    abort_thread_q <= l2_abort_thread;
  end

  assign abort_ignored = abort_q & was_active_q & (commit_thread_q == abort_thread_q);
  assign abort_now = abort_q & !abort_ignored;

  // Abort against a commit request of its thread
  logic request_valid_q;
  logic request_thread_q;
  logic handshake_q;
  logic request_hit;
  logic request_marked_q;
  logic commit_marked_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid_q <= 1'b0;
      handshake_q <= 1'b0;
    end else begin
      request_valid_q <= l2_commit_valid;
      handshake_q <= commit_handshake;
    end
  end

  always_ff @(posedge clk) begin
    request_thread_q <= l2_commit_thread;
  end

  // The abort and the request seen here are a cycle old. The mark waits with the request
  // until the cycle after its handshake, and then goes straight to the start decision,
  // because the commit may start in that very cycle.
  assign request_hit = abort_now & request_valid_q & (request_thread_q == abort_thread_q);
  assign marked = commit_marked_q | (handshake_q & (request_marked_q | request_hit));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_marked_q <= 1'b0;
      commit_marked_q <= 1'b0;
    end else begin
      request_marked_q <= (request_marked_q | request_hit) & !handshake_q;
      commit_marked_q <= marked & !start_ok;
    end
  end

  logic protocol_error_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      protocol_error_q <= 1'b0;
    end else begin
      protocol_error_q <= abort_ignored;
    end
  end

  assign protocol_error_event = protocol_error_q;

  for (genvar t = 0; t < 2; t++) begin : g_clear
    logic own_commit;

    assign own_commit = (commit_thread_q == 1'(t));
    assign spill_kill[t] = abort_now & (abort_thread_q == 1'(t));
    assign thread_clear[t] = spill_kill[t] | (fail_start & own_commit);
    assign signature_clear[t] = thread_clear[t] | ((empty_start | last_handshake) & own_commit);

    // Same as the clear, but armed by the last line while it waits at the port, which keeps
    // the L2's ready off the data inputs of the signature flops.
    assign signature_wipe[t] = thread_clear[t] | ((empty_start | (out_valid_q & out_q.last)) & own_commit);
  end

  // D1: read issue on credit
  logic       d1_valid_q;
  logic [8:0] d1_entry_q;
  logic       d1_last_q;
  logic [2:0] held_q;

  // held_q counts lines issued and not yet accepted. The output register and the skid
  // buffer hold four, so a full stream fits when the L2 stops taking lines.
  assign read_issue = d1_valid_q & !spill_busy & !held_q[2];
  assign candidate_take = candidate_valid & (!d1_valid_q | read_issue);
  assign read_entry = d1_entry_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d1_valid_q <= 1'b0;
      held_q <= '0;
    end else begin
      d1_valid_q <= candidate_take | (d1_valid_q & !read_issue);
      held_q <= held_q + 3'(read_issue) - 3'(drain_handshake);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take) begin
      d1_entry_q <= candidate_entry;
      d1_last_q <= candidate_last;
    end
  end

  // D2: register the read
  logic         d2_valid_q;
  logic [8:0]   d2_entry_q;
  logic         d2_last_q;
  logic         read_clock;
  logic [511:0] line_data_q;
  logic [63:0]  line_check_q;
  logic [48:0]  line_tag_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d2_valid_q <= 1'b0;
    end else begin
      d2_valid_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    d2_entry_q <= d1_entry_q;
    d2_last_q <= d1_last_q;
  end

  tmob_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (d2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    line_data_q <= read_data;
    line_check_q <= read_check;
    line_tag_q <= tag_stored;
  end

  // D3: correct
  logic         d3_valid_q;
  logic [8:0]   d3_entry_q;
  logic         d3_last_q;
  logic [511:0] corrected_data;
  logic [63:0]  corrected_ecc;
  logic [41:0]  corrected_addr;
  logic [7:0]   word_corrected;
  logic [7:0]   word_uncorrectable;
  logic         tag_corrected;
  logic         tag_uncorrectable;
  line_t        corrected_line;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      d3_valid_q <= 1'b0;
    end else begin
      d3_valid_q <= d2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    d3_entry_q <= d2_entry_q;
    d3_last_q <= d2_last_q;
  end

  for (genvar i = 0; i < 8; i++) begin : g_word
    tmob_secded72_dec u_corrector (
      .data          (line_data_q[64*i +: 64]),
      .check         (line_check_q[8*i +: 8]),
      .data_out      (corrected_data[64*i +: 64]),
      .check_out     (corrected_ecc[8*i +: 8]),
      .corrected     (word_corrected[i]),
      .uncorrectable (word_uncorrectable[i])
    );
  end

  tmob_tag_dec u_tag_corrector (
    .stored        (line_tag_q),
    .line_addr     (corrected_addr),
    .corrected     (tag_corrected),
    .uncorrectable (tag_uncorrectable)
  );

  assign corrected_line = {word_corrected, word_uncorrectable, tag_corrected, tag_uncorrectable,
                           d3_entry_q, d3_last_q, |word_uncorrectable,
                           corrected_addr, corrected_ecc, corrected_data};

  // Error counts of the lines that the L2 takes, two cycles after the handshake
  function automatic logic [3:0] ones(input logic [7:0] flags);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(flags[i]);
    end
    return count;
  endfunction

  logic       taken_q;
  logic [7:0] word_corrected_q;
  logic [7:0] word_uncorrectable_q;
  logic       tag_corrected_taken_q;
  logic       tag_uncorrectable_taken_q;
  logic [3:0] data_corrected_count_q;
  logic [3:0] data_uncorrectable_count_q;
  logic       tag_corrected_q;
  logic       tag_uncorrectable_q;

  always_ff @(posedge clk) begin
    word_corrected_q <= out_q.word_corrected;
    word_uncorrectable_q <= out_q.word_uncorrectable;
    tag_corrected_taken_q <= out_q.tag_corrected;
    tag_uncorrectable_taken_q <= out_q.tag_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      taken_q <= 1'b0;
      tag_corrected_q <= 1'b0;
      tag_uncorrectable_q <= 1'b0;
      data_corrected_count_q <= '0;
      data_uncorrectable_count_q <= '0;
    end else begin
      taken_q <= drain_handshake;
      tag_corrected_q <= taken_q & tag_corrected_taken_q;
      tag_uncorrectable_q <= taken_q & tag_uncorrectable_taken_q;
      data_corrected_count_q <= taken_q ? ones(word_corrected_q) : 4'd0;
      data_uncorrectable_count_q <= taken_q ? ones(word_uncorrectable_q) : 4'd0;
    end
  end

  assign data_corrected_count = data_corrected_count_q;
  assign data_uncorrectable_count = data_uncorrectable_count_q;
  assign tag_corrected_event = tag_corrected_q;
  assign tag_uncorrectable_event = tag_uncorrectable_q;

  // Lines taken by the L2 in the last three cycles, newest first
  logic [1:0]       taken_older_q;
  logic [2:0]       taken_thread_q;
  logic [2:0][41:0] taken_addr_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      taken_older_q <= '0;
    end else begin
      taken_older_q <= {taken_older_q[0], taken_q};
    end
  end

  always_ff @(posedge clk) begin
    taken_thread_q <= {taken_thread_q[1:0], commit_thread_q};
    taken_addr_q <= {taken_addr_q[1:0], out_q.addr};
  end

  assign taken_valid = {taken_older_q, taken_q};
  assign taken_thread = taken_thread_q;
  assign taken_addr = taken_addr_q;

  // Output register and skid buffer
  line_t      skid [3];
  logic [1:0] skid_count_q;
  logic [1:0] read_pointer_q;
  logic [1:0] write_pointer_q;
  logic       skid_empty;
  logic       out_free;
  logic       out_load;
  logic       skid_push;
  logic       skid_pop;
  line_t      out_next;
  logic       out_clock;

  assign skid_empty = (skid_count_q == 2'd0);
  assign out_free = !out_valid_q | l2_drain_ready;
  assign out_load = out_free & (d3_valid_q | !skid_empty);
  assign skid_push = d3_valid_q & !(out_free & skid_empty);
  assign skid_pop = out_free & !skid_empty;
  assign out_next = skid_empty ? corrected_line : skid[read_pointer_q];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
      skid_count_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      out_valid_q <= (out_valid_q & !l2_drain_ready) | out_load;
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
      if (skid_pop) begin
        read_pointer_q <= (read_pointer_q == 2'd2) ? 2'd0 : read_pointer_q + 2'd1;
      end
      if (skid_push) begin
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      end
    end
  end

  // The flags are reset so that the port shows no unknown control bit before the first line.
  tmob_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load | core_reset),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (core_reset) begin
      out_q.last <= 1'b0;
      out_q.poison <= 1'b0;
      out_q.tag_uncorrectable <= 1'b0;
    end else begin
      out_q <= out_next;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_skid
    logic  skid_clock;
    line_t skid_q;

    tmob_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push & (write_pointer_q == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_q <= corrected_line;
    end

    assign skid[k] = skid_q;
  end

  // The credit count keeps the skid buffer from overflowing.
  skid_room: assert property (@(posedge clk)
    core_reset || !(skid_push && !skid_pop && (skid_count_q == 2'd3)));

  assign drain_valid = out_valid_q;
  assign drain_thread = commit_thread_q;
  assign drain_addr = out_q.addr;
  assign drain_last = out_q.last;
  assign drain_data = out_q.data;
  assign drain_ecc = out_q.ecc;
  assign drain_poison = out_q.poison;
  assign drain_addr_error = out_q.tag_uncorrectable;
  assign drain_held = out_valid_q & !l2_drain_ready;
  assign drain_clear = drain_handshake;
  assign drain_clear_entry = out_q.entry;

endmodule
