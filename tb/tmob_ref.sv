// Reference model of the overflow buffer: entries, signatures, drain lines and registers
package tmob_ref_pkg;
  import tmob_tb_pkg::*;

  typedef enum int {
    SPILL_NEW,
    SPILL_OVERWRITE,
    DROP_OTHER_THREAD,
    DROP_AMBIGUOUS,
    DROP_FULL,
    DROP_ABORT,
    DROP_PROTOCOL
  } spill_outcome_e;

  // Counter slots in register order
  localparam int DATA_CORRECTED = 0;
  localparam int DATA_UNCORRECTABLE = 1;
  localparam int TAG_CORRECTED = 2;
  localparam int TAG_UNCORRECTABLE = 3;
  localparam int OVERFLOW_DROPS = 4;
  localparam int PROTOCOL_ERRORS = 5;

  // Register map
  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_PARAMS = 12'h008;
  localparam bit [11:0] ADDR_SEED0 = 12'h010;
  localparam bit [11:0] ADDR_COUNTER0 = 12'h020;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [31:0] CTRL_RESET = 32'h0000_0003;
  localparam bit [31:0] PARAMS_VALUE = {16'd512, 16'(SIG_BITS)};

  typedef bit [31:0] seed_set_t[4];

  function automatic seed_set_t reset_seeds();
    seed_set_t seeds;
    seeds[0] = 32'h9E37_79B9;
    seeds[1] = 32'h7F4A_7C15;
    seeds[2] = 32'h85EB_CA6B;
    seeds[3] = 32'hC2B2_AE35;
    return seeds;
  endfunction

  typedef struct packed {
    bit [41:0]  line;
    bit [511:0] data;
    bit [63:0]  ecc;
    bit         poison;
    bit [3:0]   corrected_words;
    bit [3:0]   uncorrectable_words;
    bit [1:0]   tag_status;
  } drain_line_t;

  class tmob_ref;

    // Entries (SRAM contents survive a reset, valid bits do not)
    bit         valid[ENTRIES];
    bit         owner[ENTRIES];
    line_t      line[ENTRIES];
    tag_word_t  tag_word[ENTRIES];
    bit [511:0] data[ENTRIES];
    bit [63:0]  check[ENTRIES];

    // Signatures and flags
    bit [BANK_BITS-1:0] signature[2][4];
    bit         overflow[2];

    // Registers
    bit [31:0]  ctrl;
    bit [31:0]  seed_register[4];
    bit [31:0]  seed_active[4];
    bit         seed_pending;
    bit         commit_active;
    bit         commit_thread;

    // Counters as a range, so that an event the rules leave open can count or not
    longint unsigned counter_low[6];
    longint unsigned counter_high[6];

    bit [15:0]  hash_row[4][42];

    function new();
      init_codes();
      foreach (line[e]) begin
        line[e] = '0;
        tag_word[e] = '0;
        data[e] = '0;
        check[e] = '0;
      end
      reset();
    endfunction

    function void reset();
      seed_set_t seeds;
      foreach (valid[e]) begin
        valid[e] = 0;
        owner[e] = 0;
      end
      for (int t = 0; t < 2; t++) begin
        clear_signature(t);
        overflow[t] = 0;
      end
      ctrl = CTRL_RESET;
      seeds = reset_seeds();
      for (int b = 0; b < 4; b++) begin
        seed_register[b] = seeds[b];
        seed_active[b] = seeds[b];
      end
      seed_pending = 0;
      commit_active = 0;
      commit_thread = 0;
      foreach (counter_low[i]) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
      build_hash_rows();
    endfunction

    // Signatures
    function void build_hash_rows();
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 42; i++)
          hash_row[b][i] = rotl16(seed_active[b][15:0], i % 16)
                         ^ rotl16(seed_active[b][31:16], (i / 16 + 7 * i) % 16);
    endfunction

    function int signature_index(int b, line_t address);
      bit [15:0] hash = '0;
      for (int i = 0; i < 42; i++)
        if (address[i])
          hash ^= hash_row[b][i];
      return (int'(hash) * BANK_BITS) >> 16;
    endfunction

    function void signature_set(bit thread, line_t address);
      for (int b = 0; b < 4; b++)
        signature[thread][b][signature_index(b, address)] = 1'b1;
    endfunction

    function bit signature_hit(bit thread, line_t address);
      for (int b = 0; b < 4; b++)
        if (!signature[thread][b][signature_index(b, address)])
          return 0;
      return 1;
    endfunction

    function bit signature_empty(bit thread);
      for (int b = 0; b < 4; b++)
        if (signature[thread][b] != '0)
          return 0;
      return 1;
    endfunction

    function void clear_signature(bit thread);
      for (int b = 0; b < 4; b++)
        signature[thread][b] = '0;
    endfunction

    function void apply_seeds();
      for (int b = 0; b < 4; b++)
        seed_active[b] = seed_register[b];
      seed_pending = 0;
      build_hash_rows();
    endfunction

    // Counters
    function void count(int slot, int amount);
      counter_low[slot] += amount;
      counter_high[slot] += amount;
      if (counter_low[slot] > 64'hFFFF_FFFF)
        counter_low[slot] = 64'hFFFF_FFFF;
      if (counter_high[slot] > 64'hFFFF_FFFF)
        counter_high[slot] = 64'hFFFF_FFFF;
    endfunction

    function void count_maybe(int slot, int amount);
      counter_high[slot] += amount;
      if (counter_high[slot] > 64'hFFFF_FFFF)
        counter_high[slot] = 64'hFFFF_FFFF;
    endfunction

    // Spill placement, evaluated with the state at the start of P2
    function spill_outcome_e spill_decide(bit thread, line_t address, output int way, output int distance);
      int index;
      int base;
      int away[4];
      base = int'(set_of(address)) * WAYS;
      way = -1;
      distance = 99;
      for (int w = 0; w < WAYS; w++)
        away[w] = tag_distance(tag_word[base + w], address);

      for (int w = 0; w < WAYS; w++)
        if (valid[base + w] && owner[base + w] != thread && away[w] <= 2)
          return DROP_OTHER_THREAD;

      for (int w = 0; w < WAYS; w++)
        if (valid[base + w] && owner[base + w] == thread && away[w] <= 1) begin
          way = w;
          distance = away[w];
          return SPILL_OVERWRITE;
        end

      for (int w = 0; w < WAYS; w++)
        if (valid[base + w] && owner[base + w] == thread && away[w] == 2)
          return DROP_AMBIGUOUS;

      for (int w = 0; w < WAYS; w++)
        if (!valid[base + w]) begin
          way = w;
          return SPILL_NEW;
        end

      return DROP_FULL;
    endfunction

    // Spill result, applied at the end of P2
    function void spill_apply(bit thread, line_t address, bit [511:0] line_data, bit [63:0] ecc,
                              spill_outcome_e outcome, int way, int distance,
                              bit [63:0] tag_flip, bit [63:0] data_flip, bit [63:0] check_flip);
      int entry;
      case (outcome)
        SPILL_NEW, SPILL_OVERWRITE: begin
          entry = int'(set_of(address)) * WAYS + way;
          valid[entry] = 1;
          owner[entry] = thread;
          line[entry] = address;
          tag_word[entry] = tag_codeword(address) ^ tag_flip[48:0];
          data[entry] = line_data ^ {8{data_flip}};
          check[entry] = ecc ^ check_flip;
          signature_set(thread, address);
          if (outcome == SPILL_OVERWRITE && distance == 1)
            count(TAG_CORRECTED, 1);
        end
        DROP_OTHER_THREAD, DROP_FULL: begin
          overflow[thread] = 1;
          count(OVERFLOW_DROPS, 1);
        end
        DROP_AMBIGUOUS: begin
          overflow[thread] = 1;
          count(OVERFLOW_DROPS, 1);
          count(TAG_UNCORRECTABLE, 1);
        end
        default: ;
      endcase
    endfunction

    // Snoop views
    function bit present(bit thread, line_t address);
      int base = int'(set_of(address)) * WAYS;
      for (int w = 0; w < WAYS; w++)
        if (valid[base + w] && owner[base + w] == thread && line[base + w] == address)
          return 1;
      return 0;
    endfunction

    function bit tag_match(bit thread, line_t address);
      int base = int'(set_of(address)) * WAYS;
      for (int w = 0; w < WAYS; w++)
        if (valid[base + w] && owner[base + w] == thread && tag_distance(tag_word[base + w], address) <= 2)
          return 1;
      return 0;
    endfunction

    // Drain
    function int next_drain(bit thread, int after);
      for (int e = after + 1; e < ENTRIES; e++)
        if (valid[e] && owner[e] == thread)
          return e;
      return -1;
    endfunction

    function int lines_of(bit thread);
      int total = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (valid[e] && owner[e] == thread)
          total++;
      return total;
    endfunction

    function drain_line_t drain_expect(int entry);
      drain_line_t result;
      bit [63:0] word;
      bit [7:0] word_ecc;
      int status;
      line_t address;
      decode_tag(tag_word[entry], address, status);
      result.line = address;
      result.tag_status = 2'(status);
      result.poison = (status == 2);
      result.corrected_words = 0;
      result.uncorrectable_words = 0;
      for (int w = 0; w < 8; w++) begin
        decode_word(data[entry][64*w +: 64], check[entry][8*w +: 8], word, word_ecc, status);
        result.data[64*w +: 64] = word;
        result.ecc[8*w +: 8] = word_ecc;
        if (status == 1)
          result.corrected_words++;
        if (status == 2) begin
          result.uncorrectable_words++;
          result.poison = 1;
        end
      end
      return result;
    endfunction

    // A poisoned tag may or may not count the clean words of its line as poisoned
    function void drain_accept(int entry);
      drain_line_t result = drain_expect(entry);
      valid[entry] = 0;
      count(DATA_CORRECTED, int'(result.corrected_words));
      count(DATA_UNCORRECTABLE, int'(result.uncorrectable_words));
      if (result.tag_status == 1)
        count(TAG_CORRECTED, 1);
      if (result.tag_status == 2) begin
        count(TAG_UNCORRECTABLE, 1);
        count_maybe(DATA_UNCORRECTABLE, 8 - int'(result.uncorrectable_words));
      end
    endfunction

    // Abort and failed commit
    function void clear_thread(bit thread);
      for (int e = 0; e < ENTRIES; e++)
        if (owner[e] == thread)
          valid[e] = 0;
      clear_signature(thread);
      overflow[thread] = 0;
    endfunction

    // Registers
    function bit [31:0] status_value();
      return {26'b0, overflow[1], overflow[0], 1'b0, commit_thread & commit_active, commit_active, seed_pending};
    endfunction

    function bit [1:0] reg_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe);
      bit [31:0] mask;
      for (int i = 0; i < 4; i++)
        mask[8*i +: 8] = {8{strobe[i]}};
      if (address[1:0] != 2'b00)
        return RESP_SLVERR;
      if (address == ADDR_CTRL) begin
        ctrl = ((ctrl & ~mask) | (value & mask)) & CTRL_RESET;
        return RESP_OKAY;
      end
      if (address >= ADDR_SEED0 && address < ADDR_SEED0 + 16) begin
        seed_register[(address - ADDR_SEED0) >> 2] = (seed_register[(address - ADDR_SEED0) >> 2] & ~mask) | (value & mask);
        seed_pending = 1;
        return RESP_OKAY;
      end
      if (address >= ADDR_COUNTER0 && address < ADDR_COUNTER0 + 24) begin
        counter_low[(address - ADDR_COUNTER0) >> 2] = 0;
        counter_high[(address - ADDR_COUNTER0) >> 2] = 0;
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction

    // Counters and STATUS are read as a range or a window by the scoreboard
    function void reg_read(bit [11:0] address, output bit [31:0] value, output bit [1:0] resp);
      value = '0;
      resp = RESP_OKAY;
      if (address[1:0] != 2'b00)
        resp = RESP_SLVERR;
      else if (address == ADDR_CTRL)
        value = ctrl;
      else if (address == ADDR_STATUS)
        value = status_value();
      else if (address == ADDR_PARAMS)
        value = PARAMS_VALUE;
      else if (address >= ADDR_SEED0 && address < ADDR_SEED0 + 16)
        value = seed_register[(address - ADDR_SEED0) >> 2];
      else if (address >= ADDR_COUNTER0 && address < ADDR_COUNTER0 + 24)
        value = 32'(counter_low[(address - ADDR_COUNTER0) >> 2]);
      else
        resp = RESP_SLVERR;
    endfunction

  endclass

endpackage
