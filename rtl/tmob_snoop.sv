// Snoop checker: one request a cycle, answered five cycles after acceptance.
// S1 hashes the address into the four bank indices, and S2 reads both signatures and, on a
// hit, the set's four tags unless a spill or the drain holds them. S3 decides per thread from
// the exact tag compare, or conflict when the tags were busy, and adds conflict for a live
// spill of the line not yet in the signature and for the line taken by the L2 on the drain
// port since acceptance. S4 and S5 carry the answer to the north edge.

module tmob_snoop #(
  parameter int SIG_BITS = 1024,
  localparam int BANK_BITS = SIG_BITS / 4,
  localparam int INDEX_WIDTH = $clog2(BANK_BITS)
) (
  input  logic                        clk,
  input  logic                        core_reset,

  // Snoop port
  input  logic                        snoop_req_valid,
  input  logic [41:0]                 snoop_req_addr,
  output logic                        response_valid,
  output logic [1:0]                  response_conflict,

  // Configuration
  input  logic [127:0]                seed_active,
  input  logic                        sig_filter_enable,

  // Signature probe
  output logic [3:0][INDEX_WIDTH-1:0] probe_index,
  input  logic [1:0]                  probe_hit,

  // Tags
  output logic                        tag_read,
  output logic [6:0]                  tag_read_set,
  output logic [48:0]                 tag_lookup,
  input  logic                        tag_busy,
  input  logic [3:0]                  tag_match,
  input  logic [3:0]                  tag_ambiguous,

  // Entry state read in S3, set given in S2
  output logic [6:0]                  state_set_next,
  input  logic [3:0]                  state_valid,
  input  logic [3:0]                  state_owner,

  // Spill in flight
  input  logic                        inflight_valid,
  input  logic                        inflight_thread,
  input  logic [41:0]                 inflight_addr,
  input  logic [1:0]                  spill_kill,

  // Lines taken on the drain port in the last three cycles
  input  logic [2:0]                  taken_valid,
  input  logic [2:0]                  taken_thread,
  input  logic [2:0][41:0]            taken_addr
);

  // S0: north-edge registers
  logic        s1_valid_q;
  logic [41:0] s1_addr_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= snoop_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_addr_q <= snoop_req_addr;
  end

  // S1: bank indices, set and looked-up codeword
  logic [3:0][INDEX_WIDTH-1:0] index_s1;
  logic [6:0]                  set_s1;
  logic [6:0]                  check_s1;

  for (genvar b = 0; b < 4; b++) begin : g_hash
    tmob_sig_hash #(.BANK_BITS(BANK_BITS)) u_hash (
      .line_addr (s1_addr_q),
      .seed      (seed_active[32*b +: 32]),
      .index     (index_s1[b])
    );
  end

  tmob_set_fold u_set_fold (
    .line_addr (s1_addr_q),
    .set_index (set_s1)
  );

  tmob_tag_enc u_tag_enc (
    .line_addr (s1_addr_q),
    .check     (check_s1)
  );

  logic                        s2_valid_q;
  logic [3:0][INDEX_WIDTH-1:0] s2_index_q;
  logic [6:0]                  s2_set_q;
  logic [6:0]                  s2_check_q;
  logic [41:0]                 s2_addr_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_index_q <= index_s1;
    s2_set_q <= set_s1;
    s2_check_q <= check_s1;
    s2_addr_q <= s1_addr_q;
  end

  // S2: signatures, tag read and the spill in flight
  logic [1:0] signature_hit;
  logic       inflight_match;

  assign probe_index = s2_index_q;
  assign signature_hit = sig_filter_enable ? probe_hit : 2'b11;

  assign tag_read = s2_valid_q & (|signature_hit);
  assign tag_read_set = s2_set_q;
  assign state_set_next = s2_set_q;
  assign tag_lookup = {s2_check_q, s2_addr_q};

  assign inflight_match = inflight_valid & (inflight_addr == s2_addr_q);

  logic        s3_valid_q;
  logic [1:0]  s3_signature_hit_q;
  logic        s3_busy_q;
  logic [1:0]  s3_inflight_q;
  logic [41:0] s3_addr_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_signature_hit_q <= signature_hit;
    s3_busy_q <= tag_busy;
    s3_inflight_q[0] <= inflight_match & !inflight_thread;
    s3_inflight_q[1] <= inflight_match & inflight_thread;
    s3_addr_q <= s2_addr_q;
  end

  // S3: decision
  logic [3:0] near;
  logic [1:0] exact;
  logic [1:0] inflight_live;
  logic [2:0] taken_match;
  logic [1:0] drained;
  logic [1:0] conflict;

  assign near = state_valid & (tag_match | tag_ambiguous);
  assign exact[0] = |(near & ~state_owner);
  assign exact[1] = |(near & state_owner);

  // An abort sampled in S2 drops the spill that was then in P1, and for the snoops it also
  // takes back the one that was then in P2, whose line it removes a cycle later.
  assign inflight_live = s3_inflight_q & ~spill_kill;

  // The lines taken from S0 to S2 are gone from the valid flops, and after a commit's last
  // line from the signature too, but the L2 may have looked the snoop up before they arrived.
  for (genvar k = 0; k < 3; k++) begin : g_taken
    assign taken_match[k] = taken_valid[k] & (taken_addr[k] == s3_addr_q);
  end

  assign drained[0] = |(taken_match & ~taken_thread);
  assign drained[1] = |(taken_match & taken_thread);

  // Busy tags answer conflict for every thread whose signature hit.
  assign conflict = (s3_signature_hit_q & (s3_busy_q ? 2'b11 : exact)) | inflight_live | drained;

  // S4 and S5: carry to the response flops
  logic       s4_valid_q;
  logic [1:0] s4_conflict_q;
  logic       s5_valid_q;
  logic [1:0] s5_conflict_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s4_conflict_q <= 2'b00;
      s5_conflict_q <= 2'b00;
    end else begin
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      s4_conflict_q <= s3_valid_q ? conflict : 2'b00;
      s5_conflict_q <= s4_conflict_q;
    end
  end

  assign response_valid = s5_valid_q;
  assign response_conflict = s5_conflict_q;

endmodule
