// Hamming distance class of two tag codewords: at most one bit, exactly two, or more

module tmob_tag_distance (
  input  logic [48:0] stored,
  input  logic [48:0] lookup,
  output logic        match,
  output logic        ambiguous
);

  // This sits in the P2 way-select path, so we count differing bits in a saturating tree
  // of thermometer codes (at least one, two, three) instead of adding them up. Node i of
  // the heap combines nodes 2i and 2i+1, and leaves 64 to 127 hold the bits.
  localparam int LEAVES = 64;

  logic [LEAVES-1:0]   difference;
  logic [2*LEAVES-1:1] one_or_more;
  logic [2*LEAVES-1:1] two_or_more;
  logic [2*LEAVES-1:1] three_or_more;

  assign difference = {{(LEAVES - 49){1'b0}}, stored ^ lookup};

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      one_or_more[LEAVES + leaf] = difference[leaf];
      two_or_more[LEAVES + leaf] = 1'b0;
      three_or_more[LEAVES + leaf] = 1'b0;
    end

    for (int node = LEAVES - 1; node >= 1; node--) begin
      one_or_more[node] = one_or_more[2*node] | one_or_more[2*node+1];
      two_or_more[node] = two_or_more[2*node] | two_or_more[2*node+1]
                        | (one_or_more[2*node] & one_or_more[2*node+1]);
      three_or_more[node] = three_or_more[2*node] | three_or_more[2*node+1]
                          | (two_or_more[2*node] & one_or_more[2*node+1])
                          | (one_or_more[2*node] & two_or_more[2*node+1]);
    end
  end

  assign match = !two_or_more[1];
  assign ambiguous = two_or_more[1] & !three_or_more[1];

endmodule
