// (72,64) SEC-DED corrector for one stored word

module tmob_secded72_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic [7:0]  check_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // Data bits 0 to 55 take the weight-3 bytes in increasing order, bits 56 to 63 the first eight weight-5 bytes.
  function automatic logic [7:0] column(input int index);
    int wanted_weight;
    int rank;
    int count;
    int weight;
    logic [7:0] result;
    wanted_weight = (index < 56) ? 3 : 5;
    rank = (index < 56) ? index : index - 56;
    count = 0;
    result = '0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == wanted_weight) begin
        if (count == rank) begin
          result = 8'(value);
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] check_mask(input int check_bit);
    logic [63:0] mask;
    logic [7:0] bit_column;
    for (int index = 0; index < 64; index++) begin
      bit_column = column(index);
      mask[index] = |(bit_column & (8'(1) << check_bit));
    end
    return mask;
  endfunction

  // Syndrome
  logic [7:0] syndrome;

  for (genvar k = 0; k < 8; k++) begin : g_syndrome
    localparam logic [63:0] MASK = check_mask(k);
    assign syndrome[k] = check[k] ^ (^(data & MASK));
  end

  // Locate the flipped bit
  logic [63:0] data_flip;
  logic [7:0]  check_flip;

  for (genvar j = 0; j < 64; j++) begin : g_data_flip
    localparam logic [7:0] COLUMN = column(j);
    assign data_flip[j] = (syndrome == COLUMN);
  end

  for (genvar k = 0; k < 8; k++) begin : g_check_flip
    assign check_flip[k] = (syndrome == 8'(1 << k));
  end

  assign data_out = data ^ data_flip;
  assign check_out = check ^ check_flip;
  assign corrected = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & !corrected;

endmodule
