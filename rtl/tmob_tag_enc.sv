// SEC-DED check bits of a 42-bit line address

module tmob_tag_enc (
  input  logic [41:0] line_addr,
  output logic [6:0]  check
);

  // Address bits 0 to 34 take the weight-3 7-bit values in increasing order, bits 35 to 41 the first seven weight-5 values.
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

  function automatic logic [41:0] check_mask(input int check_bit);
    logic [41:0] mask;
    logic [6:0] bit_column;
    for (int index = 0; index < 42; index++) begin
      bit_column = column(index);
      mask[index] = |(bit_column & (7'(1) << check_bit));
    end
    return mask;
  endfunction

  for (genvar k = 0; k < 7; k++) begin : g_check
    localparam logic [41:0] MASK = check_mask(k);
    assign check[k] = ^(line_addr & MASK);
  end

endmodule
