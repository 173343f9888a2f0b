// Seeded signature hash of one bank.
// Address bit i contributes the low seed half rotated by i % 16 and the high half rotated by
// (i / 16 + 7 * i) % 16. We fold the address into one 16-bit vector per rotation pattern
// first, so every hash bit is a cyclic AND-XOR of a seed half with a fold: the same function
// with about half the gates, and the folds do not depend on the seed.

module tmob_sig_hash #(
  parameter int BANK_BITS = 256,
  localparam int INDEX_WIDTH = $clog2(BANK_BITS)
) (
  input  logic [41:0]            line_addr,
  input  logic [31:0]            seed,
  output logic [INDEX_WIDTH-1:0] index
);

  // Rotation of the upper seed half for address bit i
  function automatic int high_rotation(input int i);
    return (i / 16 + 7 * i) % 16;
  endfunction

  // Address folds
  logic [15:0] low_fold;
  logic [15:0] high_fold;

  always_comb begin
    low_fold = '0;
    high_fold = '0;
    for (int i = 0; i < 42; i++) begin
      low_fold[i % 16] = low_fold[i % 16] ^ line_addr[i];
      high_fold[high_rotation(i)] = high_fold[high_rotation(i)] ^ line_addr[i];
    end
  end

  // Cyclic AND-XOR with the seed halves
  logic [15:0] hash;

  for (genvar k = 0; k < 16; k++) begin : g_hash
    logic [31:0] terms;

    for (genvar j = 0; j < 16; j++) begin : g_term
      assign terms[j] = seed[j] & low_fold[(k - j + 16) % 16];
      assign terms[16 + j] = seed[16 + j] & high_fold[(k - j + 16) % 16];
    end

    assign hash[k] = ^terms;
  end

  // Scale to the bank size
  assign index = INDEX_WIDTH'(((INDEX_WIDTH + 16)'(hash) * (INDEX_WIDTH + 16)'(BANK_BITS)) >> 16);

endmodule
