// Testbench package: SRAM error hooks, line and tag codes, set fold and signature hash
package tmob_tb_pkg;

  // SRAM write error hooks, XORed into every word written while nonzero
  bit [63:0] tag_write_flip = '0;
  bit [63:0] data_write_flip = '0;
  bit [63:0] check_write_flip = '0;

  localparam int ENTRIES = 512;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int SIG_BITS = 768;
  localparam int BANK_BITS = SIG_BITS / 4;

  typedef bit [41:0] line_t;
  typedef bit [48:0] tag_word_t;

  // Code tables
  bit [63:0] data_check_mask[8];
  bit [41:0] tag_check_mask[7];
  int        data_syndrome_bit[256];
  int        tag_syndrome_bit[128];
  bit        codes_ready = 0;

  function automatic int ones(longint unsigned value);
    int count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // Columns are weight-3 values in increasing order, then weight-5 values.
  // Check bit k has column (1 << k). Syndrome tables give the bit to flip,
  // -1 for an uncorrectable syndrome and 100 + k for check bit k.
  function automatic void init_codes();
    int bit_index;
    if (codes_ready)
      return;

    foreach (data_check_mask[k])
      data_check_mask[k] = '0;
    foreach (data_syndrome_bit[s])
      data_syndrome_bit[s] = -1;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int column = 1; column < 256 && bit_index < 64; column++)
        if (ones(column) == weight && (weight == 3 || bit_index >= 56)) begin
          for (int k = 0; k < 8; k++)
            if (column[k])
              data_check_mask[k][bit_index] = 1'b1;
          data_syndrome_bit[column] = bit_index;
          bit_index++;
        end
    for (int k = 0; k < 8; k++)
      data_syndrome_bit[1 << k] = 100 + k;

    foreach (tag_check_mask[k])
      tag_check_mask[k] = '0;
    foreach (tag_syndrome_bit[s])
      tag_syndrome_bit[s] = -1;
    bit_index = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int column = 1; column < 128 && bit_index < 42; column++)
        if (ones(column) == weight && (weight == 3 || bit_index >= 35)) begin
          for (int k = 0; k < 7; k++)
            if (column[k])
              tag_check_mask[k][bit_index] = 1'b1;
          tag_syndrome_bit[column] = bit_index;
          bit_index++;
        end
    for (int k = 0; k < 7; k++)
      tag_syndrome_bit[1 << k] = 100 + k;

    codes_ready = 1;
  endfunction

  // Line code
  function automatic bit [7:0] word_check(bit [63:0] data);
    bit [7:0] check;
    for (int k = 0; k < 8; k++)
      check[k] = ^(data & data_check_mask[k]);
    return check;
  endfunction

  function automatic bit [63:0] line_ecc(bit [511:0] data);
    bit [63:0] ecc;
    for (int w = 0; w < 8; w++)
      ecc[8*w +: 8] = word_check(data[64*w +: 64]);
    return ecc;
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable (sent as read)
  function automatic void decode_word(input bit [63:0] data, input bit [7:0] check,
                                      output bit [63:0] data_out, output bit [7:0] check_out,
                                      output int status);
    bit [7:0] syndrome;
    int position;
    syndrome = check ^ word_check(data);
    data_out = data;
    check_out = check;
    status = 0;
    if (syndrome != 0) begin
      position = data_syndrome_bit[syndrome];
      if (position < 0) begin
        status = 2;
      end else if (position >= 100) begin
        check_out[position - 100] = ~check_out[position - 100];
        status = 1;
      end else begin
        data_out[position] = ~data_out[position];
        status = 1;
      end
    end
  endfunction

  // Tag code
  function automatic bit [6:0] tag_check(line_t line);
    bit [6:0] check;
    for (int k = 0; k < 7; k++)
      check[k] = ^(line & tag_check_mask[k]);
    return check;
  endfunction

  function automatic tag_word_t tag_codeword(line_t line);
    return {tag_check(line), line};
  endfunction

  function automatic int tag_distance(tag_word_t stored, line_t line);
    return ones(longint'(stored ^ tag_codeword(line)));
  endfunction

  function automatic void decode_tag(input tag_word_t stored, output line_t line, output int status);
    bit [6:0] syndrome;
    int position;
    syndrome = stored[48:42] ^ tag_check(stored[41:0]);
    line = stored[41:0];
    status = 0;
    if (syndrome != 0) begin
      position = tag_syndrome_bit[syndrome];
      if (position < 0)
        status = 2;
      else begin
        status = 1;
        if (position < 100)
          line[position] = ~line[position];
      end
    end
  endfunction

  // Set fold and entry index
  function automatic bit [6:0] set_of(line_t line);
    return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ line[41:35];
  endfunction

  function automatic line_t line_in_set(bit [6:0] set, bit [34:0] upper);
    line_t line;
    line = {upper, 7'b0};
    line[6:0] = set ^ set_of(line);
    return line;
  endfunction

  // Signature hash
  function automatic bit [15:0] rotl16(bit [15:0] value, int amount);
    bit [31:0] doubled;
    doubled = {value, value} << (amount % 16);
    return doubled[31:16];
  endfunction

  function automatic bit [15:0] bank_hash(bit [31:0] seed, line_t line);
    bit [15:0] hash = '0;
    for (int i = 0; i < 42; i++)
      if (line[i])
        hash ^= rotl16(seed[15:0], i % 16) ^ rotl16(seed[31:16], (i / 16 + 7 * i) % 16);
    return hash;
  endfunction

  function automatic int bank_index(bit [31:0] seed, line_t line);
    return (int'(bank_hash(seed, line)) * BANK_BITS) >> 16;
  endfunction

  // Stimulus random numbers, independent of the simulator's own generator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [511:0] random_line_data();
    bit [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = random32();
    return data;
  endfunction

  function automatic line_t random_line();
    bit [31:0] high;
    high = random32();
    return {high[9:0], random32()};
  endfunction

endpackage
