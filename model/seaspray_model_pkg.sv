`timescale 1ns/1ps
// Reference model and output scoreboard of seaspray_lfe
package seaspray_model_pkg;

  import seaspray_pkg::*;

  // error reporting
  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("[%0.3f ns] BENCH ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // counter indices
  localparam int LANE_PASSED = 0;
  localparam int LANE_BAD_HEADER = 1;
  localparam int LANE_CRC = 2;
  localparam int LANE_OVERFLOW = 3;
  localparam int LANE_UNMAPPED = 4;
  localparam int BANK_WHOLE = 0;
  localparam int BANK_LOSS = 1;
  localparam int BANK_DUPLICATE = 2;
  localparam int BANK_GENERATION = 3;
  localparam int BANK_QUOTA = 4;
  localparam int BANK_NO_SEGMENT = 5;
  localparam int BANK_TIMEOUT = 6;
  localparam int BANK_LOST = 7;

  function automatic int lane_counter(int lane, int item);
    return 8 * lane + item;
  endfunction

  function automatic int bank_counter(int bank, int item);
    return 64 + 8 * bank + item;
  endfunction

  function automatic int latency_counter(int bank);
    return 96 + bank;
  endfunction

  // fates of a fragment copy
  localparam int FATE_NONE = 0;
  localparam int FATE_STORED = 1;
  localparam int FATE_DUPLICATE = 2;
  localparam int FATE_GENERATION = 3;
  localparam int FATE_QUOTA = 4;
  localparam int FATE_BAD_CRC = 5;
  localparam int FATE_UNMAPPED = 6;

  // decoder states
  localparam int DECODE_SEARCH = 0;
  localparam int DECODE_HEADER = 1;
  localparam int DECODE_PAYLOAD = 2;
  localparam int DECODE_TRAILER = 3;

  localparam int MAP_ENTRIES = 512;
  localparam int COUNTERS = 256;

  // Deterministic xorshift generator, so that Verilator and the four-state simulator draw the same traffic.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 32'd100) < 32'(percent);
    endfunction
  endclass

  // CRC-8 of the header and CRC-32 of the fragment
  function automatic bit [7:0] crc8_update(bit [7:0] crc, bit [7:0] value);
    bit [7:0] result;
    result = crc ^ value;
    for (int i = 0; i < 8; i++) begin
      result = result[7] ? ((result << 1) ^ 8'h07) : (result << 1);
    end
    return result;
  endfunction

  function automatic bit [7:0] header_check(bit [47:0] fields);
    bit [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < 6; i++) crc = crc8_update(crc, fields[8*i +: 8]);
    return crc;
  endfunction

  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] value);
    bit [31:0] result;
    result = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      result = result[0] ? ((result >> 1) ^ 32'hEDB8_8320) : (result >> 1);
    end
    return result;
  endfunction

  function automatic bit [31:0] crc32_word(bit [31:0] crc, bit [63:0] word);
    bit [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++) result = crc32_update(result, word[8*i +: 8]);
    return result;
  endfunction

  function automatic bit [31:0] crc32_text(string text);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = crc32_update(crc, text[i]);
    return ~crc;
  endfunction

  function automatic bit [7:0] crc8_text(string text);
    bit [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < text.len(); i++) crc = crc8_update(crc, text[i]);
    return crc;
  endfunction

  // lane words
  function automatic bit [63:0] header_word(int stream, bit [15:0] sequence_number, bit start_flag,
                                            bit end_flag, int length);
    bit [47:0] fields;
    fields = {10'd0, 6'(stream), sequence_number, start_flag, end_flag, 6'd0, 8'(length)};
    return {HEADER_SYNC, header_check(fields), fields};
  endfunction

  function automatic bit header_good(bit [63:0] word);
    int length;
    length = int'(word[7:0]);
    if (word[63:56] != HEADER_SYNC) return 0;
    if (word[55:48] != header_check(word[47:0])) return 0;
    if (word[47:38] != 0 || word[13:8] != 0) return 0;
    if (length == 0 || length > 128) return 0;
    if (!word[14] && length != 128) return 0;
    return 1;
  endfunction

  // configuration words
  function automatic bit [31:0] command_word(bit [7:0] opcode, bit [7:0] tag, bit [15:0] argument);
    return {opcode, tag, argument};
  endfunction

  function automatic bit [15:0] context_argument(int bank, int context_number);
    return 16'({bank[1:0], context_number[5:0]});
  endfunction

  function automatic bit [31:0] setup_argument(int packet_type, int tunnel, int quota);
    return {2'b00, 2'(packet_type), 3'b000, 9'(tunnel), 7'd0, 9'(quota)};
  endfunction

  function automatic bit [31:0] map_argument(bit valid, int bank, int context_number);
    return {16'd0, valid, 5'd0, 2'(bank), 2'b00, 6'(context_number)};
  endfunction

  // A fragment as the bench sends it on a lane.
  class fragment;
    int lane = 0;
    int stream = 0;
    bit [15:0] sequence_number = '0;
    bit start_flag = '0;
    bit end_flag = '0;
    byte unsigned payload[$];
    bit [63:0] words[$];
    realtime first_time = 0.0;
    realtime last_time = 0.0;
    bit sent_first = '0;
    bit sent_last = '0;
    int deliveries = 0;
    realtime delivered_time = 0.0;
    longint capture_time = 0;
    longint completion_time = 0;
    int record_length = 0;
    bit record_loss = '0;
    int fate = 0;

    function new(int lane, int stream, bit [15:0] sequence_number, bit start_flag, bit end_flag);
      this.lane = lane;
      this.stream = stream;
      this.sequence_number = sequence_number;
      this.start_flag = start_flag;
      this.end_flag = end_flag;
    endfunction

    // Payload starts with a tag of lane, stream and sequence, so every fragment's bytes differ.
    function void fill(int length, random_source source);
      payload.delete();
      for (int i = 0; i < length; i++) begin
        case (i)
          0: payload.push_back(8'(lane * 64 + stream));
          1: payload.push_back(sequence_number[7:0]);
          2: payload.push_back(sequence_number[15:8]);
          default: payload.push_back(8'(source.next()));
        endcase
      end
    endfunction

    function void build();
      bit [31:0] crc;
      bit [63:0] word;
      int count;
      words.delete();
      words.push_back(header_word(stream, sequence_number, start_flag, end_flag, payload.size()));
      crc = crc32_word(32'hFFFF_FFFF, words[0]);
      count = (payload.size() + 7) / 8;
      for (int w = 0; w < count; w++) begin
        word = 64'd0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < payload.size()) word[8*b +: 8] = payload[8*w + b];
        end
        words.push_back(word);
        crc = crc32_word(crc, word);
      end
      words.push_back({32'd0, ~crc});
    endfunction

    // bit error in a payload word, after the CRC was computed
    function void corrupt_payload(int bit_number);
      int word_index;
      word_index = 1 + (bit_number / 64) % (words.size() - 2);
      words[word_index][bit_number % 64] = ~words[word_index][bit_number % 64];
    endfunction

    function fragment copy();
      fragment other;
      other = new(lane, stream, sequence_number, start_flag, end_flag);
      other.payload = payload;
      other.words = words;
      return other;
    endfunction

    function int word_count();
      return words.size();
    endfunction
  endclass

  typedef fragment fragment_queue[$];

  // one lane cycle of the bench's lane driver
  class lane_item;
    bit valid = '0;
    bit [63:0] data = '0;
    fragment owner = null;
    int index = 0;
  endclass

  // A fragment as the decoder sees it.
  class arrival;
    int lane = 0;
    int stream = 0;
    bit [15:0] sequence_number = '0;
    bit start_flag = '0;
    bit end_flag = '0;
    int length = 0;
    byte unsigned payload[$];
    bit crc_ok = '0;
    bit anchor = '0;
    bit uncertain = '0;
    bit mapped = '0;
    bit taken = '0;
    bit awaited = '0;
    bit cancelled = '0;
    bit released = '0;
    int bank = 0;
    int context_number = 0;
    bit [3:0] generation = '0;
    fragment owner = null;
  endclass

  class expected_record;
    int tunnel = 0;
    int packet_type = 0;
    int bank = 0;
    int context_number = 0;
    bit loss = '0;
    int length = 0;
    arrival parts[$];
    bit optional = '0;
    bit matched = '0;
    bit skipped = '0;
    int label = 0;
    longint completion_floor = 0;
  endclass

  class expected_reply;
    bit [7:0] opcode = '0;
    bit [7:0] tag = '0;
    bit [7:0] result = '0;
    bit [31:0] data = '0;
    bit [31:0] mask = '0;
    bit range_check = '0;
    int index = 0;
    longint low = 0;
    longint high = 0;
    realtime accepted = 0.0;
    bit matched = '0;
    bit [31:0] actual = '0;
  endclass

  class context_state;
    int bank = 0;
    int number = 0;
    bit enabled = '0;
    bit [3:0] generation = '0;
    bit [1:0] packet_type = '0;
    bit [8:0] tunnel = '0;
    int quota = 0;
    bit anchor = '0;
    bit stale = '0;
    bit timed_out = '0;
    bit timeout_due = '0;
    bit over_quota = '0;
    bit [15:0] quota_first = '0;
    bit [15:0] quota_end = '0;
    bit [15:0] expected = '0;
    bit full[WINDOW] = '{default: 1'b0};
    arrival slot[WINDOW];
    int count = 0;
    int peak_count = 0;
    bit open = '0;
    bit lost = '0;
    arrival parts[$];
    arrival in_flight[$];
    arrival racing;
    arrival racing_parts[$];
    bit racing_lost = '0;

    function new(int bank, int number);
      this.bank = bank;
      this.number = number;
    endfunction

    function bit holds();
      if (open) return 1;
      foreach (full[i]) if (full[i]) return 1;
      return 0;
    endfunction

    function bit window_empty();
      foreach (full[i]) if (full[i]) return 0;
      return 1;
    endfunction

    function void record_progress();
      stale = 0;
      timed_out = 0;
      timeout_due = 0;
    endfunction

    // anchor, re-anchor and setup
    function void clear_marks();
      record_progress();
      over_quota = 0;
    endfunction
  endclass

  class seaspray_model;
    // Bench settings. The model frees segments only when their record is seen, so its quota decisions are exact
    // only once the output has caught up.
    longint ptp_base;
    realtime capture_slack;
    bit quota_exact;
    int current_label;
    bit current_uncertain;
    bit either_order;
    longint current_completion_floor;

    // configuration state
    bit map_valid[MAP_ENTRIES];
    bit [1:0] map_bank[MAP_ENTRIES];
    bit [5:0] map_context[MAP_ENTRIES];
    bit [3:0] map_generation[MAP_ENTRIES];
    context_state contexts[BANKS][CONTEXTS];
    int quota_sum[BANKS];
    bit [23:0] timeout_ns;

    // counters as a range of values the rules allow
    longint counter_low[COUNTERS];
    longint counter_high[COUNTERS];
    bit bank_delivered[BANKS];

    // lane decoders
    int decode_state[LANES];
    int decode_remaining[LANES];
    arrival decode_current[LANES];
    bit [31:0] decode_crc[LANES];
    bit anchor_pending[LANES][64];

    // expectations
    expected_record tunnel_queue[MAP_ENTRIES][$];
    expected_reply replies[$];
    int required_records;
    int quota_pressure;

    // output stream state
    bit in_record;
    bit [127:0] record_header;
    int record_beats;
    int record_beat;
    byte unsigned record_payload[$];
    bit have_previous;
    bit [31:0] previous_completion;
    int previous_bank;
    longint packet_header_times[$];
    realtime status_slack;

    // A tunnel whose records the bench only watches, for a case that may lose fragments. Each record is matched to
    // the fragment that its payload's tag names, in any order, and a lost fragment stays undelivered.
    int watched_tunnel;
    fragment watched[int];

    // output statistics
    longint packet_records;
    longint status_records;
    longint loss_records;
    longint skipped_records;
    longint equal_completions;

    function new(longint ptp_base);
      this.ptp_base = ptp_base;
      capture_slack = 500.0;
      status_slack = 20.0;
      watched_tunnel = -1;
      quota_exact = 0;
      current_label = 0;
      either_order = 0;
      current_completion_floor = 0;
      quota_pressure = 0;
      last_driven = 0;
      driven = 0;
      packet_records = 0;
      status_records = 0;
      loss_records = 0;
      skipped_records = 0;
      equal_completions = 0;
      reset();
    endfunction

    // ptp_time as the bench drives it: whole nanoseconds from the base, plus the jumps made so far
    realtime jump_times[$];
    longint jump_offsets[$];

    function longint ptp_at(realtime moment);
      longint offset;
      offset = 0;
      for (int i = jump_times.size() - 1; i >= 0; i--) begin
        if (jump_times[i] <= moment) begin
          offset = jump_offsets[i];
          break;
        end
      end
      return ptp_base + longint'($floor(moment)) + offset;
    endfunction

    // The value driven at a core edge; a held edge repeats the previous value.
    longint last_driven;
    bit driven;

    function longint drive_ptp(realtime moment, bit hold);
      if (hold && driven) begin
        jump_times.push_back(moment);
        jump_offsets.push_back(last_driven - ptp_base - longint'($floor(moment)));
      end
      last_driven = ptp_at(moment);
      driven = 1;
      return last_driven;
    endfunction

    function void jump(realtime moment, longint amount);
      longint offset;
      offset = (jump_offsets.size() != 0) ? jump_offsets[jump_offsets.size() - 1] : 0;
      jump_times.push_back(moment);
      jump_offsets.push_back(offset + amount);
    endfunction

    // core reset: every state the reset clears, and every expectation not yet seen
    function void reset();
      foreach (map_valid[i]) begin
        map_valid[i] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        quota_sum[b] = 0;
        bank_delivered[b] = 0;
        for (int c = 0; c < CONTEXTS; c++) contexts[b][c] = new(b, c);
      end
      timeout_ns = DEFAULT_TIMEOUT_NS;
      foreach (counter_low[i]) begin
        counter_low[i] = 0;
        counter_high[i] = 0;
      end
      for (int n = 0; n < LANES; n++) begin
        decode_current[n] = null;
        lane_reset(n);
      end
      foreach (tunnel_queue[t]) tunnel_queue[t].delete();
      replies.delete();
      required_records = 0;
      in_record = 0;
      record_payload.delete();
      have_previous = 0;
      packet_header_times.delete();
      current_uncertain = 0;
    endfunction

    function void lane_reset(int lane);
      if (decode_current[lane] != null) abort_fragment(lane);
      decode_state[lane] = DECODE_SEARCH;
      for (int s = 0; s < 64; s++) anchor_pending[lane][s] = 1;
    endfunction

    function void lane_overflow(int lane);
      if (decode_current[lane] != null) abort_fragment(lane);
      decode_state[lane] = DECODE_SEARCH;
    endfunction

    // counters
    function void bump(int index, bit uncertain);
      counter_high[index]++;
      if (!uncertain) counter_low[index]++;
    endfunction

    function void widen(int index, int amount);
      counter_high[index] += amount;
    endfunction

    function void adjust(int index, longint low_change, longint high_change);
      counter_low[index] += low_change;
      counter_high[index] += high_change;
    endfunction

    function void set_counter(int index, longint value);
      counter_low[index] = value;
      counter_high[index] = value;
    endfunction

    function void settle(int index);
      counter_low[index] = counter_high[index];
    endfunction

    // Lane decoder. Words go in the order the lane sends them, and a word whose fate is unknown is marked
    // uncertain. The header is looked up and checked at the bank when it is read, the fragment commits at its
    // trailer, and whatever reaches the context in between sees the header's effects.
    function void lane_word(int lane, bit [63:0] word, fragment owner, bit uncertain);
      arrival current;
      case (decode_state[lane])
        DECODE_SEARCH, DECODE_HEADER: begin
          if (header_good(word)) begin
            current = new;
            current.lane = lane;
            current.stream = int'(word[37:32]);
            current.sequence_number = word[31:16];
            current.start_flag = word[15];
            current.end_flag = word[14];
            current.length = int'(word[7:0]);
            current.owner = owner;
            current.uncertain = uncertain;
            decode_current[lane] = current;
            decode_crc[lane] = crc32_word(32'hFFFF_FFFF, word);
            decode_remaining[lane] = (current.length + 7) / 8;
            decode_state[lane] = DECODE_PAYLOAD;
            lane_header(current);
          end else if (decode_state[lane] == DECODE_HEADER) begin
            bump(lane_counter(lane, LANE_BAD_HEADER), uncertain);
            decode_state[lane] = DECODE_SEARCH;
          end
        end
        DECODE_PAYLOAD: begin
          current = decode_current[lane];
          for (int b = 0; b < 8; b++) begin
            if (current.payload.size() < current.length) current.payload.push_back(word[8*b +: 8]);
          end
          decode_crc[lane] = crc32_word(decode_crc[lane], word);
          decode_remaining[lane]--;
          if (decode_remaining[lane] == 0) decode_state[lane] = DECODE_TRAILER;
        end
        default: begin
          current = decode_current[lane];
          current.crc_ok = (word[63:32] == 32'd0) && (word[31:0] == ~decode_crc[lane]);
          decode_state[lane] = current.crc_ok ? DECODE_HEADER : DECODE_SEARCH;
          decode_current[lane] = null;
          current_uncertain = current.uncertain;
          if (!current.crc_ok) bump(lane_counter(lane, LANE_CRC), current.uncertain);
          bank_commit(current);
          current_uncertain = 0;
        end
      endcase
    endfunction

    function void lane_send(fragment item, bit uncertain);
      foreach (item.words[i]) lane_word(item.lane, item.words[i], item, uncertain);
    endfunction

    // A lane reset or an overflow aborts the fragment the decoder has begun, which frees its segment uncounted.
    function void abort_fragment(int lane);
      arrival item;
      item = decode_current[lane];
      decode_current[lane] = null;
      decode_state[lane] = DECODE_SEARCH;
      if (item == null || !item.taken) return;
      item.taken = 0;
      contexts[item.bank][item.context_number].count--;
      forget_in_flight(item);
      flight_ended(contexts[item.bank][item.context_number]);
    endfunction

    // map lookup and the lane counters
    function void lane_header(arrival item);
      int index;
      index = item.lane * 64 + item.stream;
      current_uncertain = item.uncertain;
      if (!map_valid[index]) begin
        bump(lane_counter(item.lane, LANE_UNMAPPED), item.uncertain);
        set_fate(item, FATE_UNMAPPED);
        current_uncertain = 0;
        return;
      end
      item.mapped = 1;
      item.bank = map_bank[index];
      item.context_number = map_context[index];
      item.generation = map_generation[index];
      item.anchor = anchor_pending[item.lane][item.stream];
      anchor_pending[item.lane][item.stream] = 0;
      bump(lane_counter(item.lane, LANE_PASSED), item.uncertain);
      if (item.context_number >= CONTEXTS) begin
        bump(bank_counter(item.bank, BANK_GENERATION), item.uncertain);
        set_fate(item, FATE_GENERATION);
      end else begin
        bank_header(item);
      end
      current_uncertain = 0;
    endfunction

    function void set_fate(arrival item, int fate);
      if (item.owner != null) item.owner.fate = fate;
    endfunction

    function void forget_in_flight(arrival item);
      context_state state;
      state = contexts[item.bank][item.context_number];
      foreach (state.in_flight[i]) begin
        if (state.in_flight[i] == item) begin
          state.in_flight.delete(i);
          break;
        end
      end
    endfunction

    // Setup, flush, disable and an anchoring close cancel the fragments between header and commit.
    function void cancel_in_flight(context_state state);
      foreach (state.in_flight[i]) state.in_flight[i].cancelled = 1;
    endfunction

    // Header check, in the order of the rules; a fragment that passes takes a segment.
    function void bank_header(arrival item);
      context_state state;
      bit [15:0] distance;
      bit [15:0] target;
      bit take;
      bit needed;
      int bank;
      bank = item.bank;
      state = contexts[bank][item.context_number];

      if (!state.enabled || item.generation != state.generation) begin
        bump(bank_counter(bank, BANK_GENERATION), item.uncertain);
        set_fate(item, FATE_GENERATION);
        return;
      end

      if (state.anchor || item.anchor) begin
        if (state.holds()) begin
          cancel_in_flight(state);
          close_window(state);
        end
        state.expected = item.sequence_number;
        state.anchor = 0;
        state.clear_marks();
      end

      distance = item.sequence_number - state.expected;
      // beyond the window a context that holds nothing re-anchors, far behind it only once it is stale
      if (!state.holds() && (state.stale && distance >= 16'h8000 && distance < 16'(65536 - WINDOW) ||
                             distance >= WINDOW && distance < 16'h8000)) begin
        state.expected = item.sequence_number;
        state.clear_marks();
        distance = 16'd0;
      end
      if (distance >= 16'h8000) begin
        bump(bank_counter(bank, BANK_DUPLICATE), item.uncertain);
        set_fate(item, FATE_DUPLICATE);
        return;
      end
      if (distance < WINDOW && state.full[item.sequence_number % WINDOW]) begin
        bump(bank_counter(bank, BANK_DUPLICATE), item.uncertain);
        set_fate(item, FATE_DUPLICATE);
        return;
      end
      if (distance >= WINDOW) begin
        target = item.sequence_number - 16'(WINDOW - 1);
        while (state.expected != target) step(state, 1);

        // A range that reaches past the new window start keeps its mark and is skipped from there, stopping at
        // a fragment on its way.
        if (state.over_quota) begin
          state.quota_first = target;
          retire_scan(state);
        end
        distance = item.sequence_number - state.expected;
      end

      // the last segment of the quota is kept for the next fragment the context needs
      needed = 1'b1;
      for (int k = 0; k < int'(distance); k++) begin
        if (!state.full[(state.expected + 16'(k)) % WINDOW]) needed = 1'b0;
      end
      take = state.count < state.quota - 1 || needed && state.count < state.quota;
      if (!take) begin
        if (!quota_exact) begin
          quota_pressure++;
          fail($sformatf("bench: quota margin too small on bank %0d context %0d (count %0d, quota %0d)",
                         bank, state.number, state.count, state.quota));
        end
        bump(bank_counter(bank, BANK_QUOTA), item.uncertain);
        set_fate(item, FATE_QUOTA);

        // The range of dropped slots that E does not wait at, and the skip at once for a drop at E.
        if (!state.over_quota || later(state.quota_first, item.sequence_number)) begin
          state.quota_first = item.sequence_number;
        end
        if (!state.over_quota || !later(state.quota_end, item.sequence_number)) begin
          state.quota_end = item.sequence_number + 16'd1;
        end
        state.over_quota = 1;
        if (distance == 0) retire_scan(state);
        return;
      end
      item.taken = 1;
      item.awaited = state.window_empty();
      state.count++;
      if (state.count > state.peak_count) state.peak_count = state.count;
      state.in_flight.push_back(item);
    endfunction

    // b lies after a within half the sequence space
    function bit later(bit [15:0] b, bit [15:0] a);
      bit [15:0] gap;
      gap = b - a;
      return gap != 0 && gap < 16'h8000;
    endfunction

    // The open-fragment records match by slot, so a fragment 64 behind in the same slot counts too.
    function arrival arriving_at(context_state state, bit [15:0] sequence_number);
      foreach (state.in_flight[i]) begin
        if (state.in_flight[i].sequence_number % WINDOW == sequence_number % WINDOW &&
            !state.in_flight[i].cancelled) return state.in_flight[i];
      end
      return null;
    endfunction

    function bit arriving(context_state state, bit [15:0] sequence_number);
      return arriving_at(state, sequence_number) != null;
    endfunction

    // A second timeout waits for a fragment whose header was taken while the bitmap was empty, or that was on its
    // way when a timeout found the bitmap empty or stopped at a fragment in flight.
    function bit timeout_held(context_state state);
      foreach (state.in_flight[i]) if (state.in_flight[i].awaited && !state.in_flight[i].cancelled) return 1;
      return 0;
    endfunction

    // Commit at the last payload beat, then the retire scan.
    function void bank_commit(arrival item);
      context_state state;
      bit [15:0] distance;
      bit held;
      if (!item.taken) begin
        if (item.owner != null && item.owner.fate == FATE_NONE && !item.crc_ok) set_fate(item, FATE_BAD_CRC);
        return;
      end
      state = contexts[item.bank][item.context_number];
      item.taken = 0;
      forget_in_flight(item);
      distance = item.sequence_number - state.expected;
      if (item.cancelled) begin
        state.count--;
        bump(bank_counter(item.bank, BANK_GENERATION), item.uncertain);
        set_fate(item, FATE_GENERATION);
        return;
      end
      if (!item.crc_ok) begin
        state.count--;
        set_fate(item, FATE_BAD_CRC);
        flight_ended(state);
        return;
      end
      if (distance >= 16'h8000 || distance < WINDOW && state.full[item.sequence_number % WINDOW]) begin
        state.count--;
        bump(bank_counter(item.bank, BANK_DUPLICATE), item.uncertain);
        set_fate(item, FATE_DUPLICATE);
        flight_ended(state);
        return;
      end
      if (item.uncertain && (!item.start_flag || !item.end_flag || distance != 0 || state.holds())) begin
        fail($sformatf("bench: uncertain fragment %0d on lane %0d is not a whole packet at the retire point",
                       item.sequence_number, item.lane));
      end
      held = state.holds();
      if (!held && !state.timed_out) state.stale = 0;
      state.full[item.sequence_number % WINDOW] = 1;
      state.slot[item.sequence_number % WINDOW] = item;
      set_fate(item, FATE_STORED);

      // With the timed-out mark set, only a commit at E is progress. A commit away from E lets the next visit of the
      // timeout scan skip to it, which comes before any later fragment can matter, unless a fragment taken while
      // the bitmap was empty is still on its way.
      if (state.timed_out) begin
        if (distance == 0) state.record_progress();
        else state.timeout_due = 1;
      end
      if (item == state.racing) commit_in_race(state, item);
      scan_context(state);
    endfunction

    // The fragment at which a timeout stopped commits, and the commit may have come first. The open packet's record
    // with this fragment is offered beside the timeout's two records, all three optional.
    function void commit_in_race(context_state state, arrival item);
      bit uncertain;
      uncertain = current_uncertain;
      current_uncertain = 1;
      state.parts = state.racing_parts;
      state.parts.push_back(item);
      state.lost = state.racing_lost;
      state.open = 1;
      complete(state, 0);
      step(state, 0);
      current_uncertain = uncertain;
      state.racing = null;
      state.racing_parts.delete();
    endfunction

    function void scan_context(context_state state);
      if (state.timeout_due && !timeout_held(state)) time_out(state);
      else retire_scan(state);
    endfunction

    // The fragment left without a commit, so a second timeout may no longer wait for it, and an over-quota skip
    // that stopped at it goes on.
    function void flight_ended(context_state state);
      if (state.timeout_due || state.over_quota) scan_context(state);
    endfunction

    // Retires the run of full slots at E. With the over-quota mark set, an empty slot E inside the range of dropped
    // slots starts a skip to the slot after the range, which stops at a fragment still on its way.
    function void retire_scan(context_state state);
      forever begin
        while (state.full[state.expected % WINDOW]) step(state, 0);
        if (!state.over_quota || later(state.quota_first, state.expected) ||
            !later(state.quota_end, state.expected)) break;
        while (state.over_quota && (state.full[state.expected % WINDOW] || !arriving(state, state.expected))) begin
          step(state, 1);
        end
        if (state.over_quota) break;
      end
    endfunction

    // One slot of the retire scan: retire a full slot, or skip an empty one while skipping.
    function void step(context_state state, bit skipping);
      arrival item;
      int slot;
      slot = state.expected % WINDOW;
      if (!state.full[slot]) begin
        if (!skipping) return;
        if (state.open) state.lost = 1;
        bump(bank_counter(state.bank, BANK_LOST), current_uncertain);
        advance(state);
        return;
      end
      item = state.slot[slot];
      state.full[slot] = 0;
      state.slot[slot] = null;
      state.record_progress();
      if (item.start_flag && state.open) complete(state, 1);
      if (item.start_flag) begin
        state.open = 1;
        state.lost = 0;
        state.parts.delete();
        state.parts.push_back(item);
      end else if (state.open) begin
        state.parts.push_back(item);
      end else begin
        state.open = 1;
        state.lost = 1;
        state.parts.delete();
        state.parts.push_back(item);
      end
      if (item.end_flag) complete(state, 0);
      else if (state.parts.size() == 64) complete(state, 1);
      advance(state);
    endfunction

    function void advance(context_state state);
      state.expected++;
      if (state.over_quota && state.expected == state.quota_end) state.over_quota = 0;
    endfunction

    virtual function void complete(context_state state, bit extra_loss);
      expected_record record;
      record = new;
      record.tunnel = state.tunnel;
      record.packet_type = state.packet_type;
      record.bank = state.bank;
      record.context_number = state.number;
      record.loss = state.lost | extra_loss;
      record.parts = state.parts;
      record.length = 0;
      foreach (record.parts[i]) record.length += record.parts[i].length;
      record.optional = current_uncertain;
      record.label = current_label;
      record.completion_floor = current_completion_floor;
      bump(bank_counter(state.bank, record.loss ? BANK_LOSS : BANK_WHOLE), current_uncertain);
      tunnel_queue[record.tunnel].push_back(record);
      if (!record.optional) required_records++;
      state.open = 0;
      state.lost = 0;
      state.parts.delete();
    endfunction

    // A close retires what the window holds and stops at its last full slot, so trailing empty slots are not lost.
    function void close_window(context_state state);
      while (!state.window_empty()) step(state, 1);
      if (state.open) complete(state, 1);
      state.anchor = 1;
      state.over_quota = 0;
    endfunction

    // One timeout. It skips to the next full slot and retires from there, or with an empty bitmap completes the
    // open packet and leaves E where it is. Either way it sets the timed-out mark, which the next retire clears.
    // Every fragment on its way across a timeout that empties the context may be the one at E.
    // The skip stops at an empty slot whose fragment is in flight and completes the open packet there. The
    // context still holds a later fragment, so a second timeout is due, and it waits for the fragments in flight.
    function void time_out(context_state state);
      arrival flying;
      bit uncertain;
      state.timed_out = 1;
      state.timeout_due = 0;
      if (state.window_empty()) begin
        bump(bank_counter(state.bank, BANK_TIMEOUT), 0);
        foreach (state.in_flight[i]) state.in_flight[i].awaited = 1;
        complete(state, 1);
        return;
      end
      while (!state.full[state.expected % WINDOW] && !arriving(state, state.expected)) step(state, 1);
      if (state.full[state.expected % WINDOW]) begin
        bump(bank_counter(state.bank, BANK_TIMEOUT), 0);
        retire_scan(state);
        return;
      end
      flying = arriving_at(state, state.expected);
      foreach (state.in_flight[i]) state.in_flight[i].awaited = 1;
      state.timeout_due = 1;
      bump(bank_counter(state.bank, BANK_TIMEOUT), either_order);
      if (!state.open) return;
      if (!either_order || flying.start_flag) begin
        complete(state, 1);
        return;
      end

      // Without a start flag the fragment would join the open packet if it committed first.
      if (!flying.end_flag) fail("bench: a timeout in either order with a fragment in flight that has no end flag");
      state.racing = flying;
      state.racing_parts = state.parts;
      state.racing_lost = state.lost;
      uncertain = current_uncertain;
      current_uncertain = 1;
      complete(state, 1);
      current_uncertain = uncertain;
    endfunction

    // The timeouts that follow once a context gets no more fragments; floor is the earliest ptp_time they can
    // complete a packet at. A timeout cancels nothing. A context that it leaves empty has made no progress for
    // the timeout, so the timeout scan marks it stale. They stop while a second timeout waits for a fragment in
    // flight. With either set, the fragment at which a timeout stops may commit before the timeout instead, and
    // the timeout counter allows both.
    function int expire(int bank, int context_number, longint floor, bit either = 0);
      context_state state;
      int fired;
      bit emptied;
      bit due;
      state = contexts[bank][context_number];
      fired = 0;
      current_completion_floor = floor;
      either_order = either;

      // The test is kept in a variable. With the calls in the loop's own condition, the simulator dropped the two
      // settings above and returned 0.
      due = state.enabled && state.holds() && !(state.timeout_due && timeout_held(state));
      while (due) begin
        fired++;
        emptied = state.window_empty();
        time_out(state);
        if (emptied) state.stale = 1;
        due = state.enabled && state.holds() && !(state.timeout_due && timeout_held(state));
      end
      either_order = 0;
      current_completion_floor = 0;
      return fired;
    endfunction

    // A context that has held nothing and made no progress for one reassembly timeout.
    function void go_stale(int bank, int context_number);
      if (contexts[bank][context_number].holds()) begin
        fail($sformatf("bench: bank %0d context %0d holds fragments, so it times out instead of going stale", bank,
                       context_number));
      end
      contexts[bank][context_number].stale = 1;
    endfunction

    // A whole single-fragment packet that a race may also deliver through another context.
    function expected_record expect_elsewhere(fragment item, int bank, int context_number);
      expected_record record;
      arrival part;
      context_state state;
      state = contexts[bank][context_number];
      part = new;
      part.lane = item.lane;
      part.stream = item.stream;
      part.sequence_number = item.sequence_number;
      part.start_flag = 1;
      part.end_flag = 1;
      part.length = item.payload.size();
      part.payload = item.payload;
      part.crc_ok = 1;
      part.owner = item;
      record = new;
      record.tunnel = state.tunnel;
      record.packet_type = state.packet_type;
      record.bank = bank;
      record.context_number = context_number;
      record.length = part.length;
      record.parts.push_back(part);
      record.optional = 1;
      record.label = current_label;
      state.count++;
      bump(bank_counter(bank, BANK_WHOLE), 1);
      tunnel_queue[record.tunnel].push_back(record);
      return record;
    endfunction

    function bit [31:0] map_entry(int index);
      if (!map_valid[index]) return 32'd0;
      return {1'b1, 19'd0, map_generation[index], map_bank[index], map_context[index]};
    endfunction

    // Configuration command, executed when its last word is accepted.
    function expected_reply command(bit [31:0] words[$], realtime accepted);
      expected_reply reply;
      bit [7:0] opcode;
      bit [15:0] argument;
      bit [31:0] second;
      int needed;
      int bank;
      int number;
      int index;
      context_state state;
      reply = new;
      opcode = words[0][31:24];
      argument = words[0][15:0];
      second = (words.size() > 1) ? words[1] : 32'd0;
      reply.opcode = opcode;
      reply.tag = words[0][23:16];
      reply.accepted = accepted;
      reply.mask = 32'hFFFF_FFFF;
      reply.result = RESULT_DONE;
      case (opcode)
        OP_MAP_WRITE, OP_CTX_SETUP, OP_SET_TIMEOUT: needed = 2;
        OP_MAP_READ, OP_CTX_FLUSH, OP_CTX_DISABLE, OP_COUNTER_READ: needed = 1;
        default: needed = 0;
      endcase
      bank = int'(argument[7:6]);
      number = int'(argument[5:0]);
      if (needed == 0 || words.size() != needed) begin
        reply.result = RESULT_BAD;
        reply.mask = 32'd0;
      end else begin
        case (opcode)
          OP_MAP_WRITE: begin
            index = int'(argument[8:0]);
            map_valid[index] = second[15];
            map_bank[index] = second[9:8];
            map_context[index] = second[5:0];
            map_generation[index] = (second[5:0] < CONTEXTS) ? contexts[second[9:8]][second[5:0]].generation : 4'd0;
            reply.data = map_entry(index);
          end
          OP_MAP_READ: begin
            index = int'(argument[8:0]);
            reply.data = map_entry(index);
          end
          OP_CTX_SETUP: begin
            if (number >= CONTEXTS) begin
              reply.result = RESULT_BAD;
              reply.mask = 32'd0;
            end else begin
              state = contexts[bank][number];
              if (state.enabled) begin
                reply.result = RESULT_BUSY;
                reply.mask = 32'd0;
              end else if (second[8:0] == 0 || quota_sum[bank] + int'(second[8:0]) > SEGMENTS) begin
                reply.result = RESULT_QUOTA;
                reply.mask = 32'd0;
              end else begin
                // The records of a tunnel are matched in order, so no two enabled contexts may share one.
                for (int b = 0; b < BANKS; b++) begin
                  for (int c = 0; c < CONTEXTS; c++) begin
                    if (contexts[b][c].enabled && contexts[b][c].tunnel == second[24:16]) begin
                      fail($sformatf("bench: tunnel %0d set up in bank %0d context %0d as well", second[24:16], b, c));
                    end
                  end
                end
                cancel_in_flight(state);
                state.generation = state.generation + 4'd1;
                state.enabled = 1;
                state.packet_type = second[29:28];
                state.tunnel = second[24:16];
                state.quota = int'(second[8:0]);
                state.anchor = 1;
                state.clear_marks();
                quota_sum[bank] += state.quota;
                reply.data = {28'd0, state.generation};
              end
            end
          end
          OP_CTX_FLUSH, OP_CTX_DISABLE: begin
            if (number >= CONTEXTS) begin
              reply.result = RESULT_BAD;
              reply.mask = 32'd0;
            end else begin
              state = contexts[bank][number];
              reply.data = 32'd0;
              if (state.enabled) begin
                cancel_in_flight(state);
                close_window(state);
                if (opcode == OP_CTX_DISABLE) begin
                  state.enabled = 0;
                  quota_sum[bank] -= state.quota;
                  foreach (map_valid[i]) begin
                    if (map_bank[i] == 2'(bank) && map_context[i] == 6'(number)) map_valid[i] = 0;
                  end
                end
              end
            end
          end
          OP_SET_TIMEOUT: begin
            if (second[23:0] == 0 || second[23:0] > DEFAULT_TIMEOUT_NS) begin
              reply.result = RESULT_BAD;
              reply.mask = 32'd0;
            end else begin
              timeout_ns = second[23:0];
              reply.data = {8'd0, second[23:0]};
            end
          end
          default: begin
            index = int'(argument[7:0]);
            reply.range_check = 1;
            reply.index = index;
            reply.mask = 32'd0;
            if (index >= 96 && index < 96 + BANKS) begin
              reply.low = bank_delivered[index - 96] ? READ_LATENCY : 0;
              reply.high = reply.low;
            end else begin
              reply.low = counter_low[index];
              reply.high = counter_high[index];
            end
          end
        endcase
      end
      replies.push_back(reply);
      return reply;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Output stream

    function bit pending();
      return required_records != 0 || replies.size() != 0;
    endfunction

    // Records that may still come, or may never come.
    function bit optional_waiting();
      foreach (tunnel_queue[t]) begin
        foreach (tunnel_queue[t][i]) if (tunnel_queue[t][i].optional) return 1;
      end
      return 0;
    endfunction

    function void describe_pending();
      int shown;
      shown = 0;
      foreach (tunnel_queue[t]) begin
        for (int i = 0; i < tunnel_queue[t].size(); i++) begin
          if (!tunnel_queue[t][i].optional && shown < 8) begin
            note($sformatf("  still expected: tunnel %0d record of %0d bytes, loss %0d, first sequence %0d, bank %0d (case %0d)",
                           t, tunnel_queue[t][i].length, tunnel_queue[t][i].loss,
                           tunnel_queue[t][i].parts[0].sequence_number, tunnel_queue[t][i].bank,
                           tunnel_queue[t][i].label));
            shown++;
          end
        end
      end
      foreach (replies[i]) begin
        if (i < 4) note($sformatf("  still expected: reply to opcode %02x tag %0d", replies[i].opcode, replies[i].tag));
      end
    endfunction

    // Records that never came once the stream is quiet.
    function void settle_optional();
      foreach (tunnel_queue[t]) begin
        while (tunnel_queue[t].size() != 0 && tunnel_queue[t][0].optional) begin
          skip_record(tunnel_queue[t].pop_front());
        end
      end
    endfunction

    // A fragment can stand in two records of which only one comes, so it gives its segment back once.
    function void release_segments(expected_record record);
      context_state state;
      state = contexts[record.bank][record.context_number];
      foreach (record.parts[i]) begin
        if (record.parts[i].released) continue;
        record.parts[i].released = 1;
        state.count--;
      end
      if (state.count < 0) begin
        fail($sformatf("bench: segment count of bank %0d context %0d below zero", record.bank, record.context_number));
        state.count = 0;
      end
    endfunction

    function void skip_record(expected_record record);
      record.skipped = 1;
      skipped_records++;
      counter_high[bank_counter(record.bank, record.loss ? BANK_LOSS : BANK_WHOLE)]--;
      release_segments(record);
    endfunction

    function void core_reset_seen();
      reset();
    endfunction

    // Give up on one tunnel's records after a failure was reported, while other cases go on at the port.
    function void abandon_tunnel(int tunnel);
      while (tunnel_queue[tunnel].size() != 0) begin
        if (!tunnel_queue[tunnel][0].optional) required_records--;
        release_segments(tunnel_queue[tunnel].pop_front());
      end
    endfunction

    // Give up on what is still expected, after a failure was reported.
    function void abandon();
      foreach (tunnel_queue[t]) begin
        while (tunnel_queue[t].size() != 0) release_segments(tunnel_queue[t].pop_front());
      end
      replies.delete();
      required_records = 0;
    endfunction

    // One output beat taken by the receiver.
    function void beat(bit [127:0] data, bit [15:0] keep, bit last, bit user, realtime moment);
      int remainder;
      bit [15:0] expected_keep;
      if (!in_record) begin
        if (!user) fail($sformatf("record header without tuser: %032x", data));
        if (keep != 16'hFFFF) fail($sformatf("record header with tkeep %04x", keep));
        record_header = data;
        case (data[127:126])
          RECORD_STATUS: begin
            if (!last) fail("status record without tlast on its header beat");
            status_done(moment);
          end
          RECORD_PACKET: begin
            if (last) fail($sformatf("packet record header with tlast: %032x", data));
            if (data[111:96] == 0 || data[111:96] > 16'd8192) begin
              fail($sformatf("packet record length %0d out of range", data[111:96]));
            end
            record_beats = (int'(data[111:96]) + 15) / 16;
            record_beat = 0;
            record_payload.delete();
            in_record = 1;
            packet_header_times.push_back(ptp_at(moment));
          end
          default: fail($sformatf("record header of unknown kind: %032x", data));
        endcase
        return;
      end

      if (user) fail($sformatf("tuser on payload beat %0d of a packet record", record_beat));
      remainder = int'(record_header[111:96]) % 16;
      if (record_beat == record_beats - 1 && remainder != 0) expected_keep = 16'((1 << remainder) - 1);
      else expected_keep = 16'hFFFF;
      if (keep != expected_keep) begin
        fail($sformatf("tkeep %04x on payload beat %0d of %0d, expected %04x", keep, record_beat, record_beats,
                       expected_keep));
      end
      if (last != (record_beat == record_beats - 1)) begin
        fail($sformatf("tlast %0d on payload beat %0d of %0d", last, record_beat, record_beats));
      end
      for (int b = 0; b < 16; b++) begin
        if (keep[b]) record_payload.push_back(data[8*b +: 8]);
      end
      record_beat++;
      if (last || record_beat == record_beats) begin
        in_record = 0;
        packet_done(moment);
      end
    endfunction

    function bit record_matches(expected_record record, bit [127:0] header);
      if (int'(header[122:121]) != record.packet_type) return 0;
      if (int'(header[125:124]) != record.bank) return 0;
      if (header[123] != record.loss) return 0;
      if (int'(header[111:96]) != record.length) return 0;
      if (record_payload.size() != record.length) return 0;
      return payload_matches(record);
    endfunction

    function bit payload_matches(expected_record record);
      int position;
      position = 0;
      foreach (record.parts[i]) begin
        foreach (record.parts[i].payload[b]) begin
          if (position >= record_payload.size()) return 0;
          if (record_payload[position] != record.parts[i].payload[b]) return 0;
          position++;
        end
      end
      return 1;
    endfunction

    function void explain_mismatch(expected_record record, bit [127:0] header);
      int position;
      note($sformatf("  expected: tunnel %0d bank %0d type %0d loss %0d length %0d, %0d fragments from sequence %0d (case %0d)",
                     record.tunnel, record.bank, record.packet_type, record.loss, record.length, record.parts.size(),
                     record.parts[0].sequence_number, record.label));
      note($sformatf("  received: tunnel %0d bank %0d type %0d loss %0d length %0d, payload of %0d bytes",
                     header[120:112], header[125:124], header[122:121], header[123], header[111:96],
                     record_payload.size()));
      position = 0;
      foreach (record.parts[i]) begin
        foreach (record.parts[i].payload[b]) begin
          if (position < record_payload.size() && record_payload[position] != record.parts[i].payload[b]) begin
            note($sformatf("  first differing byte %0d (fragment %0d, sequence %0d): %02x, expected %02x", position,
                           i, record.parts[i].sequence_number, record_payload[position], record.parts[i].payload[b]));
            return;
          end
          position++;
        end
      end
    endfunction

    function void packet_done(realtime moment);
      int tunnel;
      expected_record record;
      longint capture;
      longint completion;
      longint now_ptp;
      longint earliest;
      longint latest;
      bit [31:0] step_forward;
      bit [31:0] since_capture;
      tunnel = int'(record_header[120:112]);
      packet_records++;
      if (record_header[123]) loss_records++;
      now_ptp = ptp_at(moment);
      capture = longint'(record_header[63:0]);
      since_capture = record_header[95:64] - record_header[31:0];
      completion = capture + longint'(since_capture);

      // completion order along the stream
      if (have_previous) begin
        step_forward = record_header[95:64] - previous_completion;
        if (step_forward[31]) begin
          fail($sformatf("completion time %0d after %0d: times decrease along the stream", record_header[95:64],
                         previous_completion));
        end else if (step_forward == 0) begin
          equal_completions++;
          if (int'(record_header[125:124]) < previous_bank) begin
            fail($sformatf("equal completion times %0d from bank %0d after bank %0d", record_header[95:64],
                           record_header[125:124], previous_bank));
          end
        end
      end
      have_previous = 1;
      previous_completion = record_header[95:64];
      previous_bank = int'(record_header[125:124]);

      if (tunnel == watched_tunnel) begin
        watched_record(capture, completion, moment);
        return;
      end

      // the tunnel's next expected record; optional ones may be missing
      forever begin
        if (tunnel_queue[tunnel].size() == 0) begin
          fail($sformatf("unexpected packet record: tunnel %0d bank %0d loss %0d length %0d", tunnel,
                         record_header[125:124], record_header[123], record_header[111:96]));
          return;
        end
        record = tunnel_queue[tunnel][0];
        if (record_matches(record, record_header)) break;
        if (record.optional) begin
          skip_record(tunnel_queue[tunnel].pop_front());
          continue;
        end
        fail($sformatf("packet record of tunnel %0d does not match the model", tunnel));
        explain_mismatch(record, record_header);
        void'(tunnel_queue[tunnel].pop_front());
        required_records--;
        release_segments(record);
        return;
      end
      void'(tunnel_queue[tunnel].pop_front());
      if (!record.optional) required_records--;
      record.matched = 1;
      if (record.optional) counter_low[bank_counter(record.bank, record.loss ? BANK_LOSS : BANK_WHOLE)]++;
      release_segments(record);
      bank_delivered[record.bank] = 1;
      foreach (record.parts[i]) if (record.parts[i].owner != null) begin
        record.parts[i].owner.deliveries++;
        record.parts[i].owner.delivered_time = moment;
      end
      if (record.parts[0].owner != null) begin
        record.parts[0].owner.capture_time = capture;
        record.parts[0].owner.completion_time = completion;
        record.parts[0].owner.record_length = record.length;
        record.parts[0].owner.record_loss = record.loss;
      end

      // capture and completion times
      if (record.parts[0].owner != null && record.parts[0].owner.sent_first) begin
        earliest = ptp_at(record.parts[0].owner.first_time) - 1;
        latest = ptp_at(record.parts[0].owner.first_time + capture_slack) + 2;
        if (capture < earliest || capture > latest) begin
          fail($sformatf("capture time %0d of tunnel %0d sequence %0d outside %0d to %0d", capture, tunnel,
                         record.parts[0].sequence_number, earliest, latest));
        end
      end
      earliest = 0;
      foreach (record.parts[i]) begin
        if (record.parts[i].owner != null && record.parts[i].owner.sent_last &&
            ptp_at(record.parts[i].owner.last_time) - 1 > earliest) begin
          earliest = ptp_at(record.parts[i].owner.last_time) - 1;
        end
      end
      if (record.completion_floor > earliest) earliest = record.completion_floor;
      if (completion < earliest || completion > now_ptp) begin
        fail($sformatf("completion time %0d of tunnel %0d sequence %0d outside %0d to %0d", completion, tunnel,
                       record.parts[0].sequence_number, earliest, now_ptp));
      end
    endfunction

    // A record of the watched tunnel: one whole fragment, named by the sequence number in its payload's tag.
    function void watched_record(longint capture, longint completion, realtime moment);
      fragment item;
      int key;
      bit same;
      if (record_payload.size() < 3) begin
        fail($sformatf("watched tunnel %0d: record of %0d bytes", watched_tunnel, record_payload.size()));
        return;
      end
      key = int'({record_payload[2], record_payload[1]});
      if (!watched.exists(key)) begin
        fail($sformatf("watched tunnel %0d: record of sequence %0d, which was never sent", watched_tunnel, key));
        return;
      end
      item = watched[key];
      same = !record_header[123] && record_payload.size() == item.payload.size();
      for (int b = 0; same && b < record_payload.size(); b++) if (record_payload[b] != item.payload[b]) same = 0;
      if (!same) begin
        fail($sformatf("watched tunnel %0d: record of sequence %0d, loss %0d and %0d bytes, differs from the fragment",
                       watched_tunnel, key, record_header[123], record_payload.size()));
      end else if (item.deliveries != 0) begin
        fail($sformatf("watched tunnel %0d: sequence %0d delivered twice", watched_tunnel, key));
      end
      item.deliveries++;
      item.delivered_time = moment;
      item.capture_time = capture;
      item.completion_time = completion;
    endfunction

    function void status_done(realtime moment);
      expected_reply reply;
      bit [31:0] queued;
      bit [31:0] age;
      longint queued_full;
      status_records++;
      if (record_header[63:56] != 0 || record_header[125:96] != 0) begin
        fail($sformatf("status record with reserved bits set: %032x", record_header));
      end
      if (replies.size() == 0) begin
        fail($sformatf("unexpected status record: opcode %02x tag %0d result %0d data %08x", record_header[47:40],
                       record_header[39:32], record_header[55:48], record_header[31:0]));
        packet_header_times.delete();
        return;
      end
      reply = replies.pop_front();
      reply.matched = 1;
      reply.actual = record_header[31:0];
      if (record_header[47:40] != reply.opcode || record_header[39:32] != reply.tag) begin
        fail($sformatf("status record for opcode %02x tag %0d, expected opcode %02x tag %0d", record_header[47:40],
                       record_header[39:32], reply.opcode, reply.tag));
      end else if (record_header[55:48] != reply.result) begin
        fail($sformatf("opcode %02x tag %0d: result %0d, expected %0d", reply.opcode, reply.tag,
                       record_header[55:48], reply.result));
      end else if (((record_header[31:0] ^ reply.data) & reply.mask) != 0) begin
        fail($sformatf("opcode %02x tag %0d: data %08x, expected %08x under mask %08x", reply.opcode, reply.tag,
                       record_header[31:0], reply.data, reply.mask));
      end else if (reply.range_check &&
                   (longint'(record_header[31:0]) < reply.low || longint'(record_header[31:0]) > reply.high)) begin
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d (tag %0d)", reply.index, record_header[31:0],
                       reply.low, reply.high, reply.tag));
      end

      // reply time, and no packet record begun after the reply was queued
      queued = record_header[95:64];
      if (32'(queued - 32'(ptp_at(reply.accepted) - 1)) >= 32'h8000_0000 ||
          32'(32'(ptp_at(moment)) - queued) >= 32'h8000_0000) begin
        fail($sformatf("reply time %0d of tag %0d outside %0d to %0d", queued, reply.tag,
                       32'(ptp_at(reply.accepted) - 1), 32'(ptp_at(moment))));
      end
      age = 32'(ptp_at(moment)) - queued;
      queued_full = ptp_at(moment) - longint'(age);
      foreach (packet_header_times[i]) begin
        if (packet_header_times[i] > queued_full + longint'(status_slack)) begin
          fail($sformatf("reply tag %0d queued at %0d waited for a packet record begun at %0d", reply.tag, queued_full,
                         packet_header_times[i]));
          break;
        end
      end
      packet_header_times.delete();
    endfunction
  endclass

endpackage
