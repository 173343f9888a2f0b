// Write-set signatures of both threads, four hash banks each.
// A written spill sets one bit per bank of its thread at the end of P2, and commit, abort or a
// failed commit clears the thread's signature in one cycle. A snoop's four bank indices read
// one bit per bank and thread, and a thread hits when all four are set. Every bank sits behind
// its own clock gate, opened for each spill of its thread in P2. The late P2 write decision
// goes to the flops' data, because at the gate it had lost the depth of the gate's own
// subtree and the gate's setup time, and missed 850 MHz after the clock tree.
// The wipe on the flops' data is armed ahead of the clear, so the gate opens for a spill only
// while no wipe is armed: an armed wipe takes effect in the cycle of the clear alone. No
// written spill of the thread meets an armed wipe, so only spills that write nothing lose
// their P2 opening.

module tmob_signature #(
  parameter int SIG_BITS = 1024,
  localparam int BANK_BITS = SIG_BITS / 4,
  localparam int INDEX_WIDTH = $clog2(BANK_BITS)
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            core_reset,

  // Set from a written spill, within the P2 cycle of a spill of that thread
  input  logic [1:0]                      set_stage,
  input  logic [1:0]                      set_enable,
  input  logic [3:0][INDEX_WIDTH-1:0]     set_index,

  // Clear by thread, and a superset of it that never meets a set of the same thread
  input  logic [1:0]                      clear,
  input  logic [1:0]                      wipe,

  // Probe
  input  logic [3:0][INDEX_WIDTH-1:0]     probe_index,
  output logic [1:0]                      probe_hit,

  output logic [1:0]                      nonempty
);

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic       bank_enable;
    logic [3:0] probe_bit;
    logic       nonempty_q;

    assign bank_enable = core_reset | clear[t] | (set_stage[t] & !wipe[t]);

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic                 bank_clock;
      logic [BANK_BITS-1:0] bits_q;
      logic [BANK_BITS-1:0] set_bit;

      tmob_clock_gate u_gate (
        .clk       (clk),
        .enable    (bank_enable),
        .scan_en   (scan_en),
        .gated_clk (bank_clock)
      );

      assign set_bit = set_enable[t] ? BANK_BITS'(1) << set_index[b] : '0;

      always_ff @(posedge bank_clock) begin
        if (core_reset | wipe[t]) begin
          bits_q <= '0;
        end else begin
          bits_q <= bits_q | set_bit;
        end
      end

      assign probe_bit[b] = bits_q[probe_index[b]];
    end

    assign probe_hit[t] = &probe_bit;

    always_ff @(posedge clk) begin
      if (core_reset | clear[t]) begin
        nonempty_q <= 1'b0;
      end else if (set_enable[t]) begin
        nonempty_q <= 1'b1;
      end
    end

    assign nonempty[t] = nonempty_q;

    wipe_without_set: assert property (@(posedge clk) core_reset || !(set_enable[t] && wipe[t]));
    wipe_only_at_clear: assert property (@(posedge clk) core_reset || !(bank_enable && wipe[t]) || clear[t]);
    set_within_stage: assert property (@(posedge clk) core_reset || !set_enable[t] || set_stage[t]);
  end

endmodule
