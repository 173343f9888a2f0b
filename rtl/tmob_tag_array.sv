// Tag store of the four ways, one 128x64 macro per way so that a set reads in one cycle.
// The tags serve the spill's probe and write first, then the drain's read, then a snoop.
// A spill or snoop read registers its looked-up codeword with it, and the next cycle
// compares that codeword with all four stored ones (distance class and exact match).

module tmob_tag_array (
  input  logic        clk,
  input  logic        scan_en,

  // Spill probe (P1) and write (P2)
  input  logic        spill_read,
  input  logic [6:0]  spill_read_set,
  input  logic [48:0] spill_lookup,
  input  logic        spill_write_stage,
  input  logic [3:0]  spill_write_way,
  input  logic [6:0]  spill_write_set,
  input  logic [48:0] spill_write_word,

  // Drain read (D1), stored codeword the cycle after
  input  logic        drain_read,
  input  logic [8:0]  drain_read_entry,
  output logic [48:0] drain_stored,

  // Snoop read (S2)
  input  logic        snoop_read,
  input  logic [6:0]  snoop_read_set,
  input  logic [48:0] snoop_lookup,
  output logic        busy,

  // Compare, the cycle after a spill or snoop read
  output logic [3:0]  match,
  output logic [3:0]  ambiguous,
  output logic [3:0]  exact
);

  // Ownership
  logic       snoop_grant;
  logic [6:0] address;

  assign busy = spill_read | spill_write_stage | drain_read;
  assign snoop_grant = snoop_read & !busy;

  always_comb begin
    if (spill_read) begin
      address = spill_read_set;
    end else if (spill_write_stage) begin
      address = spill_write_set;
    end else if (drain_read) begin
      address = drain_read_entry[8:2];
    end else begin
      address = snoop_read_set;
    end
  end

  // Looked-up codeword and drain way, for the cycle after the read
  logic [48:0] lookup_q;
  logic [1:0]  drain_way_q;

  always_ff @(posedge clk) begin
    lookup_q <= spill_read ? spill_lookup : snoop_lookup;
    drain_way_q <= drain_read_entry[1:0];
  end

  // Macros and compare
  logic [63:0] stored [4];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic enable;

    // Every way is enabled through P2 so that only the write enable waits for the compare.
    // The extra reads are harmless, because nobody uses tag read data in the cycle after P2.
    assign enable = spill_read | spill_write_stage | snoop_grant
                  | (drain_read & (drain_read_entry[1:0] == w[1:0]));

    tmob_sram_128x64 u_tag_sram (
      .clk     (clk),
      .ce      (enable),
      .we      (spill_write_way[w]),
      .addr    (address),
      .wdata   ({15'b0, spill_write_word}),
      .rdata   (stored[w]),
      .scan_en (scan_en)
    );

    tmob_tag_distance u_distance (
      .stored    (stored[w][48:0]),
      .lookup    (lookup_q),
      .match     (match[w]),
      .ambiguous (ambiguous[w])
    );

    assign exact[w] = (stored[w][48:0] == lookup_q);
  end

  assign drain_stored = stored[drain_way_q][48:0];

endmodule
