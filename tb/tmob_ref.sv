// Reference model of the overflow buffer: entries, signatures, drained lines, registers and counters
package tmob_ref_pkg;
  import tmob_tb_pkg::*;

  typedef enum int {
    SPILL_NEW,
    SPILL_OVERWRITE,
    DROP_OTHER_THREAD,
    DROP_AMBIGUOUS,
    DROP_FULL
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
  localparam bit [11:0] ADDR_SEED1 = 12'h014;
  localparam bit [11:0] ADDR_SEED3 = 12'h01C;
  localparam bit [11:0] ADDR_COUNTER0 = 12'h020;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [31:0] CTRL_RESET = 32'h0000_0003;
  localparam bit [31:0] PARAMS_VALUE = {16'd512, 16'(SIG_BITS)};
  localparam bit [31:0] SEED_RESET[4] = '{32'h9E37_79B9, 32'h7F4A_7C15, 32'h85EB_CA6B, 32'hC2B2_AE35};

  typedef struct packed {
    bit [41:0]  line;
    bit [511:0] data;
    bit [63:0]  ecc;
    bit         poison;
    bit         addr_error;
    bit [3:0]   corrected_words;
    bit [3:0]   uncorrectable_words;
    bit [1:0]   tag_status;
  } drain_line_t;

  // A counter event is counted in one cycle of [first, last]; the bounds
  // keep the low and high ends of what a register read may return.
  typedef struct {
    int      slot;
    longint  low_amount;
    longint  high_amount;
    longint  first;
    longint  last;
    bit      high_done;
    bit      cancelled;
  } counter_event_t;

  // Expected read: value under ~ignore, or a range for counters
  typedef struct {
    bit [1:0]        resp;
    bit [31:0]       value;
    bit [31:0]       ignore;
    bit              is_range;
    longint unsigned low;
    longint unsigned high;
  } reg_expect_t;

  class tmob_ref;

    // Entries (SRAM contents survive a reset, valid bits do not)
    bit         valid[ENTRIES];
    bit         owner[ENTRIES];
    line_t      line[ENTRIES];
    tag_word_t  tag_word[ENTRIES];
    bit [511:0] data[ENTRIES];
    bit [63:0]  check[ENTRIES];
    longint     written_by[ENTRIES];

    // Signatures and flags
    bit [BANK_BITS-1:0] signature[2][4];
    bit         overflow[2];

    // Registers
    bit [31:0]  ctrl;
    bit [31:0]  seed_register[4];
    bit [31:0]  seed_active[4];
    bit         seed_pending;
    bit         seed_switch_open;
    bit         commit_active;
    bit         commit_thread;

    longint unsigned counter_low[6];
    longint unsigned counter_high[6];
    counter_event_t  counter_events[$];

    bit [15:0]  hash_row[4][42];

    function new();
      init_codes();
      foreach (line[e]) begin
        line[e] = '0;
        tag_word[e] = '0;
        data[e] = '0;
        check[e] = '0;
        written_by[e] = -1;
      end
      reset();
    endfunction

    function void reset();
      foreach (valid[e]) begin
        valid[e] = 0;
        owner[e] = 0;
      end
      for (int t = 0; t < 2; t++) begin
        clear_signature(t);
        overflow[t] = 0;
      end
      ctrl = CTRL_RESET;
      for (int b = 0; b < 4; b++) begin
        seed_register[b] = SEED_RESET[b];
        seed_active[b] = SEED_RESET[b];
      end
      seed_pending = 0;
      seed_switch_open = 0;
      commit_active = 0;
      commit_thread = 0;
      foreach (counter_low[i]) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
      counter_events.delete();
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
      seed_switch_open = 0;
      build_hash_rows();
    endfunction

    // A seed write that meets an open switch window lets the older
    // pending values take effect first, as the block does.
    function void seed_write(int b, bit [31:0] value, bit [31:0] mask);
      if (seed_pending && seed_switch_open)
        apply_seeds();
      seed_register[b] = (seed_register[b] & ~mask) | (value & mask);
      seed_pending = 1;
      seed_switch_open = 0;
    endfunction

    // Counters
    function void count_window(int slot, longint low_amount, longint high_amount, longint first, longint last);
      counter_event_t item;
      if (high_amount == 0)
        return;
      item.slot = slot;
      item.low_amount = low_amount;
      item.high_amount = high_amount;
      item.first = first;
      item.last = last;
      item.high_done = 0;
      item.cancelled = 0;
      counter_events.push_back(item);
    endfunction

    // A clear in cycle k wins over events counted in k: events that
    // may still be counted later stay in the high bound only.
    function void clear_counter(int slot, longint cycle);
      counter_low[slot] = 0;
      counter_high[slot] = 0;
      foreach (counter_events[i])
        if (counter_events[i].slot == slot && counter_events[i].first <= cycle) begin
          counter_events[i].high_done = 1;
          counter_events[i].cancelled = 1;
          if (counter_events[i].last > cycle)
            counter_high[slot] += counter_events[i].high_amount;
        end
    endfunction

    function void end_cycle(longint cycle);
      counter_event_t kept[$];
      foreach (counter_events[i]) begin
        if (counter_events[i].first <= cycle && !counter_events[i].high_done) begin
          counter_high[counter_events[i].slot] += counter_events[i].high_amount;
          counter_events[i].high_done = 1;
        end
        if (counter_events[i].last <= cycle) begin
          if (!counter_events[i].cancelled)
            counter_low[counter_events[i].slot] += counter_events[i].low_amount;
        end else begin
          kept.push_back(counter_events[i]);
        end
      end
      counter_events = kept;
    endfunction

    function longint unsigned saturated(longint unsigned value);
      return value > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : value;
    endfunction

    // Spill placement, from the state at the start of P2
    function spill_outcome_e spill_decide(bit thread, line_t address, output int way, output int distance);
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

    // Spill result at the end of P2 (cycle), counted in P2 or the cycle after
    function void spill_apply(bit thread, line_t address, bit [511:0] line_data, bit [63:0] ecc,
                              spill_outcome_e outcome, int way, int distance,
                              bit [63:0] tag_flip, bit [63:0] data_flip, bit [63:0] check_flip,
                              longint accepted, longint cycle);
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
          written_by[entry] = accepted;
          signature_set(thread, address);
          if (outcome == SPILL_OVERWRITE && distance == 1)
            count_window(TAG_CORRECTED, 1, 1, cycle, cycle + 1);
        end
        DROP_OTHER_THREAD, DROP_FULL: begin
          overflow[thread] = 1;
          count_window(OVERFLOW_DROPS, 1, 1, cycle, cycle + 1);
        end
        DROP_AMBIGUOUS: begin
          overflow[thread] = 1;
          count_window(OVERFLOW_DROPS, 1, 1, cycle, cycle + 1);
          count_window(TAG_UNCORRECTABLE, 1, 1, cycle, cycle + 1);
        end
        default: ;
      endcase
    endfunction

    // Snoop views. A line is present when it is valid, owned by the
    // thread and still within the ambiguous distance of its own tag.
    function bit present(bit thread, line_t address, longint excluded_spill);
      int base = int'(set_of(address)) * WAYS;
      for (int w = 0; w < WAYS; w++)
        if (valid[base + w] && owner[base + w] == thread && line[base + w] == address
            && written_by[base + w] != excluded_spill && tag_distance(tag_word[base + w], address) <= 2)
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
    function int next_drain(bit thread);
      for (int e = 0; e < ENTRIES; e++)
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
      result.addr_error = (status == 2);
      result.poison = 0;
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

    // The drain counts a line's events between its D3 and two cycles
    // later, which lies before the handshake; while the commit runs the
    // reads take the lines still to go as a slack (drain_slack).
    function void drain_accept(int entry, longint cycle);
      drain_line_t result = drain_expect(entry);
      valid[entry] = 0;
      count_window(DATA_CORRECTED, result.corrected_words, result.corrected_words, cycle, cycle + 2);
      count_window(DATA_UNCORRECTABLE, result.uncorrectable_words, result.uncorrectable_words, cycle, cycle + 2);
      if (result.tag_status == 1)
        count_window(TAG_CORRECTED, 1, 1, cycle, cycle + 2);
      if (result.tag_status == 2)
        count_window(TAG_UNCORRECTABLE, 1, 1, cycle, cycle + 2);
    endfunction

    function longint drain_slack(bit thread, int slot);
      longint total = 0;
      drain_line_t result;
      for (int e = 0; e < ENTRIES; e++)
        if (valid[e] && owner[e] == thread) begin
          result = drain_expect(e);
          case (slot)
            DATA_CORRECTED: total += result.corrected_words;
            DATA_UNCORRECTABLE: total += result.uncorrectable_words;
            TAG_CORRECTED: total += (result.tag_status == 1);
            TAG_UNCORRECTABLE: total += (result.tag_status == 2);
            default: ;
          endcase
        end
      return total;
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
      return {26'b0, overflow[1], overflow[0], 1'b0, commit_thread, commit_active, seed_pending};
    endfunction

    function bit [1:0] reg_response(bit [11:0] address, bit write);
      if (address[1:0] != 2'b00)
        return RESP_SLVERR;
      if (address == ADDR_CTRL)
        return RESP_OKAY;
      if (address == ADDR_STATUS || address == ADDR_PARAMS)
        return write ? RESP_SLVERR : RESP_OKAY;
      if (address >= ADDR_SEED0 && address < ADDR_SEED0 + 16)
        return RESP_OKAY;
      if (address >= ADDR_COUNTER0 && address < ADDR_COUNTER0 + 24)
        return RESP_OKAY;
      return RESP_SLVERR;
    endfunction

    function void reg_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe, longint cycle);
      bit [31:0] mask;
      for (int i = 0; i < 4; i++)
        mask[8*i +: 8] = {8{strobe[i]}};
      if (reg_response(address, 1) != RESP_OKAY)
        return;
      if (address == ADDR_CTRL)
        ctrl = ((ctrl & ~mask) | (value & mask)) & CTRL_RESET;
      else if (address >= ADDR_SEED0 && address < ADDR_SEED0 + 16)
        seed_write((address - ADDR_SEED0) >> 2, value, mask);
      else if (address >= ADDR_COUNTER0 && address < ADDR_COUNTER0 + 24)
        clear_counter((address - ADDR_COUNTER0) >> 2, cycle);
    endfunction

    // Value that a read returns when the register is read in this cycle
    function reg_expect_t reg_read(bit [11:0] address);
      reg_expect_t expected;
      int slot;
      expected.resp = reg_response(address, 0);
      expected.value = '0;
      expected.ignore = '0;
      expected.is_range = 0;
      expected.low = 0;
      expected.high = 0;
      if (expected.resp != RESP_OKAY)
        return expected;
      if (address == ADDR_CTRL) begin
        expected.value = ctrl;
      end else if (address == ADDR_STATUS) begin
        expected.value = status_value();
        if (seed_pending && seed_switch_open)
          expected.ignore[0] = 1'b1;
      end else if (address == ADDR_PARAMS) begin
        expected.value = PARAMS_VALUE;
      end else if (address >= ADDR_SEED0 && address < ADDR_SEED0 + 16) begin
        expected.value = seed_register[(address - ADDR_SEED0) >> 2];
      end else begin
        slot = (address - ADDR_COUNTER0) >> 2;
        expected.is_range = 1;
        expected.low = saturated(counter_low[slot]);
        expected.high = saturated(counter_high[slot]);
        if (commit_active)
          expected.high = saturated(expected.high + drain_slack(commit_thread, slot));
      end
      return expected;
    endfunction

  endclass

endpackage
