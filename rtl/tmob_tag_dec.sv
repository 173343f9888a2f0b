// SEC-DED corrector for a stored tag codeword {check, line address}

module tmob_tag_dec (
  input  logic [48:0] stored,
  output logic [41:0] line_addr,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same column order as tmob_tag_enc
  function automatic logic [6:0] column(input int index);
    int wanted_weight;
    int rank;
    int count;
    int weight;
    logic [6:0] result;
    wanted_weight = (index < 35) ? 3 : 5;
    rank = (index < 35) ? index : index - 35;
    count = 0;
    result = '0;
    for (int value = 0; value < 128; value++) begin
      weight = 0;
      for (int position = 0; position < 7; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == wanted_weight) begin
        if (count == rank) begin
          result = 7'(value);
        end
        count++;
      end
    end
    return result;
  endfunction

  // Syndrome
  logic [6:0] recomputed;
  logic [6:0] syndrome;

  tmob_tag_enc u_enc (
    .line_addr (stored[41:0]),
    .check     (recomputed)
  );

  assign syndrome = stored[48:42] ^ recomputed;

  // Locate the flipped bit
  logic [41:0] address_flip;
  logic [6:0]  check_flip;

  for (genvar j = 0; j < 42; j++) begin : g_address_flip
    localparam logic [6:0] COLUMN = column(j);
    assign address_flip[j] = (syndrome == COLUMN);
  end

  for (genvar k = 0; k < 7; k++) begin : g_check_flip
    assign check_flip[k] = (syndrome == 7'(1 << k));
  end

  assign line_addr = stored[41:0] ^ address_flip;
  assign corrected = (|address_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & !corrected;

endmodule
