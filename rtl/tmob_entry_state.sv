// Valid and owning-thread flops of the 512 entries, with the drain's search.
// A spill's write from P2 lands here a cycle later, abort and failed commit clear a thread's
// lines in one cycle, and the drain's handshake clears its own entry. The search walks the
// committing thread's lines in entry order, one a cycle: from registered group summaries it
// finds and then fetches the next non-empty 16-entry group while the picker sends the
// current one.

module tmob_entry_state (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,

  // Spill write at the end of P2
  input  logic [3:0]  write_way,
  input  logic [6:0]  write_set,
  input  logic        write_thread,

  // Drain handshake
  input  logic        drain_clear,
  input  logic [8:0]  drain_clear_entry,

  // Gang clear by thread
  input  logic [1:0]  thread_clear,

  // Set read for the spill's P2 or the snoop's S3, chosen a cycle ahead
  input  logic        read_spill_next,
  input  logic [6:0]  spill_read_set_next,
  input  logic [6:0]  snoop_read_set_next,
  output logic [3:0]  read_valid,
  output logic [3:0]  read_owner,

  // Drain search
  input  logic        search_start,
  input  logic        search_thread,
  output logic        search_any,
  output logic        candidate_valid,
  output logic [8:0]  candidate_entry,
  output logic        candidate_last,
  input  logic        candidate_take
);

  // Held spill write
  logic [3:0] pending_way_q;
  logic [6:0] pending_set_q;
  logic       pending_thread_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_way_q <= '0;
    end else begin
      pending_way_q <= write_way;
    end
  end

  always_ff @(posedge clk) begin
    pending_set_q <= write_set;
    pending_thread_q <= write_thread;
  end

  // Entry flops, one clock gate per set
  logic [3:0] valid_bits [128];
  logic [3:0] owner_bits [128];
  logic [3:0] drain_clear_way;
  logic       any_thread_clear;

  assign drain_clear_way = drain_clear ? (4'b0001 << drain_clear_entry[1:0]) : 4'b0000;
  assign any_thread_clear = |thread_clear;

  for (genvar s = 0; s < 128; s++) begin : g_set
    logic [3:0] write_here;
    logic [3:0] clear_here;
    logic       set_enable;
    logic       set_clock;
    logic [3:0] valid_q;
    logic [3:0] owner_q;

    assign write_here = (pending_set_q == s[6:0]) ? pending_way_q : 4'b0000;
    assign clear_here = (drain_clear_entry[8:2] == s[6:0]) ? drain_clear_way : 4'b0000;
    assign set_enable = core_reset | any_thread_clear | (|write_here) | (|clear_here);

    tmob_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_enable),
      .scan_en   (scan_en),
      .gated_clk (set_clock)
    );

    // A line written while its own thread is gang-cleared is dropped with the rest.
    always_ff @(posedge set_clock) begin
      for (int w = 0; w < 4; w++) begin
        if (core_reset) begin
          valid_q[w] <= 1'b0;
        end else if (write_here[w]) begin
          valid_q[w] <= !thread_clear[pending_thread_q];
        end else begin
          valid_q[w] <= valid_q[w] & !clear_here[w] & !thread_clear[owner_q[w]];
        end
      end
    end

    always_ff @(posedge set_clock) begin
      for (int w = 0; w < 4; w++) begin
        if (write_here[w]) begin
          owner_q[w] <= pending_thread_q;
        end
      end
    end

    assign valid_bits[s] = valid_q;
    assign owner_bits[s] = owner_q;
  end

  // Set read. A spill's P2 and a snoop's S3 that needs the flops never fall in one cycle,
  // because a spill in P1 keeps the snoop from reading the tags. We register the set a cycle
  // ahead so that the wide read multiplexer starts from flops.
  logic [6:0] read_set_q;

  always_ff @(posedge clk) begin
    read_set_q <= read_spill_next ? spill_read_set_next : snoop_read_set_next;
  end

  assign read_valid = valid_bits[read_set_q];
  assign read_owner = owner_bits[read_set_q];

  logic [511:0] valid_bits_flat;
  logic [511:0] owner_bits_flat;

  for (genvar s = 0; s < 128; s++) begin : g_flat
    assign valid_bits_flat[4*s +: 4] = valid_bits[s];
    assign owner_bits_flat[4*s +: 4] = owner_bits[s];
  end

  // Group summaries of both threads, so that a commit can search in its first cycle
  logic [1:0][31:0] summary_q;
  logic [31:0]      summary;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      summary_q[0][g] <= |(valid_bits_flat[16*g +: 16] & ~owner_bits_flat[16*g +: 16]);
      summary_q[1][g] <= |(valid_bits_flat[16*g +: 16] & owner_bits_flat[16*g +: 16]);
    end
  end

  assign summary = summary_q[search_thread];
  assign search_any = |summary;

  // Group search, first step: the lowest non-empty group above the last one found
  logic        searching_q;
  logic [31:0] search_mask_q;
  logic [31:0] group_request;
  logic [31:0] group_first;
  logic [31:0] group_above;
  logic        group_found;
  logic        found_valid_q;
  logic [31:0] found_group_q;
  logic        find_load;
  logic        fetch_load;

  // The mask rests at all ones between searches, so a new search needs no select here.
  assign group_request = summary & search_mask_q;

  tmob_find_first #(.WIDTH(32)) u_group_first (
    .request (group_request),
    .first   (group_first),
    .above   (group_above)
  );

  assign group_found = |group_request;
  assign find_load = (searching_q | search_start) & (!found_valid_q | fetch_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      searching_q <= 1'b0;
      found_valid_q <= 1'b0;
      search_mask_q <= '1;
    end else if (find_load) begin
      searching_q <= group_found;
      found_valid_q <= group_found;
      search_mask_q <= group_found ? group_above : '1;
    end else if (fetch_load) begin
      found_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (find_load) begin
      found_group_q <= group_first;
    end
  end

  // Group search, second step: fetch the found group's entries
  logic        fetched_valid_q;
  logic [4:0]  fetched_group_q;
  logic [15:0] fetched_mask_q;
  logic        fetch_take;
  logic [4:0]  group_index;
  logic [15:0] group_valid;
  logic [15:0] group_owner;
  logic [15:0] group_mask;

  always_comb begin
    group_index = '0;
    group_valid = '0;
    group_owner = '0;
    for (int g = 0; g < 32; g++) begin
      if (found_group_q[g]) begin
        group_index = group_index | 5'(g);
        group_valid = group_valid | valid_bits_flat[16*g +: 16];
        group_owner = group_owner | owner_bits_flat[16*g +: 16];
      end
    end
  end

  assign group_mask = group_valid & (search_thread ? group_owner : ~group_owner);
  assign fetch_load = found_valid_q & (!fetched_valid_q | fetch_take);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetched_valid_q <= 1'b0;
    end else if (fetch_load) begin
      fetched_valid_q <= 1'b1;
    end else if (fetch_take) begin
      fetched_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetched_group_q <= group_index;
      fetched_mask_q <= group_mask;
    end
  end

  // Picker, from the current group or straight from the fetched one when there is none
  logic        current_valid_q;
  logic [4:0]  current_group_q;
  logic [15:0] current_mask_q;
  logic [4:0]  source_group;
  logic [15:0] source_mask;
  logic [15:0] bit_first;
  logic [15:0] bit_above;
  logic [15:0] rest;
  logic        rest_empty;
  logic [3:0]  bit_index;
  logic        take_current;
  logic        take_fetched;

  assign source_group = current_valid_q ? current_group_q : fetched_group_q;
  assign source_mask = current_valid_q ? current_mask_q : fetched_mask_q;

  tmob_find_first #(.WIDTH(16)) u_bit_first (
    .request (source_mask),
    .first   (bit_first),
    .above   (bit_above)
  );

  always_comb begin
    bit_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (bit_first[i]) begin
        bit_index = bit_index | 4'(i);
      end
    end
  end

  assign rest = source_mask & bit_above;
  assign rest_empty = !(|rest);

  assign candidate_valid = current_valid_q | fetched_valid_q;
  assign candidate_entry = {source_group, bit_index};
  assign candidate_last = rest_empty & !(current_valid_q & fetched_valid_q) & !found_valid_q
                        & !(searching_q & group_found);

  assign take_current = candidate_take & current_valid_q;
  assign take_fetched = candidate_take & !current_valid_q;
  assign fetch_take = take_fetched | (take_current & rest_empty & fetched_valid_q);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_valid_q <= 1'b0;
    end else if (take_fetched) begin
      current_valid_q <= !rest_empty;
    end else if (take_current & rest_empty) begin
      current_valid_q <= fetched_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fetched) begin
      current_group_q <= fetched_group_q;
      current_mask_q <= rest;
    end else if (take_current & rest_empty) begin
      current_group_q <= fetched_group_q;
      current_mask_q <= fetched_mask_q;
    end else if (take_current) begin
      current_mask_q <= rest;
    end
  end

endmodule
