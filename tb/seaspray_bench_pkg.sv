`timescale 1ns/1ps
// Bench sequences: configuration, lane traffic, resets and the directed cases
package seaspray_bench_pkg;

  import seaspray_pkg::*;
  import seaspray_model_pkg::*;

  // lane traffic profiles
  localparam int PROFILE_CSI = 0;
  localparam int PROFILE_ETHERNET = 1;
  localparam int PROFILE_MIXED = 2;

  // Watchdog of each run, about twice its length.
  function automatic realtime run_limit(string test_name);
    case (test_name)
      "workload": return 25000.0;
      "resets+order": return 80000.0;
      "window+framing": return 100000.0;
      "time+remap": return 80000.0;
      "quota+one_bank": return 90000.0;
      "rate": return 150000.0;
      default: return 100000.0;
    endcase
  endfunction

  class seaspray_bench;

    virtual seaspray_bench_if bus;
    string test_name;
    int seed;
    realtime core_period;
    longint ptp_base;
    seaspray_model model;
    random_source source;
    int tag_counter;

    // lane drivers and figures
    lane_item lane_queue [LANES][$];
    realtime window_start;
    realtime window_end;
    longint lane_idle_in_window [LANES];
    int ptp_hold;
    longint window_beats;
    longint window_cycles;
    longint run_cycles;

    // test mode, counted by the tb module
    longint test_mode_cycles;
    realtime test_mode_rise;
    realtime test_mode_fall;

    function new(virtual seaspray_bench_if bus, string test_name, int seed, realtime core_period);
      this.bus = bus;
      this.test_name = test_name;
      this.seed = seed;
      this.core_period = core_period;
      case (test_name)
        "workload": ptp_base = 64'h0000_0000_FFFF_F63C;
        "time+remap": ptp_base = 64'h0000_0000_FFFF_FC18;
        default: ptp_base = 64'd1_000_000;
      endcase
      source = new(64'(seed));
      model = new(ptp_base);
      tag_counter = 0;
      scans = 0;
      commands_taken = 0;
      beside_wrap = 1'b0;
      port_busy = 1'b0;
      records_only = 1'b0;
      window_start = 0.0;
      window_end = 0.0;
      window_beats = 0;
      window_cycles = 0;
      run_cycles = 0;
      test_mode_cycles = 0;
      test_mode_rise = 0.0;
      test_mode_fall = 0.0;
      ptp_hold = 0;
      rate_setup = 0;
      keep_fragments = 1'b0;
      perturb_percent = 10;
      window_swaps = 0;
      window_retransmissions = 0;
      window_duplicates = 0;
      lane_pause = '0;
      lane_running = '0;
      lane_restart = '0;
      foreach (lane_profile[n]) begin
        lane_profile[n] = PROFILE_MIXED;
        lane_stream_a[n] = 0;
        lane_stream_b[n] = 0;
        lane_next_a[n] = 16'd0;
        lane_next_b[n] = 16'd0;
        lane_stop[n] = 0.0;
        lane_uncertain_from[n] = 1.0e12;
        lane_idle_in_window[n] = 0;
      end
    endfunction

    function bit in_window(realtime moment);
      return moment >= window_start && moment < window_end;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Configuration port

    function bit [7:0] next_tag();
      tag_counter++;
      return tag_counter[7:0];
    endfunction

    // Sends one command; a core reset that takes effect meanwhile abandons it, and it then gets no expectation.
    // Cases that run side by side take turns at the port.
    bit port_busy;
    int scans;
    int commands_taken;

    task command(input bit [31:0] words[$], output expected_reply reply, input int gap = 0);
      while (port_busy) @(posedge bus.core_clk);
      port_busy = 1'b1;
      command_words(words, reply, gap);
      port_busy = 1'b0;
    endtask

    task command_words(input bit [31:0] words[$], output expected_reply reply, input int gap);
      int waited;
      int resets;
      reply = null;
      resets = bus.resets_seen;
      foreach (words[i]) begin
        if (i != 0 && gap != 0) begin
          bus.cfg_valid <= 1'b0;
          repeat (gap) @(posedge bus.core_clk);
        end
        bus.cfg_valid <= 1'b1;
        bus.cfg_data <= words[i];
        bus.cfg_last <= (i == words.size() - 1);
        waited = 0;
        do begin
          @(posedge bus.core_clk);
          if (bus.resets_seen != resets) begin
            bus.cfg_valid <= 1'b0;
            bus.cfg_last <= 1'b0;
            return;
          end
          waited++;
          if (waited == 10000) begin
            fail($sformatf("configuration port did not take word %0d of opcode %02x in 10000 cycles", i,
                           words[0][31:24]));
            finish_run();
          end
        end while (bus.cfg_ready !== 1'b1);
      end
      bus.cfg_valid <= 1'b0;
      bus.cfg_last <= 1'b0;
      bus.cfg_data <= 32'hDEAD_BEEF;
      commands_taken++;
      if (words[0][31:24] == OP_CTX_DISABLE && words[0][5:0] < CONTEXTS &&
          model.contexts[words[0][7:6]][words[0][5:0]].enabled) scans++;
      reply = model.command(words, $realtime);
    endtask

    task wait_reply(expected_reply reply, realtime limit = 8000.0);
      realtime deadline;
      int resets;
      deadline = $realtime + limit;
      resets = bus.resets_seen;
      while (reply != null && !reply.matched && $realtime < deadline && bus.resets_seen == resets) begin
        @(posedge bus.core_clk);
      end
      if (reply != null && !reply.matched && bus.resets_seen == resets) begin
        fail($sformatf("no status record for opcode %02x tag %0d", reply.opcode, reply.tag));
        model.describe_pending();
        finish_run();
      end
    endtask

    // Sends a command without waiting for its status record. Commands execute in order, so waiting for the last
    // one's record waits for them all.
    expected_reply last_issued;

    task issue(input bit [31:0] words[$], input int result = 0);
      expected_reply reply;
      command(words, reply);
      if (reply == null) return;
      if (result >= 0 && int'(reply.result) != result) begin
        fail($sformatf("bench: model gives result %0d for opcode %02x, the test expects %0d", reply.result,
                       reply.opcode, result));
      end
      last_issued = reply;
    endtask

    task wait_issued();
      wait_reply(last_issued);
      last_issued = null;
    endtask

    task run_command(input bit [31:0] words[$], output expected_reply reply, input int result = -1);
      command(words, reply);
      if (reply != null && result >= 0 && int'(reply.result) != result) begin
        fail($sformatf("bench: model gives result %0d for opcode %02x, the test expects %0d", reply.result,
                       reply.opcode, result));
      end
      wait_reply(reply);
    endtask

    task setup_context(int bank, int number, int packet_type, int tunnel, int quota, int result = 0);
      expected_reply reply;
      run_command('{command_word(OP_CTX_SETUP, next_tag(), context_argument(bank, number)),
                    setup_argument(packet_type, tunnel, quota)}, reply, result);
    endtask

    task map_stream(int lane, int stream, bit valid, int bank, int number);
      expected_reply reply;
      run_command('{command_word(OP_MAP_WRITE, next_tag(), 16'(lane * 64 + stream)), map_argument(valid, bank, number)},
                  reply, 0);
    endtask

    task open_tunnel(int lane, int stream, int bank, int number, int packet_type, int tunnel, int quota);
      issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(bank, number)),
              setup_argument(packet_type, tunnel, quota)});
      map_stream(lane, stream, 1'b1, bank, number);
    endtask

    // A packet over several lanes, for a context whose quota is the packet's length. The last two fragments go
    // back to back on the first lane, after the others have been committed: a fragment that meets another in
    // flight is not the needed one, so it may not take the last segment of the quota.
    task send_spread(fragment_queue list, int lanes[$]);
      int longest;
      for (int i = 0; i < list.size() - 2; i++) begin
        list[i].lane = lanes[i % lanes.size()];
        send(list[i]);
      end
      longest = 0;
      foreach (lanes[i]) if (lane_queue[lanes[i]].size() > longest) longest = lane_queue[lanes[i]].size();
      enqueue_gap(lanes[0], longest + 18 - lane_queue[lanes[0]].size());
      for (int i = list.size() - 2; i < list.size(); i++) begin
        list[i].lane = lanes[0];
        send(list[i]);
      end
    endtask

    // The first header of each stream after a lane reset anchors its context. A context fed from several lanes
    // therefore first takes one packet alone from each, one after another.
    task anchor_lanes(int lanes[$], int stream, int first);
      foreach (lanes[i]) begin
        enqueue_gap(lanes[i], 8 * i);
        send(make_fragment(lanes[i], stream, first + i, 1, 1, 8));
      end
      drain();
    endtask

    task context_command(bit [7:0] opcode, int bank, int number, int result = 0);
      expected_reply reply;
      run_command('{command_word(opcode, next_tag(), context_argument(bank, number))}, reply, result);
    endtask

    task set_timeout(int nanoseconds);
      expected_reply reply;
      run_command('{command_word(OP_SET_TIMEOUT, next_tag(), 16'd0), 32'(nanoseconds)}, reply, 0);
    endtask

    task read_counter(int index, output bit [31:0] value);
      expected_reply reply;
      run_command('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))}, reply, 0);
      value = (reply != null) ? reply.actual : 32'd0;
    endtask

    // The counters of one lane and of every bank.
    task check_lane_counters(int lane);
      for (int item = 0; item < 8; item++) begin
        issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(lane_counter(lane, item)))});
      end
      for (int index = 64; index < 96; index++) issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))});
      wait_issued();
    endtask

    // Every counter index that exists, and a few that read 0.
    task check_counters();
      expected_reply reply;
      expected_reply last;
      for (int index = 0; index < 104; index++) begin
        command('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))}, reply);
        if (reply != null) last = reply;
      end
      command('{command_word(OP_COUNTER_READ, next_tag(), 16'd200)}, reply);
      if (reply != null) last = reply;
      wait_reply(last);
    endtask

    // Counters of the fragments that a rule drops.
    task check_drop_counters();
      for (int n = 0; n < LANES; n++) begin
        issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(lane_counter(n, LANE_CRC)))});
      end
      for (int b = 0; b < BANKS; b++) begin
        issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(bank_counter(b, BANK_DUPLICATE)))});
      end
      wait_issued();
    endtask

    // Duplicate, over-quota, timeout and lost counters of one bank.
    task read_bank_counters(int bank, output bit [31:0] values [4]);
      int items [4] = '{BANK_DUPLICATE, BANK_QUOTA, BANK_TIMEOUT, BANK_LOST};
      expected_reply replies [4];
      foreach (items[i]) begin
        command('{command_word(OP_COUNTER_READ, next_tag(), 16'(bank_counter(bank, items[i])))}, replies[i]);
      end
      wait_reply(replies[3]);
      foreach (replies[i]) values[i] = (replies[i] != null) ? replies[i].actual : 32'd0;
    endtask

    task check_bank_counters(string name, int bank, bit [31:0] counted_before [4], int expected [4]);
      bit [31:0] counted_after [4];
      bit [31:0] counted [4];
      bit differs;
      read_bank_counters(bank, counted_after);
      differs = 1'b0;
      foreach (counted[i]) begin
        counted[i] = counted_after[i] - counted_before[i];
        if (counted[i] != 32'(expected[i])) differs = 1'b1;
      end
      if (differs) begin
        fail($sformatf("%s: %0d duplicates, %0d over quota, %0d timeouts and %0d lost, expected %0d, %0d, %0d and %0d",
                       name, counted[0], counted[1], counted[2], counted[3], expected[0], expected[1], expected[2],
                       expected[3]));
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Fragments

    function fragment make_fragment(int lane, int stream, int sequence_number, bit start_flag, bit end_flag,
                                    int length);
      fragment item;
      item = new(lane, stream, 16'(sequence_number), start_flag, end_flag);
      item.fill(length, source);
      item.build();
      return item;
    endfunction

    // 128-byte fragments, the last one holding the rest
    function fragment_queue make_packet(int lane, int stream, int first, int length);
      fragment_queue list;
      int count;
      count = (length + 127) / 128;
      for (int i = 0; i < count; i++) begin
        list.push_back(make_fragment(lane, stream, first + i, i == 0, i == count - 1,
                                     (i == count - 1) ? length - 128 * (count - 1) : 128));
      end
      return list;
    endfunction

    function void enqueue(fragment item);
      lane_item word;
      foreach (item.words[i]) begin
        word = new;
        word.valid = 1'b1;
        word.data = item.words[i];
        word.owner = item;
        word.index = i;
        lane_queue[item.lane].push_back(word);
      end
    endfunction

    function void enqueue_gap(int lane, int cycles);
      lane_item word;
      for (int i = 0; i < cycles; i++) begin
        word = new;
        word.valid = 1'b0;
        lane_queue[lane].push_back(word);
      end
    endfunction

    bit keep_fragments;
    fragment sent_fragments[$];

    function void send(fragment item, bit uncertain = 1'b0);
      model.lane_send(item, uncertain);
      enqueue(item);
      if (keep_fragments) sent_fragments.push_back(item);
    endfunction

    function void send_list(fragment_queue list);
      foreach (list[i]) send(list[i]);
    endfunction

    function void send_word(int lane, bit [63:0] data);
      lane_item word;
      model.lane_word(lane, data, null, 1'b0);
      word = new;
      word.valid = 1'b1;
      word.data = data;
      lane_queue[lane].push_back(word);
    endfunction

    // Part of a fragment, from word first on, for a fragment that the lane holds back between header and trailer.
    function void send_part(fragment item, int first, int count);
      lane_item word;
      for (int i = first; i < first + count; i++) begin
        model.lane_word(item.lane, item.words[i], item, 1'b0);
        word = new;
        word.valid = 1'b1;
        word.data = item.words[i];
        word.owner = item;
        word.index = i;
        lane_queue[item.lane].push_back(word);
      end
    endfunction

    task wait_lanes();
      bit busy;
      do begin
        @(posedge bus.core_clk);
        busy = 1'b0;
        for (int n = 0; n < LANES; n++) if (lane_queue[n].size() != 0) busy = 1'b1;
      end while (busy);
      repeat (60) @(posedge bus.core_clk);
    endtask

    task wait_lane(int lane);
      while (lane_queue[lane].size() != 0) @(posedge bus.core_clk);
    endtask

    task wait_ns(realtime duration);
      realtime deadline;
      deadline = $realtime + duration;
      while ($realtime < deadline) @(posedge bus.core_clk);
    endtask

    // Runs ptp_time 64 ns ahead of the core clock each cycle, so that a long timeout passes in a few hundred
    // cycles. The timeout scan still visits each context several times per timeout at this rate.
    task ptp_fast_forward(longint amount);
      for (longint gained = 0; gained < amount; gained += 64) begin
        @(posedge bus.core_clk);
        model.jump($realtime, 64'd64);
      end
    endtask

    // After a short timeout with the block quiet, every enabled context that holds nothing is stale.
    function void stale_idle_contexts();
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CONTEXTS; c++) if (model.contexts[b][c].enabled) model.go_stale(b, c);
      end
    endfunction

    // Waits until every expected record and reply has been seen, or only every record while cases run beside a
    // long configuration sequence. Records that may or may not come get a quiet spell of 400 cycles before they
    // are given up. Without them a short spell will do, since a record that nothing expects fails the run
    // whenever it comes, and the last drain of a run waits the full spell. A caller that knows the optional
    // records have had their time already passes settled.
    bit records_only;

    task drain(realtime limit = 12000.0, bit settle = 1'b1, bit quiet = 1'b0, bit settled = 1'b0);
      realtime deadline;
      wait_lanes();
      deadline = $realtime + limit;
      while ((records_only ? model.required_records != 0 : model.pending()) && $realtime < deadline) begin
        @(posedge bus.core_clk);
      end
      if (records_only ? model.required_records != 0 : model.pending()) begin
        fail("expected output did not arrive");
        model.describe_pending();
        finish_run();
      end
      repeat ((quiet || !settled && model.optional_waiting()) ? 400 : 24) @(posedge bus.core_clk);
      if (settle) model.settle_optional();
    endtask

    // Waits for the expected records like drain, but leaves the verdict to the case.
    task wait_records(realtime limit);
      realtime deadline;
      wait_lanes();
      deadline = $realtime + limit;
      while ((records_only ? model.required_records != 0 : model.pending()) && $realtime < deadline) begin
        @(posedge bus.core_clk);
      end
    endtask

    // After a failed case the context's records are given up and the context is flushed, so that the run goes on.
    task give_up_context(int bank, int number);
      model.abandon_tunnel(model.contexts[bank][number].tunnel);
      context_command(OP_CTX_FLUSH, bank, number);
      drain();
    endtask

    function bit delivered_as(string name, fragment_queue once, fragment_queue never);
      bit good;
      good = 1'b1;
      foreach (once[i]) begin
        if (once[i].deliveries != 1) begin
          fail($sformatf("%s: sequence %0d delivered %0d times, expected once", name, once[i].sequence_number,
                         once[i].deliveries));
          good = 1'b0;
        end
      end
      foreach (never[i]) begin
        if (never[i].deliveries != 0) begin
          fail($sformatf("%s: sequence %0d delivered, expected never", name, never[i].sequence_number));
          good = 1'b0;
        end
      end
      return good;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Lane traffic

    int lane_profile [LANES];
    int lane_stream_a [LANES];
    int lane_stream_b [LANES];
    bit [15:0] lane_next_a [LANES];
    bit [15:0] lane_next_b [LANES];
    logic [LANES-1:0] lane_pause;
    logic [LANES-1:0] lane_running;
    logic [LANES-1:0] lane_restart;
    realtime lane_stop [LANES];
    realtime lane_uncertain_from [LANES];
    int perturb_percent;
    int window_swaps;
    int window_retransmissions;
    int window_duplicates;

    function int line_length(random_source draw);
      case (draw.range(0, 3))
        0: return 1600;
        1: return 1920;
        2: return 2048;
        default: return 2400;
      endcase
    endfunction

    function int frame_length(random_source draw);
      int choice;
      choice = draw.range(0, 9);
      if (choice < 3) return draw.range(64, 128);
      if (choice < 6) return 1500;
      return draw.range(129, 1499);
    endfunction

    // One single-fragment frame on a lane's second stream, of 64 to 128 bytes unless a length is given.
    function fragment single_frame(int lane, random_source draw, int length = 0);
      fragment item;
      item = make_fragment(lane, lane_stream_b[lane], lane_next_b[lane], 1'b1, 1'b1,
                           (length != 0) ? length : draw.range(64, 128));
      lane_next_b[lane]++;
      return item;
    endfunction

    // Keeps a lane busy until its stop time. The workload profiles send one stream with fragments out of order,
    // retransmitted after a corrupted copy, and duplicated; the mixed profile interleaves multi-fragment packets
    // with single-fragment frames and sends only frames once a reset is near.
    task lane_generator(int lane);
      random_source draw;
      fragment_queue ordered;
      fragment_queue more;
      fragment held[$];
      int held_wait[$];
      fragment item;
      fragment other;
      int sent;
      int choice;
      int found;
      bit uncertain;
      realtime sample;
      draw = new(64'(seed) * 64'd7919 + 64'(lane) * 64'd104729);
      sent = 0;
      lane_running[lane] = 1'b1;
      forever begin
        while (lane_pause[lane] || lane_queue[lane].size() > 36) @(posedge bus.core_clk);
        if (lane_restart[lane]) begin
          ordered.delete();
          held.delete();
          held_wait.delete();
          sent = 0;
          lane_restart[lane] = 1'b0;
        end
        sample = $realtime + real'(lane_queue[lane].size() + 1) * bus.lane_period[lane];

        if (lane_profile[lane] == PROFILE_MIXED) begin
          if ($realtime >= lane_stop[lane] && ordered.size() == 0) break;
          uncertain = sample >= lane_uncertain_from[lane];
          if (uncertain || ordered.size() == 0 && $realtime >= lane_stop[lane] || draw.chance(45)) begin
            if ($realtime >= lane_stop[lane]) begin
              item = ordered.pop_front();
            end else begin
              item = single_frame(lane, draw);
            end
          end else begin
            if (ordered.size() == 0) begin
              ordered = make_packet(lane, lane_stream_a[lane], lane_next_a[lane], draw.range(300, 2048));
              lane_next_a[lane] += 16'(ordered.size());
            end
            item = ordered.pop_front();
            uncertain = 1'b0;
          end
          send(item, uncertain);
          continue;
        end

        if (ordered.size() < 2 && $realtime < lane_stop[lane]) begin
          more = make_packet(lane, lane_stream_a[lane], lane_next_a[lane],
                             (lane_profile[lane] == PROFILE_CSI) ? line_length(draw) : frame_length(draw));
          lane_next_a[lane] += 16'(more.size());
          foreach (more[i]) ordered.push_back(more[i]);
        end
        if (ordered.size() == 0 && held.size() == 0) break;
        found = -1;
        foreach (held_wait[i]) if (found < 0 && (held_wait[i] <= 0 || ordered.size() == 0)) found = i;
        if (found >= 0) begin
          item = held[found];
          held.delete(found);
          held_wait.delete(found);
        end else begin
          item = ordered.pop_front();
          if (sent >= 2) begin
            choice = draw.range(0, 99);
            if (choice < perturb_percent * 4 / 10 && ordered.size() != 0) begin
              other = ordered.pop_front();
              ordered.push_front(item);
              item = other;
              if (in_window(sample)) window_swaps++;
            end else if (choice < perturb_percent * 7 / 10) begin
              held.push_back(item);
              held_wait.push_back(draw.range(1, 3));
              item = item.copy();
              item.corrupt_payload(draw.range(0, 1023));
              if (in_window(sample)) window_retransmissions++;
            end else if (choice < perturb_percent) begin
              held.push_back(item.copy());
              held_wait.push_back(draw.range(0, 4));
              if (in_window(sample)) window_duplicates++;
            end
          end
        end
        send(item);
        sent++;
        foreach (held_wait[i]) held_wait[i]--;
      end
      lane_running[lane] = 1'b0;
    endtask

    task start_lanes(realtime duration, logic [LANES-1:0] lanes = '1);
      for (int n = 0; n < LANES; n++) begin
        if (!lanes[n]) continue;
        lane_stop[n] = $realtime + duration;
        if (!lane_running[n]) begin
          automatic int lane = n;
          fork
            lane_generator(lane);
          join_none
        end
      end
      #0;
    endtask

    task wait_generators();
      while (lane_running != 0) @(posedge bus.core_clk);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Resets

    // The core reset is asserted at a phase of the core clock and kept for the given number of rising edges. Lane
    // traffic stops with it, since every lane's write side is cleared as well.
    task core_reset(realtime assert_phase, int cycles, realtime release_phase);
      @(posedge bus.core_clk);
      #(assert_phase);
      bus.core_rst_n = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        lane_pause[n] = 1'b1;
        lane_queue[n].delete();
      end
      repeat (cycles) @(posedge bus.core_clk);
      #(release_phase);
      bus.core_rst_n = 1'b1;
    endtask

    task wait_core_ready();
      while (!bus.core_rst_n || bus.reset_effect) @(posedge bus.core_clk);
    endtask

    task lane_reset(int lane, int cycles, realtime release_phase);
      bus.lane_rst_n[lane] = 1'b0;
      lane_pause[lane] = 1'b1;
      lane_queue[lane].delete();
      model.lane_reset(lane);
      repeat (cycles) @(posedge bus.lane_clk[lane]);
      #(release_phase);
      bus.lane_rst_n[lane] = 1'b1;
    endtask

    // Every lane is held in reset with its clock stopped through a long stretch of configuration, which saves
    // the simulator the lane clocks' time steps. The clocks restart together, so aligned lanes stay aligned.
    task lanes_down();
      bus.lane_rst_n = '0;
      for (int n = 0; n < LANES; n++) begin
        lane_pause[n] = 1'b1;
        lane_queue[n].delete();
        model.lane_reset(n);
      end
      repeat (9) @(posedge bus.lane_clk[0]);
      bus.lane_clock_run = '0;
    endtask

    task lanes_up();
      for (int n = 0; n < LANES; n++) bus.lane_restart_delay[n] = 0.0;
      bus.lane_clock_run = '1;
      repeat (8) @(posedge bus.lane_clk[0]);
      bus.lane_rst_n = '1;
      repeat (4) @(posedge bus.lane_clk[0]);
      lane_pause = '0;
    endtask

    // Lanes 0 and 1 carry the transfer case on clocks of their own: lane 1 runs at 3.998 ns, 0.7 ns after lane 0,
    // so that its words cross at a slowly moving phase of the core clock. The other lanes wait in reset with their
    // clocks stopped, because every lane edge at a time of its own costs the simulator a time step of the whole
    // design.
    task cross_lanes();
      lanes_down();
      bus.lane_period[1] = 3.998;
      bus.lane_restart_delay[1] = 0.7;
      bus.lane_clock_run = 8'h03;
      repeat (8) @(posedge bus.lane_clk[0]);
      bus.lane_rst_n = 8'h03;
      repeat (4) @(posedge bus.lane_clk[0]);
      lane_pause[1:0] = 2'b00;
    endtask

    // Every lane back on 4.000 ns, in phase. A lane clock that was stopped and restarted comes back in phase this
    // way too.
    task align_lanes();
      lanes_down();
      for (int n = 0; n < LANES; n++) bus.lane_period[n] = 4.0;
      lanes_up();
    endtask

    // The frame is queued just after an edge, so that the driver puts its header out at the next one, the last
    // edge of the reset, and the lane samples it at the first edge after the release. The write side is still
    // in reset for two more edges behind its synchronizer, so the header is dropped and the lane searches past
    // the rest. The model never sees the frame, and its sequence number is used again by the next frame.
    task lane_reset_then_frame(int lane, int cycles, realtime release_phase);
      bus.lane_rst_n[lane] = 1'b0;
      lane_pause[lane] = 1'b1;
      lane_queue[lane].delete();
      model.lane_reset(lane);
      repeat (cycles) @(posedge bus.lane_clk[lane]);
      #(0.01);
      enqueue(make_fragment(lane, lane_stream_b[lane], lane_next_b[lane], 1'b1, 1'b1, 8));
      @(posedge bus.lane_clk[lane]);
      #(release_phase);
      bus.lane_rst_n[lane] = 1'b1;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Workload: eight lanes at full rate, one tunnel each, on four banks or on one

    task open_workload_tunnels(bit one_bank);
      bit csi;
      for (int n = 0; n < LANES; n++) begin
        csi = n < 4;
        lane_profile[n] = csi ? PROFILE_CSI : PROFILE_ETHERNET;
        lane_stream_a[n] = 3 + 7 * n;
        lane_next_a[n] = 16'(source.next());
        // One bank keeps 32 segments free, for the eight streams of another case.
        open_tunnel(n, lane_stream_a[n], one_bank ? 0 : n % 4, n, csi ? 0 : 1, 64 + 17 * n,
                    csi ? (one_bank ? 32 : 40) : 24);
      end
    endtask

    // A storage side that takes fewer beats than the workload needs, for the output check's own bad case
    // (+output_ready_percent=N holds m_axis_tready low in the other cycles).
    task throttle_output(realtime stop_time);
      random_source draw;
      int percent;
      if (!$value$plusargs("output_ready_percent=%d", percent)) return;
      draw = new(64'(seed) * 64'd31 + 64'd5);
      fork
        begin
          while ($realtime < stop_time) begin
            @(posedge bus.core_clk);
            bus.m_axis_tready <= draw.chance(percent);
          end
          bus.m_axis_tready <= 1'b1;
        end
      join_none
    endtask

    task workload_traffic(realtime window);
      keep_fragments = 1'b1;
      window_start = $realtime + 1200.0;
      window_end = window_start + window;
      throttle_output(window_end);
      start_lanes(window_end - $realtime);
      wait_generators();
      drain();
      keep_fragments = 1'b0;
    endtask

    // Test mode in the run-in before the measured window. With every reset released it only bypasses the reset
    // synchronizers, so every fragment that the lanes sample meanwhile must be delivered as in function.
    task test_mode_under_traffic(realtime rise, realtime fall);
      fork
        begin
          wait_ns(rise);
          bus.test_mode_request = 1'b1;
          wait_ns(fall - rise);
          bus.test_mode_request = 1'b0;
        end
      join_none
    endtask

    // Fragments sampled whole while test mode was high and delivered once, by lane
    task test_mode_report();
      int delivered [LANES];
      string counts;
      counts = "";
      foreach (delivered[n]) delivered[n] = 0;
      foreach (sent_fragments[i]) begin
        fragment item;
        item = sent_fragments[i];
        if (item.sent_first && item.sent_last && item.first_time >= test_mode_rise &&
            item.last_time < test_mode_fall && item.fate == FATE_STORED && item.deliveries == 1) begin
          delivered[item.lane]++;
        end
      end
      foreach (delivered[n]) counts = {counts, $sformatf(" %0d", delivered[n])};
      note($sformatf("test mode high for %0d core cycles, fragments delivered from it by lane:%s", test_mode_cycles,
                     counts));
      if (test_mode_cycles < 1300) fail($sformatf("bench: test mode high for %0d core cycles, fewer than 1300",
                                                   test_mode_cycles));
      foreach (delivered[n]) begin
        if (delivered[n] < 8) begin
          fail($sformatf("bench: lane %0d delivered %0d fragments sampled in test mode, fewer than 8", n,
                         delivered[n]));
        end
      end
    endtask

    // The figures of the measured window, once its traffic has drained.
    task workload_report();
      real accounted;
      real gbps;
      int counter_errors;
      int lost_fragments;
      int peak;
      counter_errors = error_count;
      check_drop_counters();
      counter_errors = error_count - counter_errors;

      // lane bits the output accounts for: delivered in a record, or dropped by rule and counted
      accounted = 0.0;
      lost_fragments = 0;
      foreach (sent_fragments[i]) begin
        fragment item;
        int words;
        item = sent_fragments[i];
        words = 0;
        for (int k = 0; k < item.words.size(); k++) begin
          if (in_window(item.first_time + real'(k) * bus.lane_period[item.lane])) words++;
        end
        if (item.fate == FATE_STORED && item.deliveries == 1 ||
            (item.fate == FATE_DUPLICATE || item.fate == FATE_BAD_CRC) && counter_errors == 0) begin
          accounted += real'(words);
        end else if (words != 0) begin
          lost_fragments++;
        end
      end
      if (lost_fragments != 0) fail($sformatf("%0d fragments in the window are not accounted for", lost_fragments));
      if (window_swaps == 0 || window_retransmissions == 0 || window_duplicates == 0) begin
        fail($sformatf("bench: the window holds %0d reordered, %0d retransmitted and %0d duplicated fragments",
                       window_swaps, window_retransmissions, window_duplicates));
      end
      for (int n = 0; n < LANES; n++) begin
        if (lane_idle_in_window[n] != 0) fail($sformatf("bench: lane %0d idle for %0d cycles in the window", n,
                                                        lane_idle_in_window[n]));
      end
      peak = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CONTEXTS; c++) if (model.contexts[b][c].peak_count > peak) peak = model.contexts[b][c].peak_count;
      end
      gbps = accounted * 64.0 / (window_end - window_start);
      note($sformatf("window %0.1f ns, %0d fragment copies sent, %0d packet records, peak segments of a context %0d",
                     window_end - window_start, sent_fragments.size(), model.packet_records, peak));
      note($sformatf("in the window %0d fragments reordered, %0d retransmitted after a bad copy, %0d duplicated",
                     window_swaps, window_retransmissions, window_duplicates));
      $display("FIGURE ingress_gbps %0.1f", gbps);
      $display("FIGURE out_beats_per_cycle %0.3f", real'(window_beats) / real'(window_cycles));
      if (gbps < 127.95) fail($sformatf("ingress %0.2f Gb/s is below 128.0", gbps));
      if (real'(window_beats) / real'(window_cycles) < 0.60) begin
        fail($sformatf("output %0.3f beats a cycle is below the 0.60 that the workload's mix needs",
                       real'(window_beats) / real'(window_cycles)));
      end
      for (int b = 0; b < BANKS; b++) begin
        bit [31:0] value;
        read_counter(latency_counter(b), value);
        $display("FIGURE read_latency_bank%0d %0d", b, value);
      end
      keep_fragments = 1'b0;
      sent_fragments.delete();
    endtask

    // The bank's own rules once more after the measured window, for the bank's own sign-off, which runs only this
    // test: packets out of order, a timeout with a late predecessor, a header beyond the window and a flush.
    task workload_bank_rules();
      fragment_queue list;
      rule_out_of_order();
      time_late_predecessor();
      model.current_label = 28;
      list = make_packet(1, 2, 28, 128 + 40);
      send(make_fragment(1, 2, 27, 1, 1, 30));
      send(list[1]);
      send(make_fragment(1, 2, 100, 1, 1, 30));
      drain();
      context_command(OP_CTX_FLUSH, 1, 2);
      drain();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Directed cases of the reassembly rules

    // Packets in order across the sequence wrap. The 8 KB packet, 64 fragments at a quota of 64, comes over four
    // lanes to save lane time, and its last fragment's header follows its predecessor's trailer on one lane, so that
    // it meets a fragment committed but not yet retired (review finding V3).
    task rule_in_order();
      int lanes[$];
      fragment_queue list;
      model.current_label = 1;
      open_tunnel(0, 1, 0, 0, 1, 11, 64);
      send_list(make_packet(0, 1, 65530, 100));
      send_list(make_packet(0, 1, 65531, 600));
      send_list(make_packet(0, 1, 65536, 2048));
      drain();
      for (int n = 1; n < 4; n++) map_stream(n, 1, 1'b1, 0, 0);
      lanes = '{1, 2, 3};
      anchor_lanes(lanes, 1, 16);
      lanes = '{0, 1, 2, 3};
      send_spread(make_packet(0, 1, 19, 8192), lanes);
      drain();
      send_list(make_packet(0, 1, 83, 129));
      drain();
    endtask

    // An end fragment and the next packet's start both come before a retransmitted middle fragment.
    task rule_out_of_order();
      fragment_queue first;
      fragment_queue second;
      fragment_queue third;
      model.current_label = 2;
      open_tunnel(1, 2, 1, 2, 1, 12, 32);
      first = make_packet(1, 2, 10, 5 * 128 + 92);
      second = make_packet(1, 2, 16, 300);
      third = make_packet(1, 2, 19, 8 * 128);
      send(first[0]);
      send(first[2]);
      send(first[1]);
      send(first[3]);
      send(first[5]);
      send(second[0]);
      send(second[1]);
      send(second[2]);
      send(first[4]);
      send(third[0]);
      for (int i = 7; i >= 1; i--) send(third[i]);
      drain();
    endtask

    task rule_duplicates();
      fragment_queue list;
      fragment item;
      fragment copy;
      model.current_label = 3;
      open_tunnel(2, 3, 2, 3, 1, 13, 32);
      map_stream(3, 3, 1'b1, 2, 3);

      // behind the window
      item = make_fragment(2, 3, 30, 1, 1, 100);
      send(item);
      wait_lanes();
      send(item.copy());
      wait_lanes();

      // slot already full
      list = make_packet(2, 3, 31, 300);
      send(list[0]);
      send(list[2]);
      send(list[2].copy());
      wait_lanes();
      send(list[1]);
      drain();

      // both copies in flight, from two lanes mapped to one context
      list = make_packet(3, 3, 34, 384);
      send(list[0]);
      wait_lanes();
      copy = list[1].copy();
      copy.lane = 2;
      send(list[1]);
      send(copy);
      enqueue_gap(2, 20);
      wait_lanes();
      send(list[2]);
      drain();

      // in flight, one copy with a bad CRC: whether that copy also counts as a duplicate depends on which commits first
      list = make_packet(2, 3, 37, 384);
      send(list[0]);
      wait_lanes();
      copy = list[1].copy();
      copy.corrupt_payload(77);
      list[1].lane = 3;
      send(copy);
      send(list[1]);
      model.widen(bank_counter(2, BANK_DUPLICATE), 1);
      wait_lanes();
      send(list[2]);
      drain();
    endtask

    // Packets of one fragment, S to S + 69, all delivered, then a good copy of S about 1.5 us after S was sent,
    // well within the timeout. The context holds nothing and S is 70 behind E, but the context has made progress
    // within the timeout, so the copy must drop as a duplicate and not be delivered again.
    task window_late_copy();
      fragment first;
      fragment copy;
      bit [31:0] duplicates;
      model.current_label = 18;
      open_tunnel(6, 43, 2, 9, 1, 60, 64);
      first = make_fragment(6, 43, 3000, 1, 1, 8);
      send(first);
      for (int s = 1; s < 70; s++) begin
        while (lane_queue[6].size() >= 3) @(posedge bus.core_clk);
        send(make_fragment(6, 43, 3000 + s, 1, 1, 8));
      end
      wait_ns(first.first_time + 1500.0 - 8.0 - $realtime);
      copy = first.copy();
      send(copy);
      drain();
      read_counter(bank_counter(2, BANK_DUPLICATE), duplicates);
      note($sformatf("late copy: sampled %0.0f ns after S", copy.first_time - first.first_time));
      if (copy.deliveries != 0 || first.deliveries != 1) fail("late copy: S was delivered again");
    endtask

    // Two lanes anchor a context at S and S + 1, and a start X = S + 2 then times out alone under a timeout of
    // 20 us, which leaves the context empty, timed out and stale. Forty packets of two fragments follow from X + 2,
    // each start sent ahead of the end before it, so that every fragment retires in the retire scan. Those retires
    // are progress and must clear the stale mark: copies of X + 12 and X + 13 sent about 4 us after the originals,
    // 70 and 69 behind E, must drop as duplicates rather than re-anchor the context and leave a second time.
    task window_copy_after_timeout();
      localparam int TIMEOUT = 20000;
      int lanes[$];
      fragment opening;
      fragment pieces[int];
      fragment late[$];
      bit [31:0] counted_before;
      bit [31:0] counted_after;
      longint records;
      model.current_label = 19;
      set_timeout(TIMEOUT);
      open_tunnel(0, 44, 1, 3, 1, 61, 128);
      map_stream(1, 44, 1'b1, 1, 3);
      lanes = '{0, 1};
      anchor_lanes(lanes, 44, 1000);

      // X times out with X + 1 never sent
      opening = make_fragment(0, 44, 1002, 1, 0, 128);
      send(opening);
      wait_lane(0);
      wait_ns(100.0);
      void'(model.expire(1, 3, model.ptp_at(opening.last_time) + TIMEOUT));
      ptp_fast_forward(TIMEOUT + 2000);
      drain();
      stale_idle_contexts();

      // forty packets from X + 2, each start ahead of the end before it
      pieces[2] = make_fragment(0, 44, 1004, 1, 0, 128);
      send(pieces[2]);
      for (int k = 1; k < 40; k++) begin
        pieces[2 + 2 * k] = make_fragment(0, 44, 1004 + 2 * k, 1, 0, 128);
        pieces[1 + 2 * k] = make_fragment(0, 44, 1003 + 2 * k, 0, 1, source.range(1, 16));
        send(pieces[2 + 2 * k]);
        send(pieces[1 + 2 * k]);
      end
      pieces[81] = make_fragment(0, 44, 1083, 0, 1, source.range(1, 16));
      send(pieces[81]);
      drain();
      wait_ns(1000.0);

      // late copies of the sixth packet
      read_counter(bank_counter(1, BANK_DUPLICATE), counted_before);
      records = model.packet_records;
      late.push_back(pieces[12].copy());
      late.push_back(pieces[13].copy());
      send_list(late);
      drain();
      read_counter(bank_counter(1, BANK_DUPLICATE), counted_after);
      note($sformatf("copy after a timeout: sampled %0.0f ns after the original, %0d ns after the context's timeout",
                     late[0].first_time - pieces[12].first_time,
                     model.ptp_at(late[0].first_time) - opening.completion_time));
      if (late[0].first_time - pieces[12].first_time > real'(TIMEOUT) / 2.0) begin
        fail("bench: copy after a timeout: the copies came too late to be duplicates");
      end
      if (model.packet_records != records || late[0].deliveries != 0 || late[1].deliveries != 0 ||
          pieces[12].deliveries != 1 || pieces[13].deliveries != 1) begin
        fail($sformatf("copy after a timeout: %0d records after the copies of X + 12 and X + 13, which must drop",
                       model.packet_records - records));
      end
      if (counted_after - counted_before != 2) begin
        fail($sformatf("copy after a timeout: %0d duplicates counted for the two copies",
                       counted_after - counted_before));
      end
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
      context_command(OP_CTX_DISABLE, 1, 3);
    endtask

    // Quota 8: fragment 0 lost, 1 to 8 sent, then 0 retransmitted; 0 to 7 are delivered and 8 is over quota. Once 0
    // to 7 have retired, E comes to the dropped 8 and skips it, so a copy of 8 sent afterwards is a duplicate.
    task rule_quota();
      fragment_queue list;
      fragment single;
      model.current_label = 5;
      model.quota_exact = 1;
      send(make_fragment(4, 5, 65535, 1, 1, 100));
      drain();
      list = make_packet(4, 5, 0, 1024);
      single = make_fragment(4, 5, 8, 1, 1, 100);
      for (int i = 1; i < 8; i++) send(list[i]);
      send(single);
      wait_lanes();
      send(list[0]);
      if (model.tunnel_queue[15].size() != 1 || model.tunnel_queue[15][0].length != 1024 ||
          model.tunnel_queue[15][0].loss) begin
        fail("bench: the model does not deliver fragments 0 to 7 whole");
      end
      drain();
      send(single.copy());
      drain();
      model.quota_exact = 0;
    endtask

    task rule_flush_disable();
      fragment_queue list;
      model.current_label = 8;
      open_tunnel(7, 13, 3, 6, 0, 23, 32);
      list = make_packet(7, 13, 0, 5 * 128);
      send(list[0]);
      send(list[1]);
      send(list[3]);
      send(list[4]);
      drain();
      context_command(OP_CTX_FLUSH, 3, 6);
      drain();
      send_list(make_packet(7, 13, 100, 300));
      drain();
      list = make_packet(7, 13, 103, 4 * 128);
      send(list[0]);
      send(list[1]);
      drain();
      context_command(OP_CTX_DISABLE, 3, 6);
      drain();
      send(make_fragment(7, 13, 105, 1, 1, 60));
      drain();
      context_command(OP_CTX_FLUSH, 3, 6);
      context_command(OP_CTX_DISABLE, 3, 6);
      drain();
    endtask

    task rule_unmapped_and_crc();
      fragment item;
      fragment_queue list;
      model.current_label = 9;
      send(make_fragment(0, 63, 1, 1, 1, 100));
      send(make_fragment(0, 63, 2, 1, 1, 100));
      map_stream(1, 2, 1'b0, 1, 2);
      send(make_fragment(1, 2, 50, 1, 1, 100));
      drain();

      open_tunnel(1, 14, 0, 5, 1, 24, 16);
      list = make_packet(1, 14, 0, 3 * 128);
      send(list[0]);
      item = list[1].copy();
      item.corrupt_payload(300);
      send(item);
      item = list[1].copy();
      item.words[item.words.size() - 1][40] = 1'b1;
      send(item);
      send(list[1]);
      send(list[2]);
      drain();
    endtask

    // A header bit error, a header that understates its length, a word where a header belongs, and each header rule.
    task rule_framing();
      fragment_queue list;
      fragment item;
      bit [63:0] header;
      model.current_label = 10;
      open_tunnel(2, 15, 1, 0, 0, 25, 32);
      list = make_packet(2, 15, 0, 10 * 128);
      send(list[0]);

      item = list[1].copy();
      item.words[0][7:6] = 2'b01;
      send(item);
      send(list[1]);

      item = list[2].copy();
      item.words[0] = header_word(15, 2, 1'b0, 1'b1, 64);
      send(item);
      send(list[2]);

      send_word(2, 64'h0123_4567_89AB_CDEF);
      send_word(2, 64'h1111_2222_3333_4444);
      send(list[3]);

      for (int rule = 0; rule < 5; rule++) begin
        item = list[4 + rule].copy();
        header = item.words[0];
        case (rule)
          0: header[63:56] = 8'h5A;
          1: header[40] = 1'b1;
          2: header[9] = 1'b1;
          3: header[7:0] = 8'd0;
          default: header[7:0] = 8'd100;
        endcase
        if (rule != 0) header[55:48] = header_check(header[47:0]);
        item.words[0] = header;
        send(item);
        send(list[4 + rule]);
      end
      send(list[9]);
      drain();
    endtask

    // A quiet lane reset re-anchors the lane's streams; the open packet completes with its loss.
    task rule_lane_reset_anchor();
      fragment_queue list;
      model.current_label = 11;
      open_tunnel(3, 16, 2, 7, 0, 26, 32);
      list = make_packet(3, 16, 0, 10 * 128);
      for (int i = 0; i < 5; i++) send(list[i]);
      drain();
      lane_reset(3, 8, 1.3);
      lane_pause[3] = 1'b0;
      repeat (4) @(posedge bus.lane_clk[3]);
      send_list(make_packet(3, 16, 20, 3 * 128));
      drain();
    endtask

    // Two lanes feed one context; their fragments interleave and still retire in sequence. The first fragment of
    // each lane's stream since reset re-anchors the context, so each lane first sends one alone.
    task rule_two_lanes();
      fragment_queue list;
      model.current_label = 12;
      open_tunnel(4, 17, 3, 5, 0, 27, 64);
      map_stream(5, 17, 1'b1, 3, 5);
      send(make_fragment(4, 17, 0, 1, 1, 64));
      wait_lanes();
      send(make_fragment(5, 17, 1, 1, 1, 64));
      wait_lanes();
      for (int packet = 0; packet < 2; packet++) begin
        list = make_packet(4, 17, 2 + 16 * packet, 2048);
        send(list[0]);
        wait_lanes();
        for (int i = 1; i < 16; i++) begin
          list[i].lane = 4 + (i % 2);
          send(list[i]);
        end
      end
      drain();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Configuration commands, counters, merger order and read latency

    // Results of every command. Bank 2 is set up to exactly 256 segments, and the contexts left enabled serve
    // the segment probe.
    task config_results();
      expected_reply reply;
      model.current_label = 20;
      for (int index = 0; index < 256; index++) begin
        command('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))}, reply);
      end
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'd0)}, reply, 0);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'd300)}, reply, 0);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'd511)}, reply, 0);

      // quota and busy results
      setup_context(2, 5, 1, 100, 64, 0);
      setup_context(2, 5, 1, 100, 64, 2);
      setup_context(2, 6, 1, 101, 0, 1);
      setup_context(2, 6, 1, 101, 64, 0);
      setup_context(2, 7, 1, 102, 64, 0);
      setup_context(2, 8, 1, 103, 65, 1);
      setup_context(2, 8, 1, 103, 64, 0);
      setup_context(1, 7, 1, 102, 300, 1);

      // context numbers and opcodes
      setup_context(1, CONTEXTS, 1, 103, 10, 3);
      setup_context(3, CONTEXTS - 1, 1, 107, 10, 0);
      setup_context(1, 40, 1, 103, 10, 3);
      setup_context(2, 63, 1, 103, 10, 3);
      context_command(OP_CTX_FLUSH, 2, CONTEXTS, 3);
      context_command(OP_CTX_DISABLE, 2, 63, 3);
      context_command(OP_CTX_FLUSH, 2, 3, 0);
      context_command(OP_CTX_DISABLE, 2, 3, 0);
      run_command('{command_word(8'h77, next_tag(), 16'd0)}, reply, 3);
      run_command('{command_word(8'h00, next_tag(), 16'd0)}, reply, 3);
      run_command('{command_word(OP_MAP_WRITE, next_tag(), 16'd5)}, reply, 3);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'd5), 32'd0}, reply, 3);
      run_command('{command_word(OP_CTX_SETUP, next_tag(), 16'd0)}, reply, 3);
      run_command('{command_word(OP_SET_TIMEOUT, next_tag(), 16'd0)}, reply, 3);
      run_command('{command_word(OP_COUNTER_READ, next_tag(), 16'd1), 32'd0}, reply, 3);
      run_command('{command_word(OP_CTX_FLUSH, next_tag(), 16'd1), 32'd0}, reply, 3);
      run_command('{command_word(OP_CTX_SETUP, next_tag(), context_argument(3, 1)), setup_argument(2, 104, 20),
                    32'd0}, reply, 3);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'd5)}, reply, 0);

      run_command('{command_word(OP_SET_TIMEOUT, next_tag(), 16'd0), 32'h00FF_FFFF}, reply, 3);
      run_command('{command_word(OP_SET_TIMEOUT, next_tag(), 16'd0), 32'h0080_0001}, reply, 3);
      run_command('{command_word(OP_SET_TIMEOUT, next_tag(), 16'd0), 32'h0000_0000}, reply, 3);
      set_timeout(1);
      run_command('{command_word(OP_SET_TIMEOUT, next_tag(), 16'd0), 32'h0012_3456}, reply, 0);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
      drain();
    endtask

    // Bank 0 completes short packets at about 100 and 110 ns and bank 1 one at about 200 ns, while the output is
    // held; the output must follow completion times. Later rounds run with the output free and the three packets
    // closer together, so that a bank's next head is still on its way while another bank shows a later one.
    task order_merger();
      fragment first;
      fragment second;
      fragment third;
      realtime start;
      realtime gap;
      model.current_label = 21;
      open_tunnel(0, 21, 0, 0, 1, 41, 8);
      open_tunnel(1, 22, 0, 1, 1, 42, 8);
      open_tunnel(2, 23, 1, 0, 1, 43, 8);
      for (int round = 0; round < 10; round++) begin
        first = make_fragment(0, 21, round, 1, 1, 64);
        second = make_fragment(1, 22, round, 1, 1, 64);
        third = make_fragment(2, 23, round, 1, 1, 64);
        gap = (round < 2) ? 10.0 : real'(round - 1);
        wait_lanes();
        if (round < 2) bus.m_axis_tready <= 1'b0;
        start = $realtime;
        send(first);
        while ($realtime < start + gap) @(posedge bus.core_clk);
        send(second);
        while ($realtime < start + ((round < 2) ? 100.0 : 2.0 * gap + 0.7)) @(posedge bus.core_clk);
        send(third);
        if (round < 2) wait_ns(200.0);
        bus.m_axis_tready <= 1'b1;
        drain();
        if (!(first.deliveries == 1 && second.deliveries == 1 && third.deliveries == 1)) begin
          fail("merger order case: a packet is missing");
        end else if (round < 2 && !(first.delivered_time < second.delivered_time &&
                                    second.delivered_time < third.delivered_time)) begin
          fail("merger order case: the records are not in completion order");
        end
      end
    endtask

    // A 2 KB line captured at 0 and a 64 B frame captured at 100 ns in one bank: the frame completes first, so it
    // leaves first, with the later capture time.
    task order_capture();
      fragment_queue line;
      fragment frame;
      realtime start;
      model.current_label = 27;
      open_tunnel(3, 26, 0, 2, 0, 230, 32);
      open_tunnel(4, 27, 0, 3, 1, 231, 8);
      line = make_packet(3, 26, 0, 2048);
      frame = make_fragment(4, 27, 0, 1, 1, 64);
      wait_lanes();
      start = $realtime;
      send_list(line);
      while ($realtime < start + 100.0) @(posedge bus.core_clk);
      send(frame);
      drain();
      if (!(frame.deliveries == 1 && line[0].deliveries == 1 && frame.delivered_time < line[0].delivered_time)) begin
        fail("the 64 B frame did not leave before the 2 KB line that completed after it");
      end
    endtask

    // A map write while its stream is busy: each fragment goes to the old or the new context, exactly once.
    task config_map_race();
      random_source draw;
      fragment item;
      fragment_queue racing;
      expected_reply reply;
      model.current_label = 22;
      draw = new(64'(seed) + 64'd55);
      lane_stream_b[3] = 5;
      lane_next_b[3] = 16'd1000;
      open_tunnel(3, 5, 1, 5, 1, 44, 64);
      setup_context(3, 7, 1, 45, 64);
      for (int i = 0; i < 4; i++) send(single_frame(3, draw));
      wait_lane(3);
      wait_ns(200.0);
      for (int i = 0; i < 14; i++) begin
        item = single_frame(3, draw);
        send(item, 1'b1);
        void'(model.expect_elsewhere(item, 3, 7));
        racing.push_back(item);
      end
      command('{command_word(OP_MAP_WRITE, next_tag(), 16'(3 * 64 + 5)), map_argument(1'b1, 3, 7)}, reply);
      for (int i = 0; i < 14; i++) begin
        item = single_frame(3, draw);
        send(item, 1'b1);
        void'(model.expect_elsewhere(item, 1, 5));
        racing.push_back(item);
      end
      for (int i = 0; i < 4; i++) send(single_frame(3, draw));
      drain();
      foreach (racing[i]) begin
        if (racing[i].deliveries != 1) begin
          fail($sformatf("map race: fragment %0d delivered %0d times", racing[i].sequence_number, racing[i].deliveries));
        end
      end
      model.settle(lane_counter(3, LANE_PASSED));
    endtask

    // With the output held, the reply queue fills and the configuration port stops taking commands.
    task config_reply_queue();
      expected_reply replies [8];
      int accepted;
      model.current_label = 23;
      bus.m_axis_tready <= 1'b0;
      fork
        begin
          for (int i = 0; i < 8; i++) command('{command_word(OP_COUNTER_READ, next_tag(), 16'(64 + i))}, replies[i]);
        end
        begin
          wait_ns(600.0);
          accepted = model.replies.size();
          if (accepted >= 8) fail("configuration port took 8 commands while the output was held");
          bus.m_axis_tready <= 1'b1;
        end
      join
      drain();
    endtask

    // Replies meet long packet records while the output stalls now and then: each waits at most for the record
    // in progress. Each 8 KB packet comes over four lanes, so that the records soon follow one another.
    task config_reply_between_records();
      expected_reply reply;
      random_source draw;
      bit stalling;
      realtime deadline;
      int low_lanes[$];
      int high_lanes[$];
      draw = new(64'(seed) + 64'd77);
      model.current_label = 24;
      low_lanes = '{0, 1, 2, 3};
      high_lanes = '{4, 5, 6, 7};
      foreach (low_lanes[i]) begin
        if (i != 0) map_stream(low_lanes[i], 24, 1'b1, 2, 5);
        if (i != 0) map_stream(low_lanes[i], 26, 1'b1, 2, 8);
        if (i != 0) map_stream(high_lanes[i], 25, 1'b1, 3, 5);
      end
      open_tunnel(0, 24, 2, 5, 0, 46, 64);
      open_tunnel(0, 26, 2, 8, 0, 48, 64);
      open_tunnel(4, 25, 3, 5, 0, 47, 64);
      anchor_lanes(low_lanes, 24, 0);
      anchor_lanes(low_lanes, 26, 0);
      anchor_lanes(high_lanes, 25, 0);
      send_spread(make_packet(0, 24, 4, 8192), low_lanes);
      send_spread(make_packet(4, 25, 4, 8192), high_lanes);
      send_spread(make_packet(0, 26, 4, 8192), low_lanes);
      stalling = 1'b1;
      fork
        while (stalling) begin
          @(posedge bus.core_clk);
          bus.m_axis_tready <= draw.chance(85);
        end
      join_none
      for (int i = 0; i < 40; i++) begin
        wait_ns(20.0 * real'(i % 7) + 30.0);
        command('{command_word(OP_COUNTER_READ, next_tag(), 16'(200 + (i % 8)))}, reply);
      end
      wait_lanes();
      deadline = $realtime + 4000.0;
      while (model.pending() && $realtime < deadline) @(posedge bus.core_clk);
      stalling = 1'b0;
      @(posedge bus.core_clk);
      bus.m_axis_tready <= 1'b1;
      drain();
    endtask

    // Short frames on four lanes into four banks at once, so that heads of equal completion time occur. On odd
    // rounds ptp_time stands still for six cycles in every eight, and a head equal to an idle bank's watermark
    // must still leave.
    task config_equal_times();
      bit holding;
      bit odd;
      longint equal_before;
      model.current_label = 26;
      equal_before = model.equal_completions;
      for (int b = 0; b < BANKS; b++) open_tunnel(b + 4, 50, b, 4, 1, 70 + b, 32);
      holding = 1'b1;
      odd = 1'b0;
      fork
        while (holding) begin
          repeat (8) @(posedge bus.core_clk);
          if (odd) ptp_hold = 6;
        end
      join_none
      for (int round = 0; round < 30; round++) begin
        odd = round % 2;
        if (round % 4 == 0) bus.m_axis_tready <= 1'b0;
        for (int b = 0; b < BANKS; b++) send(make_fragment(b + 4, 50, round, 1, 1, 16));
        wait_ns(80.0);
        bus.m_axis_tready <= 1'b1;
      end
      drain();
      holding = 1'b0;
      note($sformatf("records with equal completion times so far: %0d", model.equal_completions));
      if (model.equal_completions == equal_before) fail("bench: no two records of the case had equal completion times");
    endtask

    // ---------------------------------------------------------------------------------------------
    // Overflow: the output is held until the completion queue of bank 0 is full, so the retire scan waits and a
    // fragment beyond the window holds the bank's write port. The lane then fills its CDC RAM and overflows. The
    // case runs on lane 4, on lane 6 and on lane 4 again with the same contexts, because a lane's second overflow
    // returns its overflow toggle to the value it left reset with. Contexts 1 and 2 are flushed at its end, so they
    // anchor again, and the other two continue their sequences.

    task framing_overflow(int lane, int round);
      fragment_queue fillers;
      fragment jump;
      fragment victims[$];
      random_source draw;
      realtime raised;
      realtime header_time;
      int first_missing;
      int last_missing;
      int missing;
      int limit;
      int counted;
      draw = new(64'(seed) + 64'd99);
      model.current_label = 30 + round;
      if (round == 0) begin
        open_tunnel(lane, 1, 0, 1, 1, 31, 64);
        open_tunnel(lane, 2, 0, 2, 1, 32, 64);
        open_tunnel(lane, 4, 0, 4, 1, 35, 32);
        open_tunnel(2, 3, 1, 3, 1, 34, 64);
      end else begin
        map_stream(lane, 1, 1'b1, 0, 1);
        map_stream(lane, 2, 1'b1, 0, 2);
        map_stream(lane, 4, 1'b1, 0, 4);
      end
      model.capture_slack = 4000.0;

      // Filler 1 is left out, so the context holds the others whether or not the scan has reached them yet.
      bus.m_axis_tready <= 1'b0;
      for (int s = 0; s < 49; s++) if (s != 1) send(make_fragment(lane, 1, s, 1, 1, 16));
      for (int s = 0; s < 12; s++) send(make_fragment(2, 3, 30 * round + s, 1, 1, 128));
      jump = make_fragment(lane, 1, 147, 1, 1, 16);
      send(jump);

      // victims: the first three fit in the RAM behind the waiting header, the rest may be lost
      for (int s = 0; s < 24; s++) begin
        fragment item;
        item = make_fragment(lane, 2, s, 1, 1, 128);
        send(item, s >= 3);
        victims.push_back(item);
      end
      while (!jump.sent_first) @(posedge bus.core_clk);
      header_time = jump.first_time;
      wait_ns(1000.0);
      raised = $realtime;
      bus.m_axis_tready <= 1'b1;
      wait_lanes();
      model.bump(lane_counter(lane, LANE_OVERFLOW), 1'b0);
      model.lane_overflow(lane);

      // after the RAM was read empty the lane works again
      wait_ns(400.0);
      for (int s = 0; s < 10; s++) send(make_fragment(lane, 4, 200 + 10 * round + s, 1, 1, 100));
      for (int s = 12; s < 30; s++) send(make_fragment(2, 3, 30 * round + s, 1, 1, 128));
      drain(30000.0, 1'b0);

      // the flush retires what waits behind the lost ones
      context_command(OP_CTX_FLUSH, 0, 2);
      context_command(OP_CTX_FLUSH, 0, 1);
      drain();

      first_missing = -1;
      last_missing = -1;
      missing = 0;
      foreach (victims[i]) begin
        if (victims[i].deliveries > 1) fail($sformatf("victim %0d delivered twice", i));
        if (victims[i].deliveries == 0) begin
          missing++;
          if (first_missing < 0) first_missing = i;
          last_missing = i;
        end
      end
      limit = int'((raised + 600.0 - header_time - 240.0) / 72.0) + 2;
      note($sformatf("overflow on lane %0d: fragments %0d to %0d of %0d lost, %0d in all", lane, first_missing,
                     last_missing, victims.size(), missing));
      if (missing == 0) fail("overflow case: no fragment was lost, so the RAM never overflowed");
      if (last_missing == victims.size() - 1) begin
        fail("overflow case: the lane lost its last fragment, so it never took one again");
      end
      if (missing != 0 && missing != last_missing - first_missing + 1) fail("overflow case: the lost fragments are not one run");
      if (missing > limit) fail($sformatf("overflow case: %0d fragments lost, at most %0d lost words' worth", missing,
                                          limit));

      // The model saw every victim stored. The flush counts as lost the missing ones before the last delivered one.
      counted = 0;
      foreach (victims[i]) begin
        if (victims[i].deliveries == 0) begin
          for (int k = i + 1; k < victims.size(); k++) begin
            if (victims[k].deliveries != 0) begin
              counted++;
              break;
            end
          end
        end
      end
      model.adjust(bank_counter(0, BANK_LOST), counted, counted);
      model.capture_slack = 500.0;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Resets

    task open_mixed_tunnels(int lanes_mask);
      for (int n = 0; n < LANES; n++) begin
        if (!lanes_mask[n]) continue;
        lane_profile[n] = PROFILE_MIXED;
        lane_stream_a[n] = 8 + n;
        lane_stream_b[n] = 20 + n;
        lane_next_a[n] = 16'(source.next());
        lane_next_b[n] = 16'(source.next());
        open_tunnel(n, lane_stream_a[n], n % 4, n / 4, 0, 100 + n, 32);
        open_tunnel(n, lane_stream_b[n], (n + 1) % 4, 2 + n / 4, 1, 110 + n, 24);
      end
    endtask

    task resume_lanes(int lanes_mask);
      for (int n = 0; n < LANES; n++) begin
        if (!lanes_mask[n]) continue;
        lane_restart[n] = 1'b1;
        lane_pause[n] = 1'b0;
      end
    endtask

    // Each lane reset alone in mid-traffic: frames sent within 250 ns of the reset may be lost, the frame sent in the
    // first cycle after it is dropped, and the lane's open packet completes with its loss when its stream
    // re-anchors.
    task reset_lanes_alone(random_source draw);
      realtime reset_time;
      for (int n = 0; n < LANES; n++) begin
        model.current_label = 40 + n;
        reset_time = $realtime + 250.0 + real'(draw.range(0, 400)) / 100.0;
        lane_uncertain_from[n] = reset_time - 250.0;
        while ($realtime < reset_time) @(posedge bus.core_clk);
        lane_reset_then_frame(n, (n % 3 == 0) ? 8 : 8 + n, 0.2 + 0.45 * real'(n));
        lane_uncertain_from[n] = 1.0e12;
        lane_pause[n] = 1'b0;
      end
    endtask

    // The core reset in mid-traffic; a configuration command is presented from the release on, and every lane sends
    // a frame in its first cycle after the release, which finds the map empty.
    task reset_core_mid_traffic(realtime assert_phase, int cycles, realtime release_phase, random_source draw);
      expected_reply reply;
      core_reset(assert_phase, cycles, release_phase);
      fork
        command('{command_word(OP_MAP_READ, next_tag(), 16'd7)}, reply);
        for (int n = 0; n < LANES; n++) begin
          automatic int lane = n;
          fork
            begin
              @(posedge bus.lane_clk[lane]);
              send(single_frame(lane, draw, 8), 1'b1);
            end
          join_none
        end
      join
      wait_reply(reply);
      drain();
      open_mixed_tunnels(8'hFF);
      resume_lanes(8'hFF);
    endtask

    // The first access after a core reset: a command presented from the first cycle after the release.
    task first_command_after_reset();
      expected_reply reply;
      command('{command_word(OP_MAP_READ, next_tag(), 16'd9)}, reply);
      if (reply == null) fail("the command presented at the release of the core reset was never taken");
      wait_reply(reply);
    endtask

    // The core reset asserted in each cycle of a configuration command in turn, from its first word (the words are
    // three cycles apart) until a reset comes after its status record has left.
    task reset_during_command();
      expected_reply reply;
      int cut;
      bit answered;
      cut = 0;
      answered = 1'b0;
      model.current_label = 60;
      for (int k = 0; k < 64 && !answered; k++) begin
        reply = null;
        fork
          command('{command_word(OP_CTX_SETUP, next_tag(), context_argument(1, 7)), setup_argument(1, 3, 9)}, reply, 3);
          begin
            repeat (k) @(posedge bus.core_clk);
            core_reset(0.1 + 0.05 * real'(k % 8), 32, 0.3);
          end
        join
        if (reply != null && reply.matched) answered = 1'b1;
        else cut++;
        first_command_after_reset();
        drain();
      end
      note($sformatf("core reset in each cycle of a command: %0d resets cut it, the next came after its record", cut));
      if (!answered || cut < 8) fail("core reset in each cycle of a command: the resets did not cover the command");
    endtask

    // The core reset asserted in each cycle of a short record in turn, from the cycle in which its header is
    // first shown until a reset comes after its last beat. A record cut by the reset must end without tlast,
    // and no beat may be taken while the reset is in effect.
    task reset_every_record_cycle();
      fragment item;
      int cut;
      int whole;
      cut = 0;
      whole = 0;
      for (int offset = 0; offset < 40 && whole == 0; offset++) begin
        model.current_label = 86;
        issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(2, 6)), setup_argument(0, 91, 8)});
        map_stream(0, 34, 1'b1, 2, 6);
        item = make_fragment(0, 34, offset, 1, 1, 40);
        send(item);
        do @(posedge bus.core_clk);
        while (!(bus.m_axis_tvalid === 1'b1 && bus.m_axis_tuser === 1'b1 && bus.m_axis_tdata[127:126] === RECORD_PACKET));
        repeat (offset) @(posedge bus.core_clk);
        #(0.15 + 0.04 * real'(offset % 8));
        bus.core_rst_n = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          lane_pause[n] = 1'b1;
          lane_queue[n].delete();
        end
        while (!bus.reset_effect) @(posedge bus.core_clk);
        if (item.deliveries != 0) whole++;
        else cut++;
        repeat (30) @(posedge bus.core_clk);
        #(0.3);
        bus.core_rst_n = 1'b1;
        first_command_after_reset();
        drain();
      end
      note($sformatf("core reset in each cycle of a record: %0d resets cut the record, %0d came after it", cut, whole));
      if (cut < 3 || whole == 0) fail("core reset in each cycle of a record: the resets did not cover the record");
    endtask

    // The core reset at several beats of a long record, with the output stalling now and then. The record is
    // only as long as the beat needs, and its fragments come over as many lanes as it has, up to eight, so that it
    // fills in a fraction of the time.
    task reset_during_record(random_source draw);
      int beats [3] = '{17, 200, 511};
      int lanes[$];
      fragment_queue list;
      realtime deadline;
      for (int k = 0; k < 3; k++) begin
        model.current_label = 80 + k;
        list = make_packet(0, 33, 0, (beats[k] < 32) ? 512 : (beats[k] < 256) ? 4096 : 8192);
        lanes.delete();
        for (int n = 0; n < LANES && n < list.size(); n++) lanes.push_back(n);
        issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(2, 5)), setup_argument(0, 90, 68)});
        for (int n = 1; n < lanes.size(); n++) issue('{command_word(OP_MAP_WRITE, next_tag(), 16'(n * 64 + 33)),
                                                      map_argument(1'b1, 2, 5)});
        map_stream(0, 33, 1'b1, 2, 5);
        anchor_lanes(lanes, 33, 0);
        list = make_packet(0, 33, lanes.size(), list.size() * 128);
        foreach (list[i]) begin
          list[i].lane = lanes[i % lanes.size()];
          send(list[i]);
        end
        fork
          begin
            deadline = $realtime + 8000.0;
            while (!(bus.record_open && bus.record_beats_seen >= beats[k]) && $realtime < deadline) begin
              @(posedge bus.core_clk);
              bus.m_axis_tready <= draw.chance(80);
            end
            if ($realtime >= deadline) fail($sformatf("record of %0d bytes did not reach beat %0d", list.size() * 128,
                                                      beats[k]));
            core_reset(0.2 + 0.1 * real'(k), 32, 0.4);
            bus.m_axis_tready <= 1'b1;
          end
        join
        wait_core_ready();
        drain();
      end
    endtask

    // Every reset together at its minimum length, at several phases; then the lanes work again.
    task reset_all_together(realtime phase, random_source draw);
      @(posedge bus.core_clk);
      #(phase);
      bus.core_rst_n = 1'b0;
      bus.lane_rst_n = '0;
      for (int n = 0; n < LANES; n++) begin
        automatic int lane = n;
        lane_pause[n] = 1'b1;
        lane_queue[n].delete();
        model.lane_reset(n);
        fork
          begin
            repeat (8) @(posedge bus.lane_clk[lane]);
            #(0.5);
            bus.lane_rst_n[lane] = 1'b1;
          end
        join_none
      end
      repeat (32) @(posedge bus.core_clk);
      #(0.35);
      bus.core_rst_n = 1'b1;
      while (bus.lane_rst_n != '1) @(posedge bus.core_clk);
      wait_core_ready();
      drain();
    endtask

    // A lane reset, then a core reset, at each core cycle after a frame's last word is written.
    task reset_transfer_phases(random_source draw);
      fragment item;
      for (int k = 0; k < 8; k++) begin
        model.current_label = 90 + k;
        item = single_frame(0, draw, 8);
        send(item, 1'b1);
        while (!item.sent_last) @(posedge bus.core_clk);
        while ($realtime < item.last_time + core_period * real'(k) + 0.1) #(0.05);
        lane_reset_then_frame(0, 8, 1.1);
        send(single_frame(0, draw, 8));
        drain();
      end
      for (int k = 0; k < 8; k++) begin
        model.current_label = 100 + k;
        item = single_frame(1, draw, 8);
        send(item, 1'b1);
        while (!item.sent_last) @(posedge bus.core_clk);
        while ($realtime < item.last_time + core_period * real'(k)) #(0.05);
        core_reset(0.15, 32, 0.25);
        wait_core_ready();
        drain();
        open_mixed_tunnels(8'h02);
        lane_pause[1] = 1'b0;
        send(single_frame(1, draw, 8));
        drain();
      end
    endtask

    // A lane clock stops during a core reset. Held in its own reset, the lane works once that reset ends. Without
    // its own reset it stays flushed until one comes.
    task reset_stopped_clock(random_source draw);
      fragment item;
      fragment_queue flushed;
      realtime restart [3] = '{5.0, 31.3, 77.7};
      for (int k = 0; k < 3; k++) begin
        model.current_label = 110 + k;
        bus.lane_rst_n[5] = 1'b0;
        model.lane_reset(5);
        lane_queue[5].delete();
        repeat (8) @(posedge bus.lane_clk[5]);
        bus.lane_clock_run[5] = 1'b0;
        bus.lane_restart_delay[5] = restart[k];
        wait_ns(10.0);
        bus.lane_clock_run[5] = 1'b1;
        core_reset(0.3, 32, 0.2);
        wait_core_ready();
        open_mixed_tunnels(8'h20);
        repeat (8) @(posedge bus.lane_clk[5]);
        bus.lane_rst_n[5] = 1'b1;
        repeat (4) @(posedge bus.lane_clk[5]);
        lane_pause[5] = 1'b0;
        send(single_frame(5, draw, 8));
        drain();
      end

      for (int k = 0; k < 3; k++) begin
        model.current_label = 120 + k;
        lane_queue[5].delete();
        lane_pause[5] = 1'b1;
        bus.lane_clock_run[5] = 1'b0;
        bus.lane_restart_delay[5] = restart[k] + 30.0;
        wait_ns(5.0);
        bus.lane_clock_run[5] = 1'b1;
        core_reset(0.45, 32, 0.15);
        wait_core_ready();
        open_mixed_tunnels(8'h20);
        repeat (20) @(posedge bus.lane_clk[5]);
        for (int i = 0; i < 4; i++) begin
          item = single_frame(5, draw, 8);
          enqueue(item);
          flushed.push_back(item);
        end
        drain();
        lane_reset(5, 8, 0.7);
        repeat (4) @(posedge bus.lane_clk[5]);
        send(single_frame(5, draw, 8));
        drain();
        foreach (flushed[i]) if (flushed[i].deliveries != 0) fail("a frame of a flushed lane was delivered");
        check_lane_counters(5);
      end
    endtask

    task run_resets();
      random_source draw;
      draw = new(64'(seed) + 64'd1234);
      open_mixed_tunnels(8'hFF);
      start_lanes(1.0e12);
      wait_ns(400.0);
      note("each lane reset alone in mid-traffic");
      reset_lanes_alone(draw);
      wait_ns(250.0);
      note("core reset in mid-traffic");
      for (int k = 0; k < 3; k++) begin
        model.current_label = 50 + k;
        reset_core_mid_traffic(0.12 + 0.25 * real'(k), (k == 1) ? 100 : 32, 0.6 - 0.2 * real'(k), draw);
        wait_ns(300.0);
      end
      for (int n = 0; n < LANES; n++) lane_stop[n] = $realtime;
      wait_generators();
      drain();
      check_counters();
      note("every reset together");
      for (int k = 0; k < 3; k++) reset_all_together(0.1 + 0.23 * real'(k), draw);
      note("resets during a transfer between clocks");
      cross_lanes();
      open_mixed_tunnels(8'h03);
      reset_transfer_phases(draw);
      align_lanes();
      note("lane clock stopped during a core reset");
      reset_stopped_clock(draw);
      align_lanes();
      note("core reset during a command");
      reset_during_command();
      note("core reset during a record");
      reset_every_record_cycle();
      reset_during_record(draw);
      note("the map after a core reset, and a sequence jump after a lane reset");
      reset_old_map();
      reset_sequence_jump();
      rule_lane_reset_anchor();
      note("an anchoring close with a fragment of the context in flight");
      reset_anchor_close();
    endtask

    // A fragment for every context of every bank, each mapped while disabled, is a generation drop.
    task disabled_contexts();
      int index;
      model.current_label = 133;
      for (int b = 0; b < BANKS; b++) begin
        for (int number = 0; number < CONTEXTS; number++) begin
          index = b * CONTEXTS + number;
          issue('{command_word(OP_MAP_WRITE, next_tag(), 16'((index % LANES) * 64 + 53 + index / LANES)),
                  map_argument(1'b1, b, number)});
        end
      end
      wait_issued();
      for (int index = 0; index < BANKS * CONTEXTS; index++) begin
        send(make_fragment(index % LANES, 53 + index / LANES, index, 1, 1, 8));
      end
      drain();
    endtask

    // A tunnel number that no enabled context uses
    function int unused_tunnel();
      bit used [512];
      for (int b = 0; b < BANKS; b++) begin
        for (int number = 0; number < CONTEXTS; number++) begin
          if (model.contexts[b][number].enabled) used[model.contexts[b][number].tunnel] = 1'b1;
        end
      end
      for (int tunnel = 511; tunnel >= 0; tunnel--) if (!used[tunnel]) return tunnel;
      return 0;
    endfunction

    // Every context of every bank is set up, set up again and flushed, and the last context of each bank takes a
    // whole packet of two fragments and then one with a lost middle fragment. The core reset that follows
    // disables them all, which costs far less than a disable each with its scan of the map.
    task every_context();
      bit fresh [BANKS][CONTEXTS];
      fragment_queue list;
      model.current_label = 132;
      for (int b = 0; b < BANKS; b++) begin
        for (int number = 0; number < CONTEXTS; number++) begin
          fresh[b][number] = !model.contexts[b][number].enabled;
          issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(b, number)),
                  setup_argument(1, unused_tunnel(), (number == CONTEXTS - 1) ? 8 : 1)}, -1);
          fresh[b][number] = fresh[b][number] && model.contexts[b][number].enabled;
          if (!fresh[b][number]) continue;
          issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(b, number)),
                  setup_argument(1, unused_tunnel(), 1)}, 2);
          issue('{command_word(OP_CTX_FLUSH, next_tag(), context_argument(b, number))});
        end
      end
      wait_issued();

      for (int b = 0; b < BANKS; b++) begin
        if (!fresh[b][CONTEXTS - 1]) continue;
        map_stream(5, 40 + b, 1'b1, b, CONTEXTS - 1);
        send_list(make_packet(5, 40 + b, 0, 128 + 50));
        list = make_packet(5, 40 + b, 2, 2 * 128 + 40);
        send(list[0]);
        send(list[2]);
      end
      drain();
      for (int b = 0; b < BANKS; b++) begin
        if (!fresh[b][CONTEXTS - 1]) continue;
        issue('{command_word(OP_CTX_FLUSH, next_tag(), context_argument(b, CONTEXTS - 1))});
      end
      wait_issued();
      drain();
    endtask

    // Map configured, core reset, map configured differently: nothing follows the old map.
    task reset_old_map();
      model.current_label = 130;
      open_tunnel(2, 50, 0, 3, 1, 300, 16);
      open_tunnel(3, 51, 1, 4, 1, 301, 16);
      send(make_fragment(2, 50, 0, 1, 1, 90));
      send(make_fragment(3, 51, 0, 1, 1, 90));
      drain();
      every_context();
      core_reset(0.33, 32, 0.5);
      wait_core_ready();
      disabled_contexts();
      open_tunnel(2, 50, 3, 7, 0, 302, 16);
      send(make_fragment(2, 50, 1, 1, 1, 90));
      send(make_fragment(3, 51, 1, 1, 1, 90));
      drain();
    endtask

    // A lane reset followed by a jump of 41,700 in the stream's sequence, which the anchor bit takes. Then the same
    // jump while the stream is unmapped, which reads as more than 64 behind the window: its packet drops as a
    // duplicate, because the context made progress within the timeout (600 ns here), and the next packet, once
    // the context has been stale for a while, re-anchors it. Last, the same jump with a flush when the stream is
    // mapped again, which lets the next packet anchor at once.
    task reset_sequence_jump();
      fragment_queue jumped;
      fragment dropped;
      bit [15:0] next;
      bit [31:0] value;
      model.current_label = 131;
      set_timeout(600);
      open_tunnel(4, 52, 2, 6, 1, 303, 16);
      send_list(make_packet(4, 52, 100, 300));
      drain();
      lane_reset(4, 8, 1.7);
      repeat (4) @(posedge bus.lane_clk[4]);
      jumped = make_packet(4, 52, 100 + 41700, 300);
      send_list(jumped);
      drain();

      // unmapped jump, dropped and then taken once stale
      next = 16'((100 + 2 * 41700) % 65536);
      map_stream(4, 52, 1'b0, 2, 6);
      map_stream(4, 52, 1'b1, 2, 6);
      dropped = make_fragment(4, 52, next, 1, 1, 100);
      send(dropped);
      wait_lane(4);
      if (dropped.first_time > jumped[2].last_time + 450.0) begin
        fail("bench: sequence jump: the jumped packet left its lane too late to meet a context that is not stale");
      end
      wait_ns(jumped[2].last_time + 750.0 - $realtime);
      model.go_stale(2, 6);
      send(make_fragment(4, 52, next + 16'd1, 1, 1, 100));
      drain();
      read_counter(bank_counter(2, BANK_DUPLICATE), value);
      if (dropped.deliveries != 0) fail("sequence jump: the packet sent before the context was stale was delivered");

      // the same jump again, with a flush
      map_stream(4, 52, 1'b0, 2, 6);
      map_stream(4, 52, 1'b1, 2, 6);
      context_command(OP_CTX_FLUSH, 2, 6);
      send(make_fragment(4, 52, next + 16'd2 + 16'd41700, 1, 1, 100));
      drain();
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Lane 6 opens a packet on a context that lane 5 feeds too, and lane 5 is reset. While lane 6's next fragment
    // (S + 1, the packet's end) is between its header and its last beat, lane 5's first header after the reset
    // reaches the bank, 20 ns after lane 6's, and closes the window, which completes lane 6's packet with loss 1.
    // The close cancels S + 1, which is then a generation drop, and lane 5's packet stays open for its own next
    // fragment. Lane 5 anchors first at S, where S + 1 would fit its window, and then far from it.
    task reset_anchor_close();
      fragment opening;
      fragment closing;
      fragment anchor;
      fragment finish;
      bit [31:0] drops;
      bit [15:0] first;
      model.current_label = 134;
      open_tunnel(6, 30, 1, 10, 1, 320, 64);
      map_stream(5, 30, 1'b1, 1, 10);
      first = 16'd500;
      for (int round = 0; round < 2; round++) begin
        opening = make_fragment(6, 30, first, 1, 0, 128);
        send(opening);
        drain();
        lane_reset(5, 8, 1.1);
        lane_pause[5] = 1'b0;
        repeat (4) @(posedge bus.lane_clk[5]);

        // The lane words go out now. The model takes them in the order in which the bank takes them.
        closing = make_fragment(6, 30, first + 16'd1, 0, 1, 128);
        anchor = make_fragment(5, 30, (round == 0) ? first : first + 16'd1000, 1, 0, 128);
        finish = make_fragment(5, 30, anchor.sequence_number + 16'd1, 0, 1, 40);
        enqueue(closing);
        enqueue_gap(5, 5);
        enqueue(anchor);
        for (int w = 0; w < closing.words.size() - 1; w++) model.lane_word(6, closing.words[w], closing, 1'b0);
        for (int w = 0; w < anchor.words.size() - 1; w++) model.lane_word(5, anchor.words[w], anchor, 1'b0);
        model.lane_word(6, closing.words[closing.words.size() - 1], closing, 1'b0);
        model.lane_word(5, anchor.words[anchor.words.size() - 1], anchor, 1'b0);
        send(finish);
        drain();
        read_counter(bank_counter(1, BANK_GENERATION), drops);

        if (anchor.first_time < closing.first_time + 12.0 || anchor.first_time > closing.last_time - 24.0) begin
          fail($sformatf("bench: anchoring close: lane 5's header sampled %0.1f ns after lane 6's, outside its flight",
                         anchor.first_time - closing.first_time));
        end
        if (closing.deliveries != 0 || closing.fate != FATE_GENERATION) begin
          fail($sformatf("anchoring close: lane 6's fragment in flight across the close delivered %0d times",
                         closing.deliveries));
        end
        if (opening.deliveries != 1 || anchor.deliveries != 1 || finish.deliveries != 1) begin
          fail("anchoring close: lane 6's lossy packet or lane 5's whole packet was not delivered once");
        end
        first = finish.sequence_number + 16'd1;
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Register files

    // Every slot pointer of the context file and every segment's flags, in all four banks. Each context fills each
    // of its 64 slots once ahead of the slot before it, and then commits other fragments, into other segments,
    // before that slot retires. A pointer that misses its write, or takes a later one, names the wrong segment in a
    // checked record. We take the contexts eight a bank at a time (0 to 7, 8 to 15, then the rest) and free their
    // quotas between shifts with a core reset, which costs far less than a disable with its scan of the map.
    //
    // In a shift of eight, each bank has one context of 32 segments on each lane, and each of a context's two runs
    // of 32 slots is a fill: 31 fragments of 1 to 7 bytes wait ahead, then the fragment for the first slot of every
    // context of the bank leaves its lane at once, and the bank holds all 256 segments. The waiting fragments are
    // tails without a start flag in the first fill and whole packets in the second. A 128-byte packet head
    // releases the first fill and an 8-byte tail the second. Each differs from the fragments waiting on it in start
    // flag and byte count, and the head in end flag too.
    //
    // The last segment a bank hands out in a fill always goes to a releasing fragment, because the quota keeps a
    // context's last segment for the fragment it needs next. That fragment retires as soon as it commits, so a
    // stray write to that segment shows only if it comes between the commit and the retire. The bank's last
    // context therefore releases late and with the other kind of fragment (an 8-byte tail in the first fill, a
    // head in the second). In the first fill it then takes segment 255 while the other lanes' heads, with the
    // opposite start flag, are still passing. Across the two fills segment 255 gets fragments that differ in
    // every flag.
    int sweep_bank[$];
    int sweep_number[$];
    int sweep_lane[$];
    int sweep_stream[$];
    bit [15:0] sweep_first[$];
    bit [15:0] sweep_expected[$];

    // what the case reached
    fragment ahead_fragments[$];
    int ahead_bank[$];
    int ahead_number[$];
    fragment fill_fragments[$];
    int fill_bank[$];
    int fill_number[$];
    int fills;

    function fragment sweep_send(int index, bit [15:0] sequence_number, bit start_flag, bit end_flag, int length,
                                 bit ahead);
      fragment item;
      item = make_fragment(sweep_lane[index], sweep_stream[index], sequence_number, start_flag, end_flag, length);
      send(item);
      if (ahead) begin
        ahead_fragments.push_back(item);
        ahead_bank.push_back(sweep_bank[index]);
        ahead_number.push_back(sweep_number[index]);
      end
      return item;
    endfunction

    // Contexts first to first + count - 1 of every bank, each on a stream of its own. In a shift of eight, bank b's
    // context first + k goes to lane k + 2b, so each lane carries one context of every bank.
    task registers_setup(int first, int count);
      int quota;
      int lane;
      int on_lane [LANES];
      sweep_bank.delete();
      sweep_number.delete();
      sweep_lane.delete();
      sweep_stream.delete();
      sweep_first.delete();
      sweep_expected.delete();
      foreach (on_lane[n]) on_lane[n] = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < count; k++) begin
          quota = (SEGMENTS + k) / count;
          lane = (count == LANES) ? (k + 2 * b) % LANES : (count * b + k) % LANES;
          sweep_bank.push_back(b);
          sweep_number.push_back(first + k);
          sweep_lane.push_back(lane);
          sweep_stream.push_back(40 + on_lane[lane]);
          sweep_first.push_back(16'(source.next()));
          sweep_expected.push_back(sweep_first[$] + 16'd1);
          on_lane[lane]++;
          issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(b, first + k)),
                  setup_argument(k % 2, 256 + CONTEXTS * b + first + k, quota)});
          issue('{command_word(OP_MAP_WRITE, next_tag(), 16'(lane * 64 + sweep_stream[$])),
                  map_argument(1'b1, b, first + k)});
        end
      end
      wait_issued();

      // anchors
      foreach (sweep_bank[i]) void'(sweep_send(i, sweep_first[i], 1'b1, 1'b1, 8, 1'b0));
      drain();
    endtask

    // Waits until the contexts of banks 2p and 2p + 1 hold no segment. The model frees a segment only once its
    // record has been seen, so its count is never below the bank's.
    task registers_wait_empty(int pair);
      realtime deadline;
      bit busy;
      deadline = $realtime + 20000.0;
      do begin
        busy = 1'b0;
        foreach (sweep_bank[i]) begin
          if (sweep_bank[i] / 2 == pair && model.contexts[sweep_bank[i]][sweep_number[i]].count != 0) busy = 1'b1;
        end
        if (busy) @(posedge bus.core_clk);
      end while (busy && $realtime < deadline);
      if (busy) begin
        fail($sformatf("register files: the contexts of banks %0d and %0d still hold segments", 2 * pair,
                       2 * pair + 1));
        model.describe_pending();
        finish_run();
      end
    endtask

    // Run 0 fills slots E + 1 to E + 31 with tails and then E with a packet head, run 1 the next 32 slots with whole
    // packets and then a tail. The banks go in pairs, and one pair's records leave while the other pair fills. Each
    // lane alternates between the pair's two contexts, which keeps either bank at half the lanes' rate.
    task registers_fill(int run);
      fragment item;
      int longest;
      int last;
      bit head;
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        registers_wait_empty(pair);
        for (int offset = WINDOW / 2 - 1; offset >= 1; offset--) begin
          foreach (sweep_bank[i]) begin
            if (sweep_bank[i] / 2 != pair) continue;
            item = sweep_send(i, sweep_expected[i] + 16'(offset), 1'(run), 1'b1, 1 + (offset + i) % 7, 1'b1);
            fill_fragments.push_back(item);
            fill_bank.push_back(sweep_bank[i]);
            fill_number.push_back(fills + run);
          end
        end

        // The releasing fragments of one bank leave their lanes together, except the bank's last context, which
        // goes 8 lane cycles later with the other kind of releasing fragment, so that segment 255 holds it.
        for (int b = 2 * pair; b < 2 * pair + 2; b++) begin
          last = -1;
          foreach (sweep_bank[i]) if (sweep_bank[i] == b) last = i;
          longest = 0;
          foreach (lane_queue[n]) if (lane_queue[n].size() > longest) longest = lane_queue[n].size();
          foreach (lane_queue[n]) enqueue_gap(n, longest + 12 - lane_queue[n].size());
          enqueue_gap(sweep_lane[last], 8);
          foreach (sweep_bank[i]) begin
            if (sweep_bank[i] != b) continue;
            head = (run == 0) != (i == last);
            item = sweep_send(i, sweep_expected[i], head, !head, head ? 128 : 8, 1'b0);
            fill_fragments.push_back(item);
            fill_bank.push_back(b);
            fill_number.push_back(fills + run);
          end
        end
      end
      foreach (sweep_expected[i]) sweep_expected[i] += 16'(WINDOW / 2);
    endtask

    // With fewer than eight contexts a bank, each context's quota exceeds the window, and one run covers it: 63
    // fragments ahead, alternately tails and whole packets, then the packet head for slot E.
    task registers_lap();
      foreach (sweep_bank[i]) begin
        if (model.contexts[sweep_bank[i]][sweep_number[i]].quota <= WINDOW) begin
          fail($sformatf("bench: register sweep context %0d of bank %0d has a quota of %0d, too small for its lap",
                         sweep_number[i], sweep_bank[i], model.contexts[sweep_bank[i]][sweep_number[i]].quota));
        end
      end
      for (int offset = WINDOW - 1; offset >= 1; offset--) begin
        foreach (sweep_bank[i]) begin
          void'(sweep_send(i, sweep_expected[i] + 16'(offset), 1'(offset % 2), 1'b1, 1 + (offset + i) % 7, 1'b1));
        end
      end
      foreach (sweep_bank[i]) void'(sweep_send(i, sweep_expected[i], 1'b1, 1'b0, 128, 1'b0));
      foreach (sweep_expected[i]) sweep_expected[i] += 16'(WINDOW);
    endtask

    // The first slot of a run is taken by the fragment that releases it, never ahead. Once the contexts hold
    // nothing, a sequence number 64 to 127 beyond E re-anchors each one two slots before that slot, which is then
    // filled ahead of the slot before it.
    task registers_first_slots(int offset);
      bit [15:0] jump [$];
      bit [5:0] distance;
      drain();
      foreach (sweep_bank[i]) begin
        distance = 6'(sweep_first[i] + 16'(offset) - 16'd2 - sweep_expected[i]);
        jump.push_back(sweep_expected[i] + 16'(WINDOW) + 16'(distance));
        void'(sweep_send(i, jump[i], 1'b1, 1'b1, 8, 1'b0));
      end
      foreach (sweep_bank[i]) void'(sweep_send(i, jump[i] + 16'd2, 1'b0, 1'b1, 1 + i % 7, 1'b1));
      foreach (sweep_bank[i]) void'(sweep_send(i, jump[i] + 16'd1, 1'b1, 1'b1, 8, 1'b0));
      foreach (sweep_expected[i]) sweep_expected[i] = jump[i] + 16'd3;
    endtask

    task registers_shift(int first, int count);
      registers_setup(first, count);
      if (count == LANES) begin
        registers_fill(0);
        registers_fill(1);
        fills += 2;
        registers_first_slots(1);
        registers_first_slots(WINDOW / 2 + 1);
      end else begin
        registers_lap();
        registers_first_slots(1);
      end
      drain();
      for (int index = 64; index < 96; index++) issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))});
      wait_issued();
    endtask

    // What the case reached, from the fragments it sent and the records that held them.
    task registers_report();
      bit covered [BANKS][CONTEXTS][WINDOW];
      int held [$];
      int slots;
      int missing;
      string first_missing;
      foreach (ahead_fragments[i]) begin
        if (ahead_fragments[i].deliveries == 1) begin
          covered[ahead_bank[i]][ahead_number[i]][ahead_fragments[i].sequence_number % WINDOW] = 1'b1;
        end
      end
      slots = 0;
      missing = 0;
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          for (int k = 0; k < WINDOW; k++) begin
            if (covered[b][c][k]) begin
              slots++;
            end else begin
              if (missing == 0) first_missing = $sformatf("bank %0d context %0d slot %0d", b, c, k);
              missing++;
            end
          end
        end
      end
      note($sformatf("register files: %0d of %0d slots filled ahead of the slot before them and delivered", slots,
                     BANKS * CONTEXTS * WINDOW));
      if (missing != 0) begin
        fail($sformatf("register files: %0d slots never filled ahead and delivered, the first %s", missing,
                       first_missing));
      end

      for (int k = 0; k < fills * BANKS; k++) held.push_back(0);
      foreach (fill_fragments[i]) if (fill_fragments[i].deliveries == 1) held[fill_number[i] * BANKS + fill_bank[i]]++;
      for (int f = 0; f < fills; f++) begin
        note($sformatf("register files: fill %0d held %0d, %0d, %0d and %0d segments in banks 0 to 3", f,
                       held[f * BANKS], held[f * BANKS + 1], held[f * BANKS + 2], held[f * BANKS + 3]));
        for (int b = 0; b < BANKS; b++) begin
          if (held[f * BANKS + b] != SEGMENTS) begin
            fail($sformatf("register files: fill %0d of bank %0d held %0d segments, not %0d", f, b,
                           held[f * BANKS + b], SEGMENTS));
          end
        end
      end
      if (fills < 2) fail($sformatf("register files: %0d fills, at least two are needed", fills));
      ahead_fragments.delete();
      ahead_bank.delete();
      ahead_number.delete();
      fill_fragments.delete();
      fill_bank.delete();
      fill_number.delete();
    endtask

    task registers_reset();
      core_reset(0.2, 32, 0.3);
      wait_core_ready();
      lane_pause = '0;
    endtask

    task run_registers();
      int count;
      note("every slot pointer and segment flag of every bank");
      model.current_label = 170;
      fills = 0;
      for (int first = 0; first < CONTEXTS; first += LANES) begin
        count = (CONTEXTS - first < LANES) ? CONTEXTS - first : LANES;
        note($sformatf("contexts %0d to %0d of every bank", first, first + count - 1));
        registers_shift(first, count);
        if (first + count < CONTEXTS) registers_reset();
      end
      registers_report();
      registers_reset();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Window

    // Fragments 101 to 163 wait behind a lost 100, and 227 arrives: a jump of twice the window. The waiting
    // fragments come over four lanes to save lane time. Another lane keeps the bank busy while the write port waits.
    task window_beyond();
      int lanes[$];
      fragment_queue list;
      fragment_queue waiting;
      model.current_label = 4;
      open_tunnel(3, 4, 3, 4, 0, 14, 70);
      open_tunnel(7, 9, 3, 3, 0, 19, 32);
      for (int n = 4; n < 7; n++) map_stream(n, 4, 1'b1, 3, 4);
      lanes = '{4, 5, 6, 3};
      anchor_lanes(lanes, 4, 96);
      list = make_packet(3, 4, 100, 5 * 128);
      for (int i = 1; i < list.size(); i++) waiting.push_back(list[i]);
      list = make_packet(3, 4, 105, 16 * 128);
      foreach (list[i]) waiting.push_back(list[i]);
      list = make_packet(3, 4, 121, 20 * 128);
      foreach (list[i]) waiting.push_back(list[i]);
      list = make_packet(3, 4, 141, 22 * 128 + 17);
      foreach (list[i]) waiting.push_back(list[i]);
      foreach (waiting[i]) begin
        waiting[i].lane = 3 + i % 4;
        send(waiting[i]);
      end
      wait_lanes();
      send(make_fragment(3, 4, 227, 1, 1, 64));
      send_list(make_packet(7, 9, 500, 4 * 128));
      drain();
      context_command(OP_CTX_FLUSH, 3, 4);
      drain();
    endtask

    // The header for slot E + 24 meets the last segment of the quota just after the commit that fills slot E, before
    // the retire scan has moved E. Slots E to E + 22 are full and E + 23 is empty, so it is not the needed fragment
    // and is dropped as over quota. Its header word goes out on lane 3 with the trailer of the fragment for slot E
    // on lane 2, which brings it to the bank a few cycles after that commit. E + 23, sent last, is delivered, and
    // E then skips the dropped E + 24.
    task window_reserve_unretired();
      int lanes[$];
      model.current_label = 15;
      model.quota_exact = 1;
      open_tunnel(2, 40, 3, 10, 1, 28, 24);
      map_stream(3, 40, 1'b1, 3, 10);
      lanes = '{2, 3};
      anchor_lanes(lanes, 40, 62);
      for (int s = 65; s < 87; s++) send(make_fragment(2, 40, s, 1, 1, 8));
      wait_lanes();
      send(make_fragment(2, 40, 64, 1, 1, 8));
      enqueue_gap(3, 2);
      send(make_fragment(3, 40, 88, 1, 1, 8));
      drain();
      send(make_fragment(2, 40, 87, 1, 1, 8));
      drain();
      model.quota_exact = 0;
    endtask

    // Start fragments of packets that lost every later fragment. Each one completes the open packet with loss 1
    // and opens its own. The retire scan takes one slot a cycle, and one cycle more where a start completes an open
    // packet, so the loss records of one run complete about two cycles apart. We allow four.
    task window_lost_ends();
      fragment starts[$];
      longint span;
      realtime limit;
      model.current_label = 16;
      open_tunnel(6, 41, 1, 11, 1, 29, 20);
      send(make_fragment(6, 41, 127, 1, 1, 8));
      drain();
      for (int s = 129; s < 136; s++) begin
        starts.push_back(make_fragment(6, 41, s, 1, 0, 128));
        send(starts[$]);
      end
      wait_lanes();
      starts.push_front(make_fragment(6, 41, 128, 1, 0, 128));
      send(starts[0]);
      drain();
      context_command(OP_CTX_FLUSH, 1, 11);
      drain();

      // the last start stays open until the flush
      span = starts[starts.size() - 2].completion_time - starts[0].completion_time;
      limit = 4.0 * core_period * real'(starts.size() - 2);
      note($sformatf("lost ends: %0d loss records of one retire run completed over %0d ns", starts.size() - 1, span));
      if (real'(span) > limit + 1.0) begin
        fail($sformatf("lost ends: %0d loss records of one retire run took %0d ns, more than %0.1f ns",
                       starts.size() - 1, span, limit));
      end
    endtask

    // Context 14 of every bank at a quota of 2. While 12 waits behind the missing 11, a copy of 12 finds its slot full
    // with only the reserve segment left, and must count as a duplicate alone. Then 13 and 14 hold the whole quota in
    // an open packet, and 15 is over quota inside the window. The counters are read before the flush, which would
    // otherwise let a late 15 anchor the context.
    task window_quota_edges();
      fragment item;
      model.current_label = 17;
      model.quota_exact = 1;
      for (int b = 0; b < BANKS; b++) open_tunnel(4 + b, 42, b, 14, 1, 36 + b, 2);
      for (int b = 0; b < BANKS; b++) send(make_fragment(4 + b, 42, 10, 1, 1, 8));
      drain();

      for (int b = 0; b < BANKS; b++) begin
        item = make_fragment(4 + b, 42, 12, 1, 1, 8);
        send(item);
        send(item.copy());
        send(make_fragment(4 + b, 42, 11, 1, 1, 24));
      end
      drain();

      for (int b = 0; b < BANKS; b++) begin
        send(make_fragment(4 + b, 42, 13, 1, 0, 128));
        send(make_fragment(4 + b, 42, 14, 0, 0, 128));
        send(make_fragment(4 + b, 42, 15, 0, 1, 40));
      end
      wait_lanes();
      for (int b = 0; b < BANKS; b++) begin
        issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(bank_counter(b, BANK_DUPLICATE)))});
        issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(bank_counter(b, BANK_QUOTA)))});
      end
      wait_issued();
      for (int b = 0; b < BANKS; b++) issue('{command_word(OP_CTX_FLUSH, next_tag(), context_argument(b, 14))});
      drain();
      model.quota_exact = 0;
    endtask

    task run_window();
      note("in order, out of order, duplicates");
      rule_in_order();
      rule_out_of_order();
      rule_duplicates();
      note("a copy more than 64 behind, within the timeout");
      window_late_copy();
      note("a copy more than 64 behind, after a timeout and forty packets retired by the scan");
      window_copy_after_timeout();
      note("beyond the window");
      window_beyond();
      note("two lanes on one context, flush and disable");
      rule_two_lanes();
      rule_flush_disable();
      note("the quota reserve before the retire scan, and starts that complete open packets");
      window_reserve_unretired();
      window_lost_ends();
      note("a duplicate against the quota reserve, and a fragment over quota in the window");
      window_quota_edges();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Quota

    // One context goes through 17 setups, with its generation written into the map at each. The entry written
    // at the first setup is left alone through the 16 disable and setup rounds that follow, which bring the
    // context back to that entry's generation: only its clearing by the first disable keeps it from matching.
    // Bank 1's quotas add up to exactly 256 meanwhile, so each setup fits only once the disable before it has
    // released the quota. In the first round the context holds packets behind a stalled output, and the disable
    // is answered only once the merger has read them, with no other command taken meanwhile.
    task config_generation_round(int round);
      expected_reply reply;
      expected_reply other;
      fragment held[$];
      setup_context(1, CONTEXTS - 1, 0, 106, 4, 0);
      map_stream(7, 60, 1'b1, 1, CONTEXTS - 1);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'(7 * 64 + 60))}, reply, 0);
      if (round == 0) map_stream(7, 62, 1'b1, 1, CONTEXTS - 1);
      if (round == 16) return;
      if (round != 0) begin
        if (beside_wrap) wait_port_quiet(200);
        context_command(OP_CTX_DISABLE, 1, CONTEXTS - 1, 0);
        return;
      end

      model.current_label = 14;
      bus.m_axis_tready <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        held.push_back(make_fragment(7, 60, 100 + i, 1, 1, 100));
        send(held[$]);
      end
      wait_lanes();
      wait_ns(200.0);
      command('{command_word(OP_CTX_DISABLE, next_tag(), context_argument(1, CONTEXTS - 1))}, reply);
      fork
        command('{command_word(OP_MAP_READ, next_tag(), 16'(7 * 64 + 61))}, other);
        begin
          wait_ns(1000.0);
          if (reply.matched || model.replies.size() != 1) begin
            fail("a command was taken while a disable waited for its context's packets to be read");
          end
          bus.m_axis_tready <= 1'b1;
        end
      join
      wait_reply(other);
      foreach (held[i]) if (held[i].deliveries != 1) fail("a packet held behind the disable was not delivered once");
      model.current_label = 13;
    endtask

    // A disable holds the configuration port for its whole scan, so the wrap starts one only once the cases beside
    // it have left the port alone for a while. Their bursts of setups and counter reads then wait for at most one
    // scan, not for one after each command.
    bit beside_wrap;

    task wait_port_quiet(int cycles);
      int seen;
      do begin
        seen = commands_taken;
        repeat (cycles) @(posedge bus.core_clk);
      end while (commands_taken != seen && beside_wrap);
    endtask

    task config_generation_wrap();
      expected_reply reply;
      for (int k = 1; k <= 16; k++) config_generation_round(k);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'(7 * 64 + 62))}, reply, 0);
      map_stream(7, 61, 1'b0, 1, CONTEXTS - 1);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'(7 * 64 + 61))}, reply, 0);
    endtask

    // Eight 45-fragment lines in step on one bank: setups beyond 256 segments are refused, and the lines whose
    // setup was taken arrive whole.
    task quota_eight_lines();
      fragment_queue lines [LANES];
      model.current_label = 13;
      for (int n = 0; n < LANES; n++) lines[n] = make_packet(n, 50, 7 * n, 45 * 128);
      for (int f = 0; f < 45; f++) begin
        for (int n = 0; n < LANES; n++) send(lines[n][f]);
      end
      drain();
    endtask

    // A lane held in reset mid-packet with a short timeout, while two other lanes of the bank keep sending.
    task quota_lane_down();
      fragment_queue list;
      model.current_label = 6;
      set_timeout(800);
      list = make_packet(5, 6, 0, 1280);
      for (int i = 0; i < 5; i++) send(list[i]);
      wait_lane(5);
      wait_ns(100.0);
      bus.lane_rst_n[5] = 1'b0;
      lane_pause[5] = 1'b1;
      model.lane_reset(5);
      void'(model.expire(1, 0, model.ptp_at(list[4].last_time) + 800));
      for (int k = 0; k < 2; k++) begin
        send_list(make_packet(6, 7, 15 * k, 1920));
        send_list(make_packet(7, 8, 13 * k, 1500));
        send_list(make_packet(7, 8, 13 * k + 12, 64));
        wait_ns(600.0);
      end
      wait_ns(400.0);
      bus.lane_rst_n[5] = 1'b1;
      repeat (6) @(posedge bus.lane_clk[5]);
      lane_pause[5] = 1'b0;
      for (int i = 5; i < 10; i++) send(list[i]);
      drain();
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Context 6 of bank 3 at a quota of 8, fed by lane 3 alone under a timeout of 20,000 ns. After S - 1 anchors it,
    // the lane sends whole packets of 128 bytes back to back, S to S + 79 without S + 5. S + 6 to S + 12 fill the
    // quota behind the gap at E, and S + 13 to S + 68 drop as over quota. S + 69 lies beyond the window, so the
    // context skips past every slot it dropped, and S + 69 onwards are delivered: 23 of 79, with 56 over quota and
    // 57 lost. In the second round, S to S + 39 with S + 5 sent once right after S + 25, E moves on from S + 5 and
    // skips S + 13 to S + 25 at once. S + 26 reaches the bank while S + 5 to S + 12 still hold the whole quota, so
    // it drops and is skipped too: 26 of 40 delivered, with 14 over quota and 14 lost. The second round's anchor
    // lies beyond the window of a context that holds nothing, so it re-anchors there. The context stays set up for
    // the segment probe, which spares a disable with its scan of the map while the wrap holds the port.
    task quota_gap_in_stream();
      int order[$];
      model.current_label = 7;
      set_timeout(20000);
      open_tunnel(3, 52, 3, 6, 1, 158, 8);
      for (int s = 0; s < 80; s++) if (s != 5) order.push_back(s);
      quota_stream("gap in a stream", 16'd7000, order, 23, 56, 57);
      order.delete();
      for (int s = 0; s < 40; s++) begin
        if (s != 5) order.push_back(s);
        if (s == 25) order.push_back(5);
      end
      quota_stream("late fragment in a stream", 16'd8000, order, 26, 14, 14);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // One round of quota_gap_in_stream: the anchor first - 1, then first + order[i] back to back. The model takes
    // each packet when its header leaves the lane and frees a segment when its record leaves the block, so its count
    // follows the bank's closely enough for a quota of 8 at this rate.
    task quota_stream(string name, bit [15:0] first, int order[$], int delivered_expected, int dropped_expected,
                      int lost_expected);
      fragment packets[$];
      bit [31:0] dropped_before;
      bit [31:0] dropped_after;
      bit [31:0] lost_before;
      bit [31:0] lost_after;
      int queued;
      int modelled;
      int delivered;
      string missing;
      realtime deadline;
      model.quota_exact = 1;
      send(make_fragment(3, 52, first - 16'd1, 1, 1, 128));
      drain();
      read_counter(bank_counter(3, BANK_QUOTA), dropped_before);
      read_counter(bank_counter(3, BANK_LOST), lost_before);
      foreach (order[i]) packets.push_back(make_fragment(3, 52, first + 16'(order[i]), 1, 1, 128));

      queued = 0;
      modelled = 0;
      while (modelled < packets.size()) begin
        if (queued < packets.size() && lane_queue[3].size() < 3) begin
          enqueue(packets[queued]);
          queued++;
        end
        while (modelled < queued && packets[modelled].sent_first) begin
          model.lane_send(packets[modelled], 1'b0);
          modelled++;
        end
        @(posedge bus.core_clk);
      end
      wait_lanes();
      deadline = $realtime + 1000.0;
      while (model.required_records != 0 && $realtime < deadline) @(posedge bus.core_clk);

      delivered = 0;
      missing = "";
      foreach (packets[i]) begin
        if (packets[i].deliveries == 1) delivered++;
        else if (packets[i].fate == FATE_STORED) missing = {missing, $sformatf(" %0d", order[i])};
      end
      read_counter(bank_counter(3, BANK_QUOTA), dropped_after);
      read_counter(bank_counter(3, BANK_LOST), lost_after);
      note($sformatf("%s: %0d of %0d packets delivered, %0d over quota, %0d lost", name, delivered, packets.size(),
                     dropped_after - dropped_before, lost_after - lost_before));
      if (dropped_after - dropped_before != 32'(dropped_expected) ||
          lost_after - lost_before != 32'(lost_expected)) begin
        fail($sformatf("%s: %0d over quota and %0d lost, expected %0d and %0d", name, dropped_after - dropped_before,
                       lost_after - lost_before, dropped_expected, lost_expected));
      end
      model.quota_exact = 0;

      // A context left holding fragments would spoil the next round, so it is flushed.
      if (delivered != delivered_expected || missing != "") begin
        fail($sformatf("%s: %0d of %0d packets delivered, expected %0d; stored and not delivered: S +%s", name,
                       delivered, packets.size(), delivered_expected, (missing == "") ? " none" : missing));
        model.abandon_tunnel(model.contexts[3][6].tunnel);
        context_command(OP_CTX_FLUSH, 3, 6);
        drain();
      end
    endtask

    // Contexts of the over-quota cases: context 9 of bank 3 at a quota of 4 on lanes 0 to 2 (stream 44), context 16
    // of bank 0 at a quota of 2 on lanes 0 and 1 and context 17 of bank 0 at a quota of 3 on lanes 2 and 3 (stream
    // 46). Each case starts with one whole packet far beyond the window, on which the context, holding nothing,
    // re-anchors, which clears its marks.
    task open_quota_contexts();
      int lanes[$];
      model.current_label = 34;
      open_tunnel(0, 44, 3, 9, 1, 190, 4);
      map_stream(1, 44, 1'b1, 3, 9);
      map_stream(2, 44, 1'b1, 3, 9);
      lanes = '{0, 1, 2};
      anchor_lanes(lanes, 44, 0);
      open_tunnel(0, 46, 0, 16, 1, 191, 2);
      map_stream(1, 46, 1'b1, 0, 16);
      lanes = '{0, 1};
      anchor_lanes(lanes, 46, 0);
      open_tunnel(2, 46, 0, 17, 1, 192, 3);
      map_stream(3, 46, 1'b1, 0, 17);
      lanes = '{2, 3};
      anchor_lanes(lanes, 46, 0);
    endtask

    task reanchor(int lane, int stream, bit [15:0] first);
      send(make_fragment(lane, stream, first - 16'd1, 1, 1, 8));
      drain();
    endtask

    // Context 9 of bank 3 at a quota of 4. From E = S, S is lost on the link, lane 0's S + 1 and S + 2 commit and wait,
    // and lane 1 sends the header of S + 3 (128 bytes) and four payload words, then pauses. Lane 0's S + 4 to S + 63
    // drop as over quota (L = S + 4, D = S + 64), and its S + 64 lies beyond the window. That skip passes S, keeps the
    // mark with L = S + 1, retires S + 1 and S + 2 and must stop at S + 3. S + 64 then finds three segments held and
    // drops too (D = S + 65). Once lane 1 ends S + 3, it retires and E skips to S + 65, which lane 0 sends last. S + 1
    // to S + 3 and S + 65 are delivered once, with 61 over quota, 62 lost and no duplicate.
    task quota_window_skip_in_flight();
      localparam bit [15:0] FIRST = 16'd1000;
      fragment delivered[$];
      fragment dropped[$];
      fragment flying;
      bit [31:0] counted_before [4];
      model.current_label = 35;
      reanchor(0, 44, FIRST);
      read_bank_counters(3, counted_before);
      model.quota_exact = 1;

      for (int k = 1; k <= 2; k++) begin
        delivered.push_back(make_fragment(0, 44, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
      end
      wait_lane(0);
      wait_ns(100.0);
      flying = make_fragment(1, 44, FIRST + 16'd3, 1, 1, 128);
      delivered.push_back(flying);
      send_part(flying, 0, 5);
      while (!flying.sent_first) @(posedge bus.core_clk);
      wait_ns(100.0);

      // drops, then the header beyond the window
      for (int k = 4; k <= 64; k++) begin
        dropped.push_back(make_fragment(0, 44, FIRST + 16'(k), 1, 1, 8));
        send(dropped[$]);
      end
      wait_lane(0);
      wait_ns(100.0);

      send_part(flying, 5, flying.words.size() - 5);
      wait_lane(1);
      wait_ns(100.0);
      delivered.push_back(make_fragment(0, 44, FIRST + 16'd65, 1, 1, 8));
      send(delivered[$]);
      wait_records(2000.0);
      model.quota_exact = 0;
      if (!delivered_as("window skip in flight", delivered, dropped)) give_up_context(3, 9);
      check_bank_counters("window skip in flight", 3, counted_before, '{0, 61, 0, 62});
    endtask

    // Context 16 of bank 0 at a quota of 2 under a timeout of 5,000 ns. Lane 0's S, a start without an end, retires
    // into an open packet and keeps one segment. Lane 0 then sends the header of a copy of S + 1 (the end, 128 bytes)
    // with a bad CRC and four payload words, which take the last segment, and lane 1's good copy drops as over quota at
    // E. The skip stops at lane 0's copy, which then fails its CRC, so the skip must go on to S + 2 at once. Lane 1
    // then sends whole packets S + 2 to S + 11, one every 100 ns. S leaves with loss 1 and the stream is delivered,
    // with one over quota, one lost and no timeout.
    task quota_stop_then_bad_crc();
      localparam bit [15:0] FIRST = 16'd1000;
      fragment delivered[$];
      fragment dropped[$];
      fragment opening;
      fragment good;
      fragment bad;
      bit [31:0] counted_before [4];
      model.current_label = 36;
      set_timeout(5000);
      reanchor(0, 46, FIRST);
      read_bank_counters(0, counted_before);
      model.quota_exact = 1;

      opening = make_fragment(0, 46, FIRST, 1, 0, 128);
      delivered.push_back(opening);
      send(opening);
      good = make_fragment(1, 46, FIRST + 16'd1, 0, 1, 128);
      bad = good.copy();
      bad.lane = 0;
      bad.corrupt_payload(100);
      dropped.push_back(good);
      dropped.push_back(bad);
      wait_lane(0);
      wait_ns(100.0);
      send_part(bad, 0, 5);
      while (!bad.sent_first) @(posedge bus.core_clk);
      wait_ns(100.0);
      send(good);
      wait_lane(1);
      wait_ns(100.0);
      send_part(bad, 5, bad.words.size() - 5);
      wait_lane(0);
      wait_ns(100.0);
      model.quota_exact = 0;

      for (int k = 2; k <= 11; k++) begin
        delivered.push_back(make_fragment(1, 46, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
        wait_ns(100.0);
      end
      wait_records(2000.0);
      if (!delivered_as("stop then bad CRC", delivered, dropped)) begin
        give_up_context(0, 16);
      end else if (!opening.record_loss) begin
        fail("stop then bad CRC: S left without loss");
      end
      check_bank_counters("stop then bad CRC", 0, counted_before, '{0, 1, 0, 1});
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Context 9 of bank 3 at a quota of 4. From E = S, lane 0 sends the header of S (128 bytes) and four payload words
    // and lane 1 those of S + 2, and both pause. Lane 2 then sends whole one-word packets S + 3, S + 1 and S + 4: S + 3
    // takes the third segment, and S + 1 and S + 4 drop as over quota (L = S + 1, D = S + 5). Lane 0 ends S, which
    // retires and brings E into the range, so the skip passes S + 1 and must stop at S + 2. Once lane 1 ends S + 2, S +
    // 2 and S + 3 retire and E skips S + 4. S, S + 2 and S + 3 are delivered once, with two over quota, two lost and no
    // duplicate.
    task quota_skip_stops_in_flight();
      localparam bit [15:0] FIRST = 16'd2000;
      fragment delivered[$];
      fragment dropped[$];
      fragment opening;
      fragment flying;
      fragment third;
      bit [31:0] counted_before [4];
      model.current_label = 37;
      reanchor(0, 44, FIRST);
      read_bank_counters(3, counted_before);
      model.quota_exact = 1;

      // Each lane starts 16 ns after the one before, so that the headers reach the bank in this order whatever the
      // phases of the lane clocks.
      opening = make_fragment(0, 44, FIRST, 1, 1, 128);
      flying = make_fragment(1, 44, FIRST + 16'd2, 1, 1, 128);
      third = make_fragment(2, 44, FIRST + 16'd3, 1, 1, 8);
      delivered = '{opening, flying, third};
      dropped.push_back(make_fragment(2, 44, FIRST + 16'd1, 1, 1, 8));
      dropped.push_back(make_fragment(2, 44, FIRST + 16'd4, 1, 1, 8));
      send_part(opening, 0, 5);
      enqueue_gap(1, 4);
      send_part(flying, 0, 5);
      enqueue_gap(2, 8);
      send(third);
      send_list(dropped);
      wait_lanes();
      wait_ns(100.0);

      send_part(opening, 5, opening.words.size() - 5);
      wait_lane(0);
      wait_ns(200.0);
      send_part(flying, 5, flying.words.size() - 5);
      wait_records(2000.0);
      model.quota_exact = 0;
      if (!delivered_as("skip stops in flight", delivered, dropped)) give_up_context(3, 9);
      check_bank_counters("skip stops in flight", 3, counted_before, '{0, 2, 0, 2});
    endtask

    // Context 9 of bank 3 at a quota of 4, fed by lane 0 alone. From E = S, S and S + 1 are lost on the link, S + 2 to
    // S + 4 take three segments and S + 5 drops as over quota (L = S + 5, D = S + 6). The retransmissions of S and then
    // of S + 1 follow. S + 1 lies before the range, so E must wait for it: S to S + 4 are delivered once, with one over
    // quota, one lost and no duplicate.
    task quota_loss_before_range();
      localparam bit [15:0] FIRST = 16'd3000;
      fragment delivered[$];
      fragment dropped[$];
      bit [31:0] counted_before [4];
      model.current_label = 38;
      reanchor(0, 44, FIRST);
      read_bank_counters(3, counted_before);
      model.quota_exact = 1;

      for (int k = 2; k <= 4; k++) begin
        delivered.push_back(make_fragment(0, 44, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
      end
      dropped.push_back(make_fragment(0, 44, FIRST + 16'd5, 1, 1, 8));
      send(dropped[$]);
      wait_lane(0);
      wait_ns(100.0);

      // S leaves before S + 1 is sent, so that S + 1 finds a segment
      for (int k = 0; k <= 1; k++) begin
        delivered.push_back(make_fragment(0, 44, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
        wait_records(1000.0);
      end
      model.quota_exact = 0;
      if (!delivered_as("loss before the range", delivered, dropped)) give_up_context(3, 9);
      check_bank_counters("loss before the range", 3, counted_before, '{0, 1, 0, 1});
    endtask

    // Context 17 of bank 0 at a quota of 3, on lanes 2 and 3. From E = S, S is lost on the link and lane 2's S + 1 and
    // S + 2 take two segments. Lane 3's S + 4 and then lane 2's S + 3 drop as over quota, which must leave the range at
    // S + 3 to S + 4 (D = S + 5). The retransmission of S retires S to S + 2, and E skips both drops. Lane 2 then sends
    // whole packets S + 5 to S + 14, one every 100 ns, all delivered, with two over quota, two lost and no timeout.
    task quota_drops_out_of_order();
      localparam bit [15:0] FIRST = 16'd1000;
      fragment delivered[$];
      fragment dropped[$];
      bit [31:0] counted_before [4];
      model.current_label = 39;
      reanchor(2, 46, FIRST);
      read_bank_counters(0, counted_before);
      model.quota_exact = 1;

      for (int k = 1; k <= 2; k++) begin
        delivered.push_back(make_fragment(2, 46, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
      end
      wait_lane(2);
      wait_ns(100.0);
      dropped.push_back(make_fragment(3, 46, FIRST + 16'd4, 1, 1, 8));
      send(dropped[$]);
      wait_lane(3);
      wait_ns(100.0);
      dropped.push_back(make_fragment(2, 46, FIRST + 16'd3, 1, 1, 8));
      send(dropped[$]);
      wait_lane(2);
      wait_ns(100.0);
      delivered.push_back(make_fragment(2, 46, FIRST, 1, 1, 8));
      send(delivered[$]);
      wait_records(1000.0);
      model.quota_exact = 0;

      for (int k = 5; k <= 14; k++) begin
        delivered.push_back(make_fragment(2, 46, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
        wait_ns(100.0);
      end
      wait_records(2000.0);
      if (!delivered_as("drops out of order", delivered, dropped)) give_up_context(0, 17);
      check_bank_counters("drops out of order", 0, counted_before, '{0, 2, 0, 2});
    endtask

    // Context 16 of bank 0 at a quota of 2. Lane 0's S, a start without an end, retires into an open packet and keeps
    // one segment. Lane 0 then sends the header of S + 1 (the end, 128 bytes) and four payload words, which take the
    // last segment, and lane 1's copy of S + 1 drops as over quota at E while the original is on its way. The skip that
    // this drop starts must stop at once, so S and S + 1 leave whole in one record, with one over quota and nothing
    // lost or counted twice.
    task quota_copy_dropped_at_e();
      localparam bit [15:0] FIRST = 16'd2000;
      fragment delivered[$];
      fragment dropped[$];
      fragment opening;
      fragment original;
      fragment copy;
      bit [31:0] counted_before [4];
      model.current_label = 41;
      reanchor(0, 46, FIRST);
      read_bank_counters(0, counted_before);
      model.quota_exact = 1;

      opening = make_fragment(0, 46, FIRST, 1, 0, 128);
      original = make_fragment(0, 46, FIRST + 16'd1, 0, 1, 128);
      copy = original.copy();
      copy.lane = 1;
      delivered = '{opening, original};
      dropped.push_back(copy);
      send(opening);
      wait_lane(0);
      wait_ns(100.0);
      send_part(original, 0, 5);
      while (!original.sent_first) @(posedge bus.core_clk);
      wait_ns(100.0);
      send(copy);
      wait_lane(1);
      wait_ns(100.0);
      send_part(original, 5, original.words.size() - 5);
      wait_records(2000.0);
      model.quota_exact = 0;
      if (!delivered_as("copy dropped at E", delivered, dropped)) begin
        give_up_context(0, 16);
      end else if (opening.record_loss || opening.record_length != 256) begin
        fail($sformatf("copy dropped at E: a record of %0d bytes with loss %0d, expected 256 bytes whole",
                       opening.record_length, opening.record_loss));
      end
      check_bank_counters("copy dropped at E", 0, counted_before, '{0, 1, 0, 0});
    endtask

    // Context 15 of bank 0 at a quota of 8, fed by lane 4 alone. In each round E waits at a missing S, S + 1 to
    // S + 7 fill the quota and S + 8 to S + 7 + R drop as over quota (L = S + 8, D = S + 8 + R). S then comes, the
    // retire scan retires S to S + 7 and skips the range one slot a cycle, and a late copy of S - 1 follows five
    // lane words after S's trailer, which makes the scan let go and drops as a duplicate. R grows by one a round
    // from 13 to 19, so the end of the skip moves past the copy's arrival one cycle at a time, and in one round the
    // scan is let go in the cycle in which E reaches D. Each round's S is the last round's D, and four whole packets
    // follow the last round. Every fragment but the drops and the copies is delivered once and in order, with R
    // over quota and R lost a round, one duplicate a round and no timeout.
    task quota_header_at_skip_end();
      localparam bit [15:0] FIRST = 16'h3020;
      fragment delivered[$];
      fragment dropped[$];
      bit [31:0] counted_before [4];
      int counted [4];
      bit [15:0] first;
      model.current_label = 43;
      open_tunnel(4, 55, 0, 15, 1, 195, 8);
      reanchor(4, 55, FIRST);
      read_bank_counters(0, counted_before);
      model.quota_exact = 1;

      // At 0.7407 ns five lane words take 27.0015 core cycles, so the copy reaches the bank the same number of
      // cycles after S's commit in every round, whatever the phase of the lane clock. In the middle rounds the low
      // bytes of L and D, read as one number, lie 9,000 to 21,000 ahead of D.
      first = FIRST;
      counted = '{0, 0, 0, 0};
      for (int range = 13; range <= 19; range++) begin
        for (int k = 1; k <= 7 + range; k++) begin
          if (k <= 7) delivered.push_back(make_fragment(4, 55, first + 16'(k), 1, 1, 8));
          else dropped.push_back(make_fragment(4, 55, first + 16'(k), 1, 1, 8));
          send((k <= 7) ? delivered[$] : dropped[$]);
        end
        delivered.push_back(make_fragment(4, 55, first, 1, 1, 8));
        send(delivered[$]);
        enqueue_gap(4, 4);
        dropped.push_back(make_fragment(4, 55, first - 16'd1, 1, 1, 8));
        send(dropped[$]);
        wait_records(1000.0);
        counted[0]++;
        counted[1] += range;
        counted[3] += range;
        if (model.pending()) begin
          fail($sformatf("header at the skip's end: records missing in the round with R = %0d", range));
          break;
        end
        first += 16'(8 + range);
      end

      // after the last round
      model.current_label = 44;
      if (!model.pending()) begin
        for (int k = 0; k < 4; k++) begin
          delivered.push_back(make_fragment(4, 55, first + 16'(k), 1, 1, 8));
          send(delivered[$]);
        end
        wait_records(1000.0);
      end
      model.quota_exact = 0;
      if (!delivered_as("header at the skip's end", delivered, dropped)) give_up_context(0, 15);
      check_bank_counters("header at the skip's end", 0, counted_before, counted);
      context_command(OP_CTX_DISABLE, 0, 15);
    endtask

    // Context 18 of bank 0 at a quota of 8, fed by lane 3 alone under a timeout of 20,000 ns. After S - 1 anchors it,
    // S to S + 4 retire, S + 6 to S + 12 fill the quota and S + 13 to S + 20 drop as over quota (L = S + 13,
    // D = S + 21). S + 5 then retires S + 5 to S + 12, E skips to D, and the mark clears with eight over quota and
    // eight lost. Whole one-word packets S + 21 to S + 272 follow in order, with S + 270 sent before S + 269, so
    // that E waits at S + 269, whose low byte is that of L. All of them are delivered once and in order, with
    // nothing counted. The context is disabled afterwards, because bank 0 has no quota to spare for it once the
    // one-bank cases open their tunnels.
    task quota_range_long_after();
      localparam bit [15:0] FIRST = 16'd4000;
      fragment delivered[$];
      fragment dropped[$];
      fragment lap[$];
      fragment none[$];
      bit [31:0] counted_before [4];
      int queued;
      int modelled;
      model.current_label = 42;
      set_timeout(20000);
      open_tunnel(3, 54, 0, CONTEXTS - 1, 1, 193, 8);
      reanchor(3, 54, FIRST);
      read_bank_counters(0, counted_before);
      model.quota_exact = 1;

      // fill the quota behind S + 5
      for (int k = 0; k <= 4; k++) begin
        delivered.push_back(make_fragment(3, 54, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
      end
      wait_records(1000.0);
      for (int k = 6; k <= 12; k++) begin
        delivered.push_back(make_fragment(3, 54, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
      end
      for (int k = 13; k <= 20; k++) begin
        dropped.push_back(make_fragment(3, 54, FIRST + 16'(k), 1, 1, 8));
        send(dropped[$]);
      end
      wait_lane(3);
      wait_ns(100.0);
      delivered.push_back(make_fragment(3, 54, FIRST + 16'd5, 1, 1, 8));
      send(delivered[$]);
      wait_records(1000.0);
      model.quota_exact = 0;
      check_bank_counters("range long after, over quota", 0, counted_before, '{0, 8, 0, 8});

      // on past the range's low bytes
      read_bank_counters(0, counted_before);
      for (int k = 21; k <= 272; k++) begin
        int number;
        number = (k == 269) ? 270 : (k == 270) ? 269 : k;
        lap.push_back(make_fragment(3, 54, FIRST + 16'(number), 1, 1, 8));
      end

      // The model takes each packet only once its header leaves the lane, so that its segment count follows the
      // bank's at this rate.
      queued = 0;
      modelled = 0;
      while (modelled < lap.size()) begin
        if (queued < lap.size() && lane_queue[3].size() < 2) begin
          enqueue(lap[queued]);
          queued++;
        end
        while (modelled < queued && lap[modelled].sent_first) begin
          model.lane_send(lap[modelled], 1'b0);
          modelled++;
        end
        @(posedge bus.core_clk);
      end
      wait_records(2000.0);
      if (!delivered_as("range long after", delivered, dropped) | !delivered_as("range long after", lap, none)) begin
        give_up_context(0, CONTEXTS - 1);
      end
      check_bank_counters("range long after, 256 later", 0, counted_before, '{0, 0, 0, 0});
      context_command(OP_CTX_DISABLE, 0, CONTEXTS - 1);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Context CONTEXTS - 1 of bank 0 at a quota of 8 again, on lanes 0 to 2 (stream 55). Lanes 0 and 1 take turns
    // holding the fragment at E between header and trailer, with the next held fragment 31 ahead of it. Each round,
    // lane 2 sends whole one-word packets E + 2 to E + 6, which fill the quota, and then E + 7 to E + 30 and E + 32,
    // which drop as over quota, as does S + 1 in the first round. The fragment at E then ends, and E retires it and
    // skips through the range to the next held one. The one range (L = S + 1) so grows over five rounds while E
    // stops only at fragments in flight. In the last round E stands 123 past S + 1 when the drops land 130 to 155
    // past it, which eight bits read as after L only once L has followed E. Every packet that took a segment is
    // delivered once, S + 157 to S + 160 after the range too, with 126 over quota and 126 lost.
    task quota_range_long_walk();
      localparam bit [15:0] FIRST = 16'd6000;
      localparam int STRIDE = 31;
      localparam int ROUNDS = 5;
      fragment delivered[$];
      fragment dropped[$];
      fragment held;
      fragment ahead;
      bit [31:0] counted_before [4];
      int lanes[$];
      bit [15:0] base;
      model.current_label = 45;
      open_tunnel(0, 55, 0, CONTEXTS - 1, 1, 194, 8);
      map_stream(1, 55, 1'b1, 0, CONTEXTS - 1);
      map_stream(2, 55, 1'b1, 0, CONTEXTS - 1);
      lanes = '{0, 1, 2};
      anchor_lanes(lanes, 55, FIRST - 3);
      read_bank_counters(0, counted_before);
      model.quota_exact = 1;

      held = make_fragment(0, 55, FIRST, 1, 1, 16);
      delivered.push_back(held);
      send_part(held, 0, 2);
      for (int round = 0; round < ROUNDS; round++) begin
        base = FIRST + 16'(STRIDE * round);
        ahead = make_fragment(1 - round % 2, 55, base + 16'(STRIDE), 1, 1, 16);
        send_part(ahead, 0, 2);
        while (!ahead.sent_first) @(posedge bus.core_clk);
        wait_ns(100.0);

        // fill the quota, then widen the range
        for (int k = 2; k <= 6; k++) begin
          delivered.push_back(make_fragment(2, 55, base + 16'(k), 1, 1, 8));
          send(delivered[$]);
        end
        for (int k = (round == 0) ? 1 : 7; k <= STRIDE + 1; k++) begin
          if (k >= 2 && k <= 6 || k == STRIDE) continue;
          dropped.push_back(make_fragment(2, 55, base + 16'(k), 1, 1, 8));
          send(dropped[$]);
        end
        wait_lane(2);
        wait_ns(100.0);

        send_part(held, 2, held.words.size() - 2);
        wait_records(1000.0);
        delivered.push_back(ahead);
        held = ahead;
      end

      // the last held fragment, then packets past the range
      send_part(held, 2, held.words.size() - 2);
      wait_lane(held.lane);
      for (int k = STRIDE * ROUNDS + 2; k <= STRIDE * ROUNDS + 5; k++) begin
        delivered.push_back(make_fragment(2, 55, FIRST + 16'(k), 1, 1, 8));
        send(delivered[$]);
      end
      wait_records(2000.0);
      model.quota_exact = 0;
      if (!delivered_as("range long walk", delivered, dropped)) give_up_context(0, CONTEXTS - 1);
      check_bank_counters("range long walk", 0, counted_before, '{0, 126, 0, 126});
      context_command(OP_CTX_DISABLE, 0, CONTEXTS - 1);
    endtask

    // The generation's wrap takes sixteen disables, each with its scan of the whole map, so the quota run's lane
    // cases and then the one-bank cases run beside it, and the lanes go down once they are done. The quota cases
    // use bank 3, because the one-bank cases need bank 0 to themselves. The over-quota cases run before the wrap,
    // since their counter reads would otherwise wait out its scans. Two of their contexts take 5 of the 8 segments
    // that the one-bank cases leave spare in bank 0, and hold nothing once the cases are done.
    task run_quota();
      note("configuration commands and their results");
      config_results();
      note("a context through its generation's wrap, and the lane cases beside it");
      for (int n = 0; n < LANES; n++) begin
        setup_context(3, n, 0, 150 + n, 45, (n < 5) ? 0 : 1);
        if (n < 5) map_stream(n, 50, 1'b1, 3, n);
      end
      open_tunnel(4, 5, 3, 5, 1, 15, 8);
      open_tunnel(5, 6, 1, 0, 0, 16, 32);
      open_tunnel(6, 7, 1, 1, 0, 17, 32);
      open_tunnel(7, 8, 1, 2, 1, 18, 32);
      begin
        int rest;
        rest = SEGMENTS - 4 - model.quota_sum[1];
        for (int k = 0; k < 3; k++) begin
          setup_context(1, 3 + k, 1, 108 + k, rest / (3 - k));
          rest -= rest / (3 - k);
        end
      end
      note("a disable behind a stalled output");
      config_generation_round(0);
      open_quota_contexts();
      note("a jump beyond the window over an over-quota range with a fragment on its way");
      quota_window_skip_in_flight();
      note("an over-quota skip stopped by a fragment that then fails its CRC");
      quota_stop_then_bad_crc();
      note("an over-quota skip that meets another lane's fragment on its way");
      quota_skip_stops_in_flight();
      note("a fragment lost on the link before the over-quota range");
      quota_loss_before_range();
      note("over-quota drops out of order on two lanes");
      quota_drops_out_of_order();
      note("a copy of the fragment at E dropped as over quota");
      quota_copy_dropped_at_e();
      note("a header of the context in the cycle in which an over-quota skip ends");
      quota_header_at_skip_end();
      note("an over-quota range met again a lap of the low bytes later");
      quota_range_long_after();
      note("an over-quota range that E walks through for more than 128 sequence numbers");
      quota_range_long_walk();
      records_only = 1'b1;
      beside_wrap = 1'b1;
      fork
        config_generation_wrap();
        begin
          note("eight lines in step on one bank");
          quota_eight_lines();
          note("a context at its quota");
          rule_quota();
          note("a lane held in reset mid-packet");
          quota_lane_down();
          note("a stream that loses one fragment at a quota of 8");
          quota_gap_in_stream();
          run_one_bank();
          beside_wrap = 1'b0;
          note("lane cases done, the lanes wait in reset for the rest of the wrap");
          lanes_down();
        end
      join
      records_only = 1'b0;
      lanes_up();
      model.current_label = 20;
      send(make_fragment(7, 62, 0, 1, 1, 40));
      drain();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Remap

    // The stage that holds a fragment when a command is taken, from the port times of its words. The decoder
    // reads a header a fixed time after the lane samples it, which the capture times of delivered fragments
    // give (decode_delay).
    longint decode_delay;

    function string fragment_stage(fragment item, realtime moment);
      if (!item.sent_first || moment < item.first_time) return "lane";
      if (model.ptp_at(moment) < model.ptp_at(item.first_time) + decode_delay) return "CDC RAM";
      if (!item.sent_last || model.ptp_at(moment) < model.ptp_at(item.last_time) + decode_delay) begin
        return "between header and trailer";
      end
      return "after its trailer";
    endfunction

    function void learn_decode_delay(fragment item);
      longint delay;
      if (item.deliveries == 0 || !item.sent_first) return;
      delay = item.capture_time - model.ptp_at(item.first_time);
      if (delay > decode_delay) decode_delay = delay;
    endfunction

    // Lanes of the remap cases and their streams: old fragments on stream 12, the new tunnel on stream 13, and
    // witnesses on stream 14, which goes to bank 3.
    int remap_lanes[$] = '{0, 2, 4, 5, 7, 6};

    // Context 5 of bank 2 is disabled and set up for another tunnel while old fragments are on their way, one a
    // lane, sampled 2 to 120 ns before the disable is taken. Lane 6's fragment is held between header and trailer
    // until well after it, so the disable may answer only once that fragment has left the context, which drops
    // it as a generation drop. Every old fragment is delivered under its own tunnel, or dropped at the bank or as
    // unmapped, never more, and no old payload leaves under the new tunnel.
    task remap_stages();
      fragment old[$];
      fragment anchors[$];
      fragment held;
      fragment late;
      expected_reply reply;
      realtime start;
      realtime taken;
      int delay_ns [5] = '{2, 10, 26, 46, 120};
      int stages [string];
      int delivered;
      int expected;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      bit [31:0] unmapped_before [LANES];
      bit [31:0] unmapped_after [LANES];
      bit [31:0] unmapped_change;
      bit [31:0] passed;
      model.current_label = 8;
      read_counter(bank_counter(2, BANK_GENERATION), drops_before);
      foreach (remap_lanes[i]) read_counter(lane_counter(remap_lanes[i], LANE_UNMAPPED), unmapped_before[remap_lanes[i]]);
      issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(2, 5)), setup_argument(1, 22, 16)});
      foreach (remap_lanes[i]) map_stream(remap_lanes[i], 12, 1'b1, 2, 5);
      foreach (remap_lanes[i]) begin
        enqueue_gap(remap_lanes[i], 8 * i);
        anchors.push_back(make_fragment(remap_lanes[i], 12, i, 1, 1, 8));
        send(anchors[$]);
      end
      drain();
      decode_delay = 0;
      foreach (anchors[i]) learn_decode_delay(anchors[i]);

      // the old fragments, in sequence order for the model, and lane 6's without its trailer
      start = $realtime;
      for (int i = 0; i < 5; i++) begin
        old.push_back(make_fragment(remap_lanes[i], 12, 6 + i, 1, 1, 128));
        enqueue_gap(remap_lanes[i], (200 - delay_ns[i]) / 4 - 1);
        send(old[$], 1'b1);
        model.widen(bank_counter(2, BANK_GENERATION), 1);
        model.widen(bank_counter(2, BANK_LOST), 1);
        model.widen(lane_counter(remap_lanes[i], LANE_UNMAPPED), 1);
      end
      held = make_fragment(6, 12, 11, 1, 0, 128);
      for (int i = 0; i < held.words.size() - 1; i++) begin
        lane_item word;
        model.lane_word(6, held.words[i], held, 1'b0);
        word = new;
        word.valid = 1'b1;
        word.data = held.words[i];
        word.owner = held;
        word.index = i;
        lane_queue[6].push_back(word);
      end
      while ($realtime < start + 200.0) @(posedge bus.core_clk);
      command('{command_word(OP_CTX_DISABLE, next_tag(), context_argument(2, 5))}, reply);
      taken = $realtime;
      foreach (old[i]) stages[fragment_stage(old[i], taken)]++;
      stages[fragment_stage(held, taken)]++;
      wait_ns(600.0);
      if (reply != null && reply.matched) fail("disable answered while a fragment of its context was held");
      begin
        lane_item word;
        model.lane_word(6, held.words[held.words.size() - 1], held, 1'b0);
        word = new;
        word.valid = 1'b1;
        word.data = held.words[held.words.size() - 1];
        word.owner = held;
        word.index = held.words.size() - 1;
        lane_queue[6].push_back(word);
      end
      wait_reply(reply);

      // the new tunnel, and the old stream, which now finds no map entry
      setup_context(2, 5, 1, 23, 16);
      map_stream(6, 13, 1'b1, 2, 5);
      send_list(make_packet(6, 13, 300, 700));
      late = make_fragment(6, 12, 12, 1, 1, 90);
      send(late);
      drain(12000.0, 1'b1, 1'b0, 1'b1);
      run_command('{command_word(OP_MAP_READ, next_tag(), 16'(6 * 64 + 12))}, reply, 0);

      delivered = 0;
      foreach (old[i]) delivered += old[i].deliveries;
      settle_counter(bank_counter(2, BANK_GENERATION), drops_after);
      settle_counter(bank_counter(2, BANK_LOST), passed);
      unmapped_change = 0;
      foreach (remap_lanes[i]) begin
        settle_counter(lane_counter(remap_lanes[i], LANE_UNMAPPED), unmapped_after[remap_lanes[i]]);
        unmapped_change += unmapped_after[remap_lanes[i]] - unmapped_before[remap_lanes[i]];
      end
      foreach (remap_lanes[i]) settle_counter(lane_counter(remap_lanes[i], LANE_PASSED), passed);
      expected = old.size() + 2;
      if (delivered + int'(drops_after - drops_before) + int'(unmapped_change) != expected) begin
        fail($sformatf("remap: of %0d old fragments %0d delivered, %0d generation drops, %0d unmapped", expected,
                       delivered, drops_after - drops_before, unmapped_change));
      end
      foreach (stages[name]) note($sformatf("remap: %0d old fragments in the %s when the disable was taken",
                                            stages[name], name));
      if (!stages.exists("CDC RAM") || !stages.exists("between header and trailer")) begin
        fail("remap: no old fragment was in the CDC RAM, or none between header and trailer, at the disable");
      end
    endtask

    // The context is disabled again while bank 2's write port stands still behind a header beyond the window,
    // whose skip waits for a full completion queue with the output held. Lane 4's old fragment then has its
    // header in the bank's write queue, behind only the waiting fragment's two beats, and lane 5's, sent once
    // lane 4's nine beats have filled the queue, has its header in the crossbar. A witness behind each, for bank
    // 3, is read by its decoder only after the output is released, which shows that both lanes stood still with
    // the old fragments inside until then. Both old fragments are generation drops.
    // Ahead of them, lane 6 puts two one-fragment packets of context 7, whose quota is 2, into the write queue
    // back to back. Lane 4's witness, decoded only after the release, shows that the queue stood still from
    // before lane 4's old fragment, which came after the pair, until then. The second header is then checked in the cycle after the first one's commit, before the
    // retire scan can take the context, so it finds the count at quota - 1 with its predecessor committed but
    // not retired, and must take the reserved segment as the needed fragment (review finding V3).
    task remap_stalled();
      int jam_lanes[$];
      int old_lanes[$];
      fragment jump;
      fragment old [2];
      fragment witness [2];
      fragment pair [2];
      fragment pair_witness;
      int pair_lanes[$];
      expected_reply reply;
      longint released;
      realtime taken;
      int sequence_number;
      int lane;
      model.current_label = 10;
      model.capture_slack = 4000.0;
      jam_lanes = '{0, 1, 2, 3};
      old_lanes = '{4, 5};
      issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(3, 6)), setup_argument(1, 25, 32)});
      issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(2, 6)), setup_argument(1, 26, 64)});
      foreach (jam_lanes[i]) map_stream(jam_lanes[i], 1, 1'b1, 2, 6);
      foreach (old_lanes[i]) begin
        map_stream(old_lanes[i], 13, 1'b1, 2, 5);
        map_stream(old_lanes[i], 14, 1'b1, 3, 6);
      end
      anchor_lanes(jam_lanes, 1, 0);
      anchor_lanes(old_lanes, 13, 306);
      issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(2, 7)), setup_argument(1, 27, 2)});
      map_stream(6, 15, 1'b1, 2, 7);
      map_stream(6, 14, 1'b1, 3, 6);
      pair_lanes = '{4, 5, 6};
      anchor_lanes(pair_lanes, 14, 0);
      pair_lanes = '{6};
      anchor_lanes(pair_lanes, 15, 0);

      // fragment 5 is left out, so 6 to 52 wait in the window, and 152 then waits for the skip
      bus.m_axis_tready <= 1'b0;
      sequence_number = 4;
      for (int i = 0; i < 48; i++) begin
        if (sequence_number != 5) send(make_fragment(jam_lanes[i % 4], 1, sequence_number, 1, 1, 8));
        sequence_number++;
      end
      wait_lanes();
      jump = make_fragment(0, 1, 152, 1, 1, 8);
      send(jump);
      while (!jump.sent_last) @(posedge bus.core_clk);
      wait_ns(150.0);

      // the back-to-back pair, then the old fragments and their witnesses, with the model told each old trailer
      // only after the disable
      pair[0] = make_fragment(6, 15, 1, 1, 1, 8);
      pair[1] = make_fragment(6, 15, 2, 1, 1, 8);
      pair_witness = make_fragment(6, 14, 5, 1, 1, 8);
      send(pair[0]);
      send(pair[1]);
      send(pair_witness);
      foreach (old_lanes[i]) begin
        lane = old_lanes[i];
        old[i] = make_fragment(lane, 13, 308 + i, 1, 1, 128);
        witness[i] = make_fragment(lane, 14, 3 + i, 1, 1, 8);
        enqueue_gap(lane, 16 + 25 * i);
        enqueue(old[i]);
        enqueue(witness[i]);
        for (int w = 0; w < old[i].words.size() - 1; w++) model.lane_word(lane, old[i].words[w], old[i], 1'b0);
      end
      while (!old[1].sent_first) @(posedge bus.core_clk);
      wait_ns(150.0);
      command('{command_word(OP_CTX_DISABLE, next_tag(), context_argument(2, 5))}, reply);
      taken = $realtime;
      foreach (old_lanes[i]) begin
        model.lane_word(old_lanes[i], old[i].words[old[i].words.size() - 1], old[i], 1'b0);
        model.lane_send(witness[i], 1'b0);
      end
      wait_ns(150.0);
      released = model.ptp_at($realtime);
      bus.m_axis_tready <= 1'b1;
      wait_reply(reply);
      drain();
      context_command(OP_CTX_FLUSH, 2, 6);
      drain();
      model.capture_slack = 500.0;

      foreach (old_lanes[i]) begin
        if (old[i].deliveries != 0) fail($sformatf("remap: old fragment of lane %0d delivered", old_lanes[i]));
        if (witness[i].deliveries != 1 || witness[i].capture_time < released) begin
          fail($sformatf("remap: the witness behind lane %0d's old fragment was decoded at %0d, before the output was released at %0d",
                         old_lanes[i], witness[i].capture_time, released));
        end
        if (model.ptp_at(taken) < model.ptp_at(old[i].first_time) + decode_delay + 20) begin
          fail($sformatf("remap: lane %0d's old header was not past its decoder when the disable was taken", old_lanes[i]));
        end
      end
      if (pair[0].deliveries != 1 || pair[1].deliveries != 1) begin
        fail("quota reserve: a packet of the back-to-back pair at quota 2 was not delivered");
      end else if (pair_witness.deliveries != 1 || witness[0].capture_time < released ||
                   pair[1].last_time + 20.0 > old[0].first_time) begin
        fail("quota reserve: the pair did not wait back to back in the write queue until the release");
      end else begin
        note($sformatf("quota reserve: the pair waited back to back in the write queue, %0d ns ahead of lane 4's old fragment, until the release; both delivered",
                       model.ptp_at(old[0].first_time) - model.ptp_at(pair[1].last_time)));
      end
      note($sformatf("remap: at the disable, lane 4's old header waited in bank 2's write queue and lane 5's in the crossbar; their witnesses were decoded %0d and %0d ns after the release",
                     witness[0].capture_time - released, witness[1].capture_time - released));
    endtask

    // A stream of single-fragment frames, flushed and then disabled while it runs. Frames near each command may
    // be cancelled, and after the disable they find no map entry.
    task remap_under_traffic();
      random_source draw;
      fragment racing[$];
      expected_reply reply;
      int outcomes;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      bit [31:0] unmapped_before;
      bit [31:0] unmapped_after;
      bit [31:0] passed;
      model.current_label = 9;
      draw = new(64'(seed) + 64'd31);
      lane_stream_b[1] = 44;
      lane_next_b[1] = 16'd2000;
      read_counter(bank_counter(1, BANK_GENERATION), drops_before);
      read_counter(lane_counter(1, LANE_UNMAPPED), unmapped_before);
      open_tunnel(1, 44, 1, 6, 1, 140, 32);
      for (int phase = 0; phase < 2; phase++) begin
        for (int i = 0; i < 4; i++) send(single_frame(1, draw));
        wait_lane(1);
        wait_ns(200.0);
        for (int i = 0; i < 10; i++) begin
          racing.push_back(single_frame(1, draw));
          send(racing[racing.size() - 1], 1'b1);
          model.widen(bank_counter(1, BANK_GENERATION), 1);
          model.widen(lane_counter(1, LANE_UNMAPPED), 1);
        end
        wait_ns(80.0);
        run_command('{command_word((phase == 0) ? OP_CTX_FLUSH : OP_CTX_DISABLE, next_tag(),
                                   context_argument(1, 6))}, reply, 0);
        wait_lane(1);
        wait_ns(300.0);
      end
      for (int i = 0; i < 4; i++) send(single_frame(1, draw));
      drain();
      settle_counter(bank_counter(1, BANK_GENERATION), drops_after);
      settle_counter(lane_counter(1, LANE_UNMAPPED), unmapped_after);
      settle_counter(lane_counter(1, LANE_PASSED), passed);
      outcomes = int'(drops_after - drops_before) + int'(unmapped_after - unmapped_before) - 4;
      foreach (racing[i]) begin
        if (racing[i].deliveries > 1) fail($sformatf("frame %0d delivered twice", racing[i].sequence_number));
        outcomes += racing[i].deliveries;
      end
      if (outcomes != racing.size()) begin
        fail($sformatf("flush and disable under traffic: %0d outcomes for %0d frames near the commands", outcomes,
                       racing.size()));
      end
    endtask

    task run_remap();
      note("remap with old fragments on their way, one held between header and trailer");
      remap_stages();
      note("remap with old fragments in the crossbar and the bank's write queue");
      remap_stalled();
      note("a map write racing a lookup");
      config_map_race();
      note("flush and disable under traffic");
      remap_under_traffic();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Order

    task run_order();
      note("merger order");
      order_merger();
      order_capture();
      note("equal completion times");
      config_equal_times();
      note("status records among packets");
      config_reply_between_records();
      config_reply_queue();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Framing

    // The bank's write port waits behind a full completion queue while lane 0's fragment is partly passed, and
    // lane 0 is reset then. The abort must still reach the bank, or the segment probe finds a segment missing.
    task framing_reset_in_stall();
      fragment item;
      model.current_label = 33;
      map_stream(0, 1, 1'b1, 0, 1);
      bus.m_axis_tready <= 1'b0;
      for (int s = 0; s < 49; s++) if (s != 1) send(make_fragment(0, 1, 600 + s, 1, 1, 16));
      item = make_fragment(0, 1, 600 + 48 + 100, 1, 1, 16);
      for (int i = 0; i < item.words.size() - 1; i++) begin
        lane_item word;
        model.lane_word(0, item.words[i], item, 1'b0);
        word = new;
        word.valid = 1'b1;
        word.data = item.words[i];
        word.owner = item;
        word.index = i;
        lane_queue[0].push_back(word);
      end
      wait_lanes();
      wait_ns(300.0);
      lane_reset(0, 8, 0.6);
      wait_ns(200.0);
      bus.m_axis_tready <= 1'b1;
      lane_pause[0] = 1'b0;
      drain();
      context_command(OP_CTX_FLUSH, 0, 1);
      drain();
    endtask

    task run_framing();
      note("header errors and framing");
      rule_framing();
      note("unmapped streams and CRC errors");
      rule_unmapped_and_crc();
      note("overflow mid-fragment");
      framing_overflow(4, 0);
      framing_overflow(6, 1);
      framing_overflow(4, 2);
      note("a lane reset while its bank's write port waits");
      framing_reset_in_stall();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Time

    // Traffic across ptp_time's 2^32 boundary, then jumps of 2^30 ns with the block idle up to just below 2^33,
    // and traffic across that boundary too. A record between jumps keeps the stream's completion times within
    // half the 32-bit range of each other.
    task time_wrap();
      model.current_label = 140;
      keep_fragments = 1'b1;
      open_mixed_tunnels(8'hFF);
      start_lanes(1000.0);
      wait_generators();
      drain();
      check_straddling(64'h1_0000_0000);
      for (int k = 0; k < 4; k++) begin
        model.jump($realtime, (k < 3) ? 64'h4000_0000 : 64'h2_0000_0000 - 64'd700 - model.ptp_at($realtime));
        send(single_frame(k, source));
        drain();
      end
      resume_lanes(8'hFF);
      start_lanes(1000.0);
      wait_generators();
      drain();
      check_straddling(64'h2_0000_0000);
      keep_fragments = 1'b0;
    endtask

    // The traffic must still be on its way when ptp_time crosses the boundary: some packet is captured before it
    // and completes after it, so that its capture time is rebuilt across the carry.
    function void check_straddling(longint boundary);
      int count;
      count = 0;
      foreach (sent_fragments[i]) begin
        if (sent_fragments[i].deliveries != 0 && sent_fragments[i].capture_time < boundary &&
            sent_fragments[i].completion_time >= boundary) count++;
      end
      note($sformatf("%0d packets captured before ptp_time %0h and completed after it", count, boundary));
      if (count == 0) fail($sformatf("ptp_time wrap: no packet was on its way across %0h", boundary));
      sent_fragments.delete();
    endfunction

    // The largest timeout, with fragment 1 of a packet missing while ptp_time runs fast, 2^16 ns a cycle, until
    // the packet has waited longer than 2^24 ns: the timeout must still fire.
    task time_long_hold();
      fragment_queue list;
      model.current_label = 141;
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
      open_tunnel(2, 30, 2, 4, 0, 220, 16);
      list = make_packet(2, 30, 0, 3 * 128);
      send(list[0]);
      send(list[2]);
      wait_lanes();
      void'(model.expire(2, 4, model.ptp_at(list[0].last_time) + longint'(DEFAULT_TIMEOUT_NS)));
      for (int i = 0; i < 300; i++) begin
        @(posedge bus.core_clk);
        model.jump($realtime, 64'd65536);
      end
      drain();
      send(list[1]);
      drain();
    endtask

    // One context at a quota of 8 times out on a start S whose next fragment never comes, which leaves E at S + 1
    // with the timed-out mark. ptp_time then jumps with the block idle to 2^24 + 1,000 ns after S, so the 24-bit age
    // reads about 1,000 ns against a timeout of 2,000. Packets S + 2 to S + 81 follow back to back. The context
    // must skip to S + 2 at the next visit of the timeout scan whatever the age reads, or S + 3 onwards wait
    // behind the empty slot E and fill the quota.
    task time_timeout_after_jump();
      localparam int TIMEOUT = 2000;
      fragment opening;
      fragment packets[$];
      bit [31:0] counted_before;
      bit [31:0] counted_after;
      int delivered;
      realtime deadline;
      model.current_label = 147;
      set_timeout(TIMEOUT);
      open_tunnel(3, 35, 3, 12, 1, 223, 8);
      send(make_fragment(3, 35, 40000, 1, 1, 8));
      drain();

      // S times out, and the block goes quiet
      opening = make_fragment(3, 35, 40001, 1, 0, 128);
      send(opening);
      wait_lane(3);
      wait_ns(100.0);
      void'(model.expire(3, 12, model.ptp_at(opening.last_time) + TIMEOUT));
      ptp_fast_forward(TIMEOUT + 500);
      drain();
      stale_idle_contexts();
      read_counter(bank_counter(3, BANK_QUOTA), counted_before);

      // The model frees a segment only when its record is out, and it takes each packet as it is queued, so it
      // would see the whole burst over a quota of 8 that the bank does not fill. It takes the burst with the
      // bank's 256 segments as the quota, and the over-quota counter judges the bank.
      model.jump($realtime, model.ptp_at(opening.last_time) + 64'h100_0000 + 1000 - model.ptp_at($realtime));
      model.contexts[3][12].quota = SEGMENTS;
      for (int s = 40003; s < 40083; s++) begin
        packets.push_back(make_fragment(3, 35, s, 1, 1, 8));
        send(packets[$]);
      end

      // Wait here rather than in drain, which would end the run at the first packet missing.
      wait_lanes();
      deadline = $realtime + 3000.0;
      while (model.pending() && $realtime < deadline) @(posedge bus.core_clk);
      delivered = 0;
      foreach (packets[i]) if (packets[i].deliveries == 1) delivered++;
      if (delivered != packets.size()) begin
        fail($sformatf("timeout after a jump: %0d of %0d packets delivered", delivered, packets.size()));
        model.abandon();
      end
      read_counter(bank_counter(3, BANK_QUOTA), counted_after);
      if (counted_after != counted_before) begin
        fail($sformatf("timeout after a jump: %0d fragments over quota", counted_after - counted_before));
      end
      note($sformatf("timeout after a jump: S + 2 completed %0d ns after its trailer was sent",
                     packets[0].completion_time - model.ptp_at(packets[0].last_time)));
      model.contexts[3][12].quota = 8;
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // A stored fragment whose predecessor comes after the timeout.
    task time_late_predecessor();
      fragment_queue late;
      model.current_label = 142;
      set_timeout(600);
      open_tunnel(5, 31, 1, 4, 0, 221, 16);
      send(make_fragment(5, 31, 9, 1, 1, 50));
      drain();
      late = make_packet(5, 31, 10, 2 * 128 + 50);
      send(late[0]);
      send(late[2]);
      wait_lane(5);
      void'(model.expire(1, 4, model.ptp_at(late[0].last_time) + 600));
      drain();
      send(late[1]);
      drain();
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Runs of one-beat packets from every lane into bank 0, so that the merger reads short records back to back.
    // A run is kept short enough that no header waits in its CDC RAM for longer than the capture-time check allows.
    task one_bank_short_packets();
      model.current_label = 160;
      for (int burst = 0; burst < 2; burst++) begin
        for (int i = 0; i < 12; i++) begin
          for (int n = 0; n < LANES; n++) begin
            send(make_fragment(n, lane_stream_a[n], lane_next_a[n], 1, 1, 16));
            lane_next_a[n]++;
          end
        end
        drain();
      end
    endtask

    // Eight lanes of 128-byte frames into bank 0 at full rate, with every byte after the payload's tag 0, as in a
    // line of black pixels. Full fragments need 0.74 of the bank's beat a cycle, so the write port never holds the
    // lanes back, and every header leaves its CDC RAM within a few cycles of the same delay, whatever the payload.
    task one_bank_blank_frames();
      fragment frames[$];
      longint lateness;
      longint least;
      longint most;
      model.current_label = 163;
      for (int round = 0; round < 6; round++) begin
        for (int n = 0; n < LANES; n++) begin
          fragment item;
          item = make_fragment(n, lane_stream_a[n], lane_next_a[n], 1, 1, 128);
          for (int i = 3; i < item.payload.size(); i++) item.payload[i] = 8'd0;
          item.build();
          lane_next_a[n]++;
          send(item);
          frames.push_back(item);
        end
      end
      drain();
      least = 64'h7FFF_FFFF_FFFF_FFFF;
      most = -least;
      foreach (frames[i]) begin
        if (frames[i].deliveries != 1) continue;
        lateness = frames[i].capture_time - model.ptp_at(frames[i].first_time);
        if (lateness < least) least = lateness;
        if (lateness > most) most = lateness;
      end
      note($sformatf("blank frames: headers taken %0d to %0d ns after the lane sampled them", least, most));
      if (most - least > 20) begin
        fail($sformatf("blank frames: the header delay grew from %0d to %0d ns at 0.74 of the bank's rate", least,
                       most));
      end
    endtask

    // Under load from the other seven lanes, lane 7's stream jumps 5,000 while unmapped, with a packet open. The
    // skip over the empty bitmap takes one step, so no lane overflows.
    task one_bank_jump();
      fragment_queue list;
      model.current_label = 161;
      start_lanes(1.0e12, 8'h7F);
      wait_ns(300.0);
      list = make_packet(7, lane_stream_a[7], lane_next_a[7], 5 * 128);
      send(list[0]);
      send(list[1]);
      wait_lane(7);
      wait_ns(100.0);
      map_stream(7, lane_stream_a[7], 1'b0, 0, 7);
      map_stream(7, lane_stream_a[7], 1'b1, 0, 7);
      lane_next_a[7] += 16'(5000 + 5);
      send_list(make_packet(7, lane_stream_a[7], lane_next_a[7], 3 * 128));
      lane_next_a[7] += 16'd3;
      for (int n = 0; n < 7; n++) lane_stop[n] = $realtime + 400.0;
      wait_generators();
      drain();

      // the jumped packet waits at the far end of the window; the flush retires it
      context_command(OP_CTX_FLUSH, 0, 7);
      drain();
    endtask

    // Under load from the other seven lanes, lane 7 is reset with eight streams each in the middle of a packet;
    // every stream re-anchors and no other lane overflows.
    task one_bank_eight_open_streams();
      int streams;
      model.current_label = 162;
      streams = 8;
      for (int k = 0; k < streams; k++) open_tunnel(7, 10 + k, 0, 8 + k, 1, 170 + k, 3);
      start_lanes(1400.0, 8'h7F);
      wait_ns(200.0);
      for (int k = 0; k < streams; k++) send(make_fragment(7, 10 + k, 0, 1, 0, 128));
      wait_lane(7);
      wait_ns(100.0);
      lane_reset(7, 8, 0.9);
      lane_pause[7] = 1'b0;
      repeat (4) @(posedge bus.lane_clk[7]);
      for (int k = 0; k < streams; k++) send(make_fragment(7, 10 + k, 1, 0, 1, 40));
      wait_generators();
      drain();
    endtask

    // A context with an open packet and an empty bitmap times out while its next fragment is in flight: the
    // header was taken, and its last beat is held back at the lane until well after the timeout. The timeout
    // completes the open packet and cancels nothing, so the fragment still commits at E. It then leaves in a record
    // of its own with loss 1, because its packet's start went out with the timeout, and the next packet is whole.
    // The loss record's completion time shows that the timeout fired inside the fragment's flight.
    task time_timeout_in_flight();
      fragment start;
      fragment flying;
      fragment after;
      lane_item word;
      longint completed;
      bit [31:0] drops;
      model.current_label = 143;
      set_timeout(300);
      open_tunnel(6, 33, 3, 5, 0, 222, 16);
      start = make_fragment(6, 33, 0, 1, 0, 128);
      send(start);
      flying = make_fragment(6, 33, 1, 0, 0, 128);
      for (int i = 0; i < flying.words.size() - 1; i++) begin
        model.lane_word(6, flying.words[i], flying, 1'b0);
        word = new;
        word.valid = 1'b1;
        word.data = flying.words[i];
        word.owner = flying;
        word.index = i;
        lane_queue[6].push_back(word);
      end
      wait_lane(6);
      void'(model.expire(3, 5, model.ptp_at(start.last_time) + 300));
      wait_ns(700.0);
      model.lane_word(6, flying.words[flying.words.size() - 1], flying, 1'b0);
      word = new;
      word.valid = 1'b1;
      word.data = flying.words[flying.words.size() - 1];
      word.owner = flying;
      word.index = flying.words.size() - 1;
      lane_queue[6].push_back(word);
      after = make_fragment(6, 33, 2, 1, 1, 40);
      send(after);
      drain();
      read_counter(bank_counter(3, BANK_GENERATION), drops);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
      decode_delay = 0;
      learn_decode_delay(after);
      completed = start.completion_time;
      if (start.deliveries != 1 || flying.deliveries != 1 || after.deliveries != 1) begin
        fail("timeout in flight: the open packet, the fragment in flight or the next fragment went wrong");
      end else if (completed < model.ptp_at(flying.first_time) + decode_delay ||
                   completed >= model.ptp_at(flying.last_time)) begin
        fail($sformatf("timeout in flight: the timeout fired at %0d, outside the flight from %0d to %0d", completed,
                       model.ptp_at(flying.first_time) + decode_delay, model.ptp_at(flying.last_time)));
      end else begin
        note($sformatf("timeout in flight: fired %0d ns after the fragment's header was decoded and %0d ns before its trailer was sent",
                       completed - model.ptp_at(flying.first_time) - decode_delay,
                       model.ptp_at(flying.last_time) - completed));
      end
    endtask

    // A new packet whose header reaches the bank about when the timeout of the context's open packet falls due.
    // Sixteen contexts at a quota of 32, two on each lane and four in each bank, each take fragment S (a start of
    // 128 bytes with no end) and then, about one timeout of 1,000 ns later, S + 1 (a whole packet of 64 to 120
    // bytes). The sixteen S + 1 headers are sampled 4 ns apart, from 50 ns before the timeout is due to 10 ns
    // after. The timeout completes S with loss 1 and cancels nothing, so every S + 1 commits at E and leaves
    // whole, also those in flight across the timeout, which are counted from the loss records' completion times.
    // A missing S + 1 is reported with its header time, and the case then gives up on it, so that the run goes on.
    task time_timeout_header_times();
      fragment start [16];
      fragment next [16];
      int flying;
      int lost;
      longint offset;
      longint earliest;
      longint latest;
      bit [31:0] drops;
      realtime due;
      realtime deadline;
      bit sent [16];
      int left;
      string missing;
      registers_reset();
      model.current_label = 146;
      set_timeout(1000);
      for (int k = 0; k < 16; k++) begin
        issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(k % 4, 8 + k / 4)),
                setup_argument(1, 240 + k, 32)});
        issue('{command_word(OP_MAP_WRITE, next_tag(), 16'((k % 8) * 64 + 56 + k / 8)),
                map_argument(1'b1, k % 4, 8 + k / 4)});
      end
      wait_issued();
      for (int k = 0; k < 16; k++) begin
        start[k] = make_fragment(k % 8, 56 + k / 8, 16'(source.next()), 1, 0, 128);
        send(start[k]);
      end
      foreach (start[k]) while (!start[k].sent_last) @(posedge bus.core_clk);
      for (int k = 0; k < 16; k++) begin
        void'(model.expire(k % 4, 8 + k / 4, model.ptp_at(start[k].last_time) + 1000));
        next[k] = make_fragment(k % 8, 56 + k / 8, start[k].sequence_number + 16'd1, 1, 1, 64 + 8 * (k % 8));
        sent[k] = 1'b0;
      end

      // Each S + 1 is handed to its lane two lane cycles before its header is to be sampled.
      left = 16;
      while (left != 0) begin
        @(posedge bus.core_clk);
        for (int k = 0; k < 16; k++) begin
          due = start[k].last_time + 1020.0 - 50.0 + 4.0 * real'(k);
          if (!sent[k] && $realtime >= due - 8.0) begin
            send(next[k]);
            sent[k] = 1'b1;
            left--;
          end
        end
      end
      wait_lanes();
      deadline = $realtime + 3000.0;
      while (model.pending() && $realtime < deadline) @(posedge bus.core_clk);

      // header and last word at the bank against the timeout
      decode_delay = 0;
      foreach (start[k]) learn_decode_delay(start[k]);
      flying = 0;
      lost = 0;
      missing = "";
      earliest = 64'h7FFF_FFFF;
      latest = -earliest;
      foreach (start[k]) begin
        if (start[k].deliveries != 1) begin
          fail($sformatf("timeout header times: S of context %0d of bank %0d not delivered once", 8 + k / 4, k % 4));
          continue;
        end
        offset = model.ptp_at(next[k].first_time) + decode_delay - start[k].completion_time;
        if (offset < earliest) earliest = offset;
        if (offset > latest) latest = offset;
        if (offset < 0 && model.ptp_at(next[k].last_time) + decode_delay > start[k].completion_time) flying++;
        if (next[k].deliveries != 1) begin
          lost++;
          missing = {missing, $sformatf(" %0d", offset)};
        end
      end
      note($sformatf("timeout header times: headers from %0d to %0d ns after the timeout, %0d of 16 in flight across it",
                     earliest, latest, flying));
      if (lost != 0) begin
        fail($sformatf("timeout header times: %0d of 16 S + 1 not delivered, with headers at%s ns after the timeout",
                       lost, missing));
        model.abandon();
      end
      if (flying < 4 || earliest > -30 || latest < 0) begin
        fail("bench: timeout header times: the headers do not cover the timeout");
      end
      drain();
      for (int b = 0; b < BANKS; b++) read_counter(bank_counter(b, BANK_GENERATION), drops);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
      registers_reset();
    endtask

    // Every context of every bank holds one fragment ahead of its expected one and times out. Lanes 0, 4, 1 and 5
    // carry banks 0 to 3, context by context, so that banks 0 and 1, and banks 2 and 3, get the same traffic in the
    // same cycles from lanes in the same place of the two map RAMs. The timeout scan visits one context a cycle, so
    // a context's timeout must come within CONTEXTS cycles of the same context's in the other bank of its pair.
    // The fragments are four lane cycles apart, 1.6 core cycles off the scan's step from one context to the next,
    // so over all contexts they meet the scan at every phase, and a timeout that comes late by more than a few
    // nanoseconds misses the bound for some of them.
    task time_timeout_banks();
      int lanes [BANKS] = '{0, 4, 1, 5};
      fragment held [BANKS][CONTEXTS];
      longint spread;
      longint widest;
      registers_reset();
      model.current_label = 145;
      set_timeout(520);
      for (int number = 0; number < CONTEXTS; number++) begin
        for (int b = 0; b < BANKS; b++) begin
          issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(b, number)),
                  setup_argument(0, 400 + CONTEXTS * b + number, 2)});
          issue('{command_word(OP_MAP_WRITE, next_tag(), 16'(lanes[b] * 64 + number)), map_argument(1'b1, b, number)});
        end
      end
      wait_issued();
      for (int number = 0; number < CONTEXTS; number++) begin
        for (int b = 0; b < BANKS; b++) send(make_fragment(lanes[b], number, 0, 1, 1, 8));
      end
      drain();
      for (int number = 0; number < CONTEXTS; number++) begin
        for (int b = 0; b < BANKS; b++) begin
          held[b][number] = make_fragment(lanes[b], number, 2, 1, 1, 8);
          send(held[b][number]);
          enqueue_gap(lanes[b], 1);
        end
      end
      foreach (lanes[b]) wait_lane(lanes[b]);
      for (int number = 0; number < CONTEXTS; number++) begin
        for (int b = 0; b < BANKS; b++) void'(model.expire(b, number, model.ptp_at(held[b][number].last_time) + 520));
      end
      drain();

      widest = 0;
      for (int number = 0; number < CONTEXTS; number++) begin
        for (int pair = 0; pair < BANKS; pair += 2) begin
          spread = held[pair + 1][number].completion_time - held[pair][number].completion_time;
          if (spread < 0) spread = -spread;
          if (spread > widest) widest = spread;
          if (real'(spread) > real'(CONTEXTS + 2) * core_period) begin
            fail($sformatf("timeouts of context %0d: bank %0d completed at %0d and bank %0d at %0d", number, pair,
                           held[pair][number].completion_time, pair + 1, held[pair + 1][number].completion_time));
          end
        end
      end
      note($sformatf("the same timeouts in every bank: at most %0d ns apart within a pair", widest));
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
      registers_reset();
    endtask

    // Lanes 2 and 3 feed context 5 of bank 1 at a quota of 64 under a timeout of 2,000 ns. In each round X, a start
    // without an end, opens a packet at E. About when the context falls due, offset ns after X's trailer plus the
    // timeout, lane 2 sends the header of X + 1 and four payload words, and the rest of X + 1 only 300 ns later.
    // Meanwhile lane 3's X + 2, a whole packet, commits away from E with X + 1 still in flight. The timeout
    // completes X with loss 1 and must not come again while X + 1 is on its way: X + 1 leaves in a record of its
    // own, then X + 2, with one timeout counted, no fragment lost and no duplicate. The first round sends X + 1
    // without a start flag and its header just ahead of the timeout, and the second a whole X + 1 whose header
    // comes after it.
    task time_timeout_overtaken();
      int lanes[$];
      model.current_label = 148;
      set_timeout(2000);
      open_tunnel(2, 36, 1, 5, 1, 224, 64);
      map_stream(3, 36, 1'b1, 1, 5);
      lanes = '{2, 3};
      anchor_lanes(lanes, 36, 5000);
      timeout_overtaken_round(16'd5002, 1'b0, 0.0);
      model.current_label = 149;
      timeout_overtaken_round(16'd5005, 1'b1, 40.0);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    task timeout_overtaken_round(bit [15:0] first, bit whole, real offset);
      localparam int TIMEOUT = 2000;
      fragment opening;
      fragment flying;
      fragment other;
      bit [31:0] counted_before [5];
      string name;
      name = whole ? "timeout overtaken, whole X + 1" : "timeout overtaken";
      read_timeout_counters(1, counted_before);
      opening = make_fragment(2, 36, first, 1, 0, 128);
      send(opening);
      while (!opening.sent_last) @(posedge bus.core_clk);
      void'(model.expire(1, 5, model.ptp_at(opening.last_time) + TIMEOUT));
      flying = make_fragment(2, 36, first + 16'd1, whole, 1, 128);
      wait_ns(opening.last_time + real'(TIMEOUT) + offset - 8.0 - $realtime);
      send_part(flying, 0, 5);
      while (!flying.sent_first) @(posedge bus.core_clk);

      // the other lane's commit, then the rest of X + 1
      wait_ns(flying.first_time + 150.0 - 8.0 - $realtime);
      other = make_fragment(3, 36, first + 16'd2, 1, 1, 8);
      send(other);
      wait_ns(flying.first_time + 300.0 - 8.0 - $realtime);
      send_part(flying, 5, flying.words.size() - 5);
      timeout_case_checks(name, 1, 5, opening, flying, other, counted_before, whole ? 1 : 2, whole ? 2 : 1);
      note($sformatf("%s: X's trailer sampled at %0.1f ns and its timeout record completed %0d ns later, X + 1's header sampled %0.1f ns and its trailer %0.1f ns after that trailer, X + 2's trailer %0.1f ns",
                     name, opening.last_time, opening.completion_time - model.ptp_at(opening.last_time),
                     flying.first_time - opening.last_time, flying.last_time - opening.last_time,
                     other.last_time - opening.last_time));
    endtask

    // The first timeout meets the fragment at E in flight after a later fragment of another lane has committed.
    // Context 13 of every bank runs under a timeout of 2,000 ns, lane 2b carrying X and X + 1 and lane 2b + 1
    // carrying X + 2. X, a start without an end, opens a packet. X + 1 sends its header and four payload words 600 ns
    // before the context falls due, and the rest 250 ns after. X + 2, a whole packet of 8 bytes, commits away from E
    // before the timeout, its trailer 387 to 177 ns before it in banks 0 and 1 (after X + 1's header) and 890 to
    // 680 ns before it in banks 2 and 3 (ahead of that header). Banks 0 and 2 send X + 1 with the end flag only,
    // banks 1 and 3 as a whole packet. The timeout must stop at X + 1 rather than skip to X + 2. Either order of
    // the timeout and X + 1's commit is allowed, so X + 1 either completes X's packet or leaves in a record of its
    // own after X's loss record, with at most one timeout, and nothing counted lost or twice. The four banks run
    // side by side to keep the run short, three rounds each.
    task time_timeout_after_later_commit();
      set_timeout(2000);
      for (int b = 0; b < BANKS; b++) begin
        open_tunnel(2 * b, 37, b, 13, 1, 235 + b, 64);
        map_stream(2 * b + 1, 37, 1'b1, b, 13);
      end

      // S and S + 1 anchor each context in order
      model.current_label = 153;
      for (int b = 0; b < BANKS; b++) begin
        send(make_fragment(2 * b, 37, 8000, 1, 1, 8));
        enqueue_gap(2 * b + 1, 8);
        send(make_fragment(2 * b + 1, 37, 8001, 1, 1, 8));
      end
      drain();

      for (int round = 0; round < 3; round++) begin
        model.current_label = 154 + round;
        fork
          later_commit_round(0, round);
          later_commit_round(1, round);
          later_commit_round(2, round);
          later_commit_round(3, round);
        join
      end

      // Bank 0 needs the quota back for the idle contexts' case. A disable scans the whole map, about 1.9 us, so the
      // other banks keep their contexts.
      context_command(OP_CTX_DISABLE, 0, 13);
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    task later_commit_round(int bank, int round);
      localparam int TIMEOUT = 2000;
      int lane;
      int step;
      bit early;
      bit whole;
      bit [15:0] first;
      realtime lead;
      realtime due;
      realtime deadline;
      fragment opening;
      fragment flying;
      fragment other;
      bit [31:0] counted_before [4];
      bit [31:0] counted_after [4];
      bit [31:0] counted [4];
      bit merged;
      bit good;
      string name;
      lane = 2 * bank;
      early = bank >= 2;
      whole = bank % 2 == 1;
      step = 2 * round + bank % 2;
      lead = early ? 890.0 - 42.4 * real'(step) : 387.0 - 42.0 * real'(step);
      first = 16'(8002 + 3 * round);
      name = $sformatf("later commit, bank %0d, X + 2 %0.0f ns ahead", bank, lead);
      if (whole) name = {name, ", whole X + 1"};
      read_bank_counters(bank, counted_before);

      opening = make_fragment(lane, 37, first, 1, 0, 128);
      send(opening);
      while (!opening.sent_last) @(posedge bus.core_clk);
      due = opening.last_time + real'(TIMEOUT);
      flying = make_fragment(lane, 37, first + 16'd1, whole, 1, 128);
      other = make_fragment(lane + 1, 37, first + 16'd2, 1, 1, 8);

      // X + 1's header and X + 2 in either order, then the rest of X + 1 after the timeout
      if (early) begin
        wait_ns(due - lead - 16.0 - $realtime);
        send(other);
      end
      wait_ns(due - 600.0 - 8.0 - $realtime);
      send_part(flying, 0, 5);
      if (!early) begin
        wait_ns(due - lead - 16.0 - $realtime);
        send(other);
      end
      void'(model.expire(bank, 13, model.ptp_at(opening.last_time) + TIMEOUT, 1'b1));
      wait_ns(due + 250.0 - 8.0 - $realtime);
      send_part(flying, 5, flying.words.size() - 5);
      while (!flying.sent_last) @(posedge bus.core_clk);
      deadline = $realtime + 1000.0;
      while ((flying.deliveries == 0 || other.deliveries == 0) && $realtime < deadline) @(posedge bus.core_clk);
      read_bank_counters(bank, counted_after);
      foreach (counted[i]) counted[i] = counted_after[i] - counted_before[i];

      // X + 1 completes X's packet, or the timeout came first and X + 1 has a record of its own
      merged = opening.record_length == opening.payload.size() + flying.payload.size();
      good = opening.deliveries == 1 && flying.deliveries == 1 && other.deliveries == 1 && !other.record_loss;
      if (merged) begin
        good &= !opening.record_loss && counted[2] == 0;
      end else begin
        good &= opening.record_loss && flying.record_length == flying.payload.size() &&
                flying.record_loss == !whole && (counted[2] == 1 || whole && counted[2] == 0);
      end
      good &= counted[0] == 0 && counted[1] == 0 && counted[3] == 0;
      if (!good) begin
        fail($sformatf("%s: X, X + 1 and X + 2 delivered %0d, %0d and %0d times, X's record %0d bytes with loss %0d, %0d duplicates, %0d over quota, %0d timeouts and %0d lost",
                       name, opening.deliveries, flying.deliveries, other.deliveries, opening.record_length,
                       opening.record_loss, counted[0], counted[1], counted[2], counted[3]));
        model.abandon_tunnel(235 + bank);
      end

      // The model allowed one timeout or none; it takes the counts as read so that later reads stay exact.
      foreach (counted_after[i]) begin
        model.set_counter(bank_counter(bank, (i == 0) ? BANK_DUPLICATE : (i == 1) ? BANK_QUOTA :
                                             (i == 2) ? BANK_TIMEOUT : BANK_LOST), longint'(counted_after[i]));
      end
      note($sformatf("%s: X + 2's trailer sampled %0.1f ns and X + 1's header %0.1f ns before X's trailer plus the timeout, X's record completed %0d ns after that trailer, %s",
                     name, due - other.last_time, due - flying.first_time,
                     opening.completion_time - model.ptp_at(opening.last_time),
                     merged ? "with X + 1" : "X + 1 in a record of its own"));
    endtask

    // Duplicate, timeout, lost, loss and whole counters of one bank.
    task read_timeout_counters(int bank, output bit [31:0] values [5]);
      int items [5] = '{BANK_DUPLICATE, BANK_TIMEOUT, BANK_LOST, BANK_LOSS, BANK_WHOLE};
      foreach (items[i]) read_counter(bank_counter(bank, items[i]), values[i]);
    endtask

    // The opening fragment leaves with loss 1 through the timeout, and the two after it in records of their own,
    // each delivered once, with exactly one timeout and nothing lost or counted twice.
    task timeout_case_checks(string name, int bank, int number, fragment opening, fragment next, fragment other,
                             bit [31:0] counted_before [5], int losses, int wholes);
      bit [31:0] counted_after [5];
      bit [31:0] counted [5];
      realtime deadline;
      wait_lanes();
      deadline = $realtime + 1000.0;
      while (model.pending() && $realtime < deadline) @(posedge bus.core_clk);
      read_timeout_counters(bank, counted_after);
      foreach (counted[i]) counted[i] = counted_after[i] - counted_before[i];
      if (opening.deliveries != 1 || next.deliveries != 1 || other.deliveries != 1) begin
        fail($sformatf("%s: sequences %0d, %0d and %0d delivered %0d, %0d and %0d times", name,
                       opening.sequence_number, next.sequence_number, other.sequence_number, opening.deliveries,
                       next.deliveries, other.deliveries));
        model.abandon_tunnel(model.contexts[bank][number].tunnel);
      end else if (!opening.record_loss || next.record_length != next.payload.size() ||
                   next.record_loss != !next.start_flag || other.record_loss) begin
        fail($sformatf("%s: records of %0d, %0d and %0d bytes with loss %0d, %0d and %0d", name,
                       opening.record_length, next.record_length, other.record_length, opening.record_loss,
                       next.record_loss, other.record_loss));
      end
      if (counted[0] != 0 || counted[1] != 1 || counted[2] != 0 || counted[3] != 32'(losses) ||
          counted[4] != 32'(wholes)) begin
        fail($sformatf("%s: %0d duplicates, %0d timeouts, %0d lost, %0d loss and %0d whole records, expected 0, 1, 0, %0d and %0d",
                       name, counted[0], counted[1], counted[2], counted[3], counted[4], losses, wholes));
      end
    endtask

    // Lanes 4 and 5 feed context 10 of bank 2 at a quota of 16 under a timeout of 1,000 ns. X, a start without an
    // end, commits behind the empty slot X - 1 at E, so that the bitmap still holds X when the bank takes the header
    // of lane 5's X + 1, which then pauses after four payload words. Lane 4's X - 1 retires itself and X, and the
    // timeout completes X with loss 1 while X + 1 is still paused. Lane 4's X + 2, a whole packet, commits away
    // from E after the timeout, and only then does lane 5 send the rest of X + 1. X + 1 may be the fragment at E,
    // so there must be no second timeout: X + 1 (no start flag) leaves in a record of its own with loss 1 and X + 2
    // after it, with one timeout, no duplicate and nothing lost.
    task time_pause_in_fragment_at_e();
      localparam int TIMEOUT = 1000;
      fragment earlier;
      fragment opening;
      fragment flying;
      fragment other;
      bit [31:0] counted_before [5];
      int lanes[$];
      model.current_label = 151;
      set_timeout(TIMEOUT);
      open_tunnel(4, 39, 2, 10, 1, 225, 16);
      map_stream(5, 39, 1'b1, 2, 10);
      lanes = '{4, 5};
      anchor_lanes(lanes, 39, 6000);
      read_timeout_counters(2, counted_before);

      // X waits behind X - 1, and X + 1's header is taken
      opening = make_fragment(4, 39, 6003, 1, 0, 128);
      send(opening);
      while (!opening.sent_last) @(posedge bus.core_clk);
      wait_ns(100.0);
      flying = make_fragment(5, 39, 6004, 0, 1, 128);
      send_part(flying, 0, 5);
      while (!flying.sent_first) @(posedge bus.core_clk);
      wait_ns(100.0);

      // X - 1 empties the bitmap, and the timeout follows
      earlier = make_fragment(4, 39, 6002, 1, 1, 8);
      send(earlier);
      while (!earlier.sent_last) @(posedge bus.core_clk);
      void'(model.expire(2, 10, model.ptp_at(earlier.last_time) + TIMEOUT));

      // X + 2 commits, then X + 1 ends
      wait_ns(earlier.last_time + real'(TIMEOUT) + 150.0 - $realtime);
      other = make_fragment(4, 39, 6005, 1, 1, 8);
      send(other);
      wait_ns(earlier.last_time + real'(TIMEOUT) + 400.0 - $realtime);
      send_part(flying, 5, flying.words.size() - 5);
      timeout_case_checks("pause in the fragment at E", 2, 10, opening, flying, other, counted_before, 2, 2);
      if (earlier.deliveries != 1 || earlier.record_loss) begin
        fail($sformatf("pause in the fragment at E: sequence 6002 delivered %0d times, loss %0d", earlier.deliveries,
                       earlier.record_loss));
      end
      note($sformatf("pause in the fragment at E: X's timeout record completed %0d ns after X - 1's trailer, X + 1's header sampled %0.1f ns before that trailer and its trailer %0.1f ns after it",
                     opening.completion_time - model.ptp_at(earlier.last_time), earlier.last_time - flying.first_time,
                     flying.last_time - earlier.last_time));
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Lane 6 alone feeds context 11 of bank 2 at a quota of 8 under a timeout of 1,000 ns. S, a start without an end,
    // commits and S + 1 never comes. The lane stays idle past the timeout, which completes S with loss 1 and leaves E
    // at S + 1, then sends whole packets S + 2 to S + 21, one every 100 ns. S + 2 commits away from E with the
    // timed-out mark set, so the next visit of the timeout scan skips S + 1 and the stream is delivered: two
    // timeouts, one fragment lost and none over quota.
    task time_lost_at_e_after_timeout();
      localparam int TIMEOUT = 1000;
      fragment opening;
      fragment packets[$];
      bit [31:0] counted_before [4];
      int delivered;
      model.current_label = 152;
      set_timeout(TIMEOUT);
      open_tunnel(6, 39, 2, 11, 1, 226, 8);
      send(make_fragment(6, 39, 7000, 1, 1, 8));
      drain();
      read_bank_counters(2, counted_before);

      opening = make_fragment(6, 39, 7001, 1, 0, 128);
      send(opening);
      while (!opening.sent_last) @(posedge bus.core_clk);
      void'(model.expire(2, 11, model.ptp_at(opening.last_time) + TIMEOUT));
      wait_ns(opening.last_time + real'(TIMEOUT) + 200.0 - $realtime);
      for (int s = 7003; s <= 7022; s++) begin
        packets.push_back(make_fragment(6, 39, s, 1, 1, 8));
        send(packets[$]);
        wait_ns(100.0);
      end
      wait_records(2000.0);

      delivered = 0;
      foreach (packets[i]) if (packets[i].deliveries == 1) delivered++;
      note($sformatf("lost at E after a timeout: %0d of %0d packets delivered, S + 2 completed %0d ns after its trailer",
                     delivered, packets.size(), packets[0].completion_time - model.ptp_at(packets[0].last_time)));
      if (delivered != packets.size() || opening.deliveries != 1 || !opening.record_loss) begin
        fail($sformatf("lost at E after a timeout: %0d of %0d packets delivered, S delivered %0d times with loss %0d",
                       delivered, packets.size(), opening.deliveries, opening.record_loss));
        give_up_context(2, 11);
      end
      check_bank_counters("lost at E after a timeout", 2, counted_before, '{0, 0, 2, 1});
      set_timeout(int'(DEFAULT_TIMEOUT_NS));
    endtask

    // Contexts that the other cases leave alone, each with a slot or rule of its own. In bank 0, context 7 is
    // mapped but never set up, so its fragment is a generation drop. Context 16 carries slot 31 and context 9
    // slot 36. Context 11 takes slot 27 ahead of slot 26 and then times out. The quotas fill bank 0 to exactly
    // 256 segments, which keeps the segment probe from adding contexts of its own there.
    task spare_contexts();
      fragment_queue list;
      model.current_label = 144;
      if (model.contexts[0][7].enabled) fail("bench: bank 0 context 7 is already set up");

      // map to a context never set up
      map_stream(1, 40, 1'b1, 0, 7);
      send(make_fragment(1, 40, 0, 1, 1, 40));
      drain();
      map_stream(1, 40, 1'b0, 0, 7);

      // slots 31 and 36
      open_tunnel(1, 41, 0, 16, 0, 230, 50);
      send_list(make_packet(1, 41, 29, 2 * 128 + 60));
      open_tunnel(1, 44, 0, 9, 0, 233, 47);
      send(make_fragment(1, 44, 36, 1, 1, 50));
      drain();

      // slot 27 before slot 26
      open_tunnel(1, 42, 0, 11, 0, 231, 47);
      send(make_fragment(1, 42, 25, 1, 1, 40));
      list = make_packet(1, 42, 26, 2 * 128 + 60);
      send(list[1]);
      send(list[0]);
      send(list[2]);
      drain();

      // timeout in bank 0
      set_timeout(600);
      list = make_packet(1, 42, 29, 2 * 128 + 50);
      send(list[0]);
      send(list[2]);
      wait_lane(1);
      void'(model.expire(0, 11, model.ptp_at(list[0].last_time) + 600));
      drain();
      send(list[1]);
      drain();
      set_timeout(int'(DEFAULT_TIMEOUT_NS));

      // bank 2 context 14
      open_tunnel(1, 45, 2, 14, 0, 234, 16);
      send_list(make_packet(1, 45, 0, 128 + 40));
      drain();
    endtask

    task run_time();
      note("ptp_time across 2^32 boundaries");
      time_wrap();
      note("the largest timeout with time running fast");
      time_long_hold();
      note("a timed-out context after an idle jump of ptp_time");
      time_timeout_after_jump();
      note("a predecessor after the timeout");
      time_late_predecessor();
      note("a timeout with a fragment in flight");
      time_timeout_in_flight();
      note("a timeout with a fragment in flight, overtaken by another lane's commit");
      time_timeout_overtaken();
      note("a first timeout with the fragment at E in flight after a later fragment has committed");
      time_timeout_after_later_commit();
      note("a timeout while the lane pauses inside the fragment at E");
      time_pause_in_fragment_at_e();
      note("a fragment at E lost for good, then a stream after the timeout");
      time_lost_at_e_after_timeout();
      note("contexts left idle by the other cases");
      spare_contexts();
      note("new packets whose headers reach the bank around a timeout");
      time_timeout_header_times();
      note("the same timeouts in every bank");
      time_timeout_banks();
    endtask

    task run_one_bank();
      open_workload_tunnels(1'b1);
      note("a lane reset with eight open streams under load");
      one_bank_eight_open_streams();
      workload_traffic(1000.0);
      note("runs of one-beat packets");
      one_bank_short_packets();
      note("blank frames at full rate");
      one_bank_blank_frames();
      note("a jump of 5,000 under load");
      one_bank_jump();
      workload_report();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Bank ingress rate: short fragments from every lane into one bank

    // largest capture delay while the bank keeps up
    realtime capture_bound = 32.0;

    // Lane clock arrangements of the rate run. Each gives every lane's period, the time from the start of the
    // first burst to the lane's next rising edge, and the time from the last core edge to that start. The first is
    // the arrangement of the write buffer report, in which lanes 0 to 7 first rise at 3.129, 2.938, 3.185, 0.595,
    // 3.357, 0.438, 3.108 and 1.026 ns and the core at 0.220 ns, all at their nominal periods, and the burst
    // starts at 5,001.234 ns. The others spread the lanes over the period with offsets of up to 100 ppm.
    localparam int ARRANGEMENTS = 3;

    function real wrap(real value, real period);
      return value - period * $floor(value / period);
    endfunction

    function string arrangement_name(int index);
      case (index)
        0: return "report";
        1: return "spread";
        default: return "skewed";
      endcase
    endfunction

    function void arrangement(int index, output real period [LANES], output real first_edge [LANES],
                              output real core_offset);
      real report_edge [LANES] = '{3.129, 2.938, 3.185, 0.595, 3.357, 0.438, 3.108, 1.026};
      int spread_ppm [LANES] = '{100, -100, 60, -60, 30, -30, 80, -80};
      real skewed_edge [LANES] = '{0.05, 0.30, 2.00, 2.20, 1.10, 3.05, 3.40, 0.70};
      int skewed_ppm [LANES] = '{-90, 40, 100, -60, 10, -30, 70, -100};
      for (int n = 0; n < LANES; n++) begin
        case (index)
          0: begin
            period[n] = 4.0;
            first_edge[n] = wrap(report_edge[n] - 5001.234, 4.0);
          end
          1: begin
            period[n] = 4.0 * (1.0 + real'(spread_ppm[n]) * 1.0e-6);
            first_edge[n] = 0.25 + 0.5 * real'((3 * n) % 8);
          end
          default: begin
            period[n] = 4.0 * (1.0 + real'(skewed_ppm[n]) * 1.0e-6);
            first_edge[n] = skewed_edge[n];
          end
        endcase
      end
      case (index)
        0: core_offset = wrap(5001.234 - 0.220, core_period);
        1: core_offset = 0.10;
        default: core_offset = 0.45;
      endcase
    endfunction

    // A clock stops only at the end of its period, so the clocks are started again only once every one has stopped.
    task restart_lanes(real period [LANES], real first_edge [LANES], realtime burst, realtime start);
      for (int n = 0; n < LANES; n++) begin
        bus.lane_period[n] = period[n];
        bus.lane_restart_delay[n] = wrap(burst + first_edge[n] - start - period[n] / 2.0, period[n]);
      end
      bus.lane_clock_run = '1;
      repeat (8) @(posedge bus.lane_clk[0]);
      bus.lane_rst_n = '1;
      repeat (4) @(posedge bus.lane_clk[0]);
      lane_pause = '0;
    endtask

    // Puts the lane clocks into an arrangement, with every lane reset, and gives the start of its first burst.
    task arrange_lanes(int index, output realtime burst);
      real period [LANES];
      real first_edge [LANES];
      real core_offset;
      realtime start;
      arrangement(index, period, first_edge, core_offset);
      lanes_down();
      wait_ns(10.0);
      @(posedge bus.core_clk);
      start = $realtime;
      burst = start + core_period * $floor(120.0 / core_period) + core_offset;
      restart_lanes(period, first_edge, burst, start);
    endtask

    // Every lane back on 4.000 ns and in step with the others.
    task lanes_in_step();
      real period [LANES];
      real first_edge [LANES];
      lanes_down();
      wait_ns(10.0);
      @(posedge bus.core_clk);
      foreach (period[n]) begin
        period[n] = 4.0;
        first_edge[n] = 0.0;
      end
      restart_lanes(period, first_edge, $realtime + 2.0, $realtime);
    endtask

    // Fragments of one length, back to back on the given lanes. Each lane feeds its own context on its first
    // stream, or, when shared, the lanes take turns in sequence order on one stream of one context. In the swapped
    // round of a shared case the first two lanes trade sequence numbers. A lane is kept at most two fragments ahead
    // of its driver, so that the model's segment counts stay near the bank's. A case with a start time hands its
    // first fragments to the lanes then.
    fragment rate_sent [LANES][$];

    task rate_case(string name, int lanes[$], int length, int per_lane, bit shared, int stream, bit [15:0] first,
                   int swapped_round = -1, bit [LANES-1:0] pairs_swapped = '0, bit judged = 1'b1,
                   realtime start = 0.0, bit figures = 1'b0, int bank = 0);
      int next [LANES];
      int words;
      int beats;
      int turn;
      bit busy;
      longint overflows;
      words = 2 + (length + 7) / 8;
      beats = 1 + (length + 15) / 16;
      foreach (lanes[i]) begin
        rate_sent[lanes[i]].delete();
        for (int k = 0; k < per_lane; k++) begin
          if (shared) begin
            turn = k == swapped_round && i < 2 ? 1 - i : i;
            rate_sent[lanes[i]].push_back(make_fragment(lanes[i], stream, first + 16'(k * lanes.size() + turn), 1,
                                                        1, length));
          end else begin
            rate_sent[lanes[i]].push_back(make_fragment(lanes[i], lane_stream_a[lanes[i]],
                                                        lane_next_a[lanes[i]] + 16'(pairs_swapped[lanes[i]] ? k ^ 1 : k),
                                                        1, 1, length));
          end
        end
        if (!shared) lane_next_a[lanes[i]] += 16'(per_lane);
        next[lanes[i]] = 0;
      end

      if (start > $realtime) #(start - $realtime);
      window_start = $realtime;
      window_end = 1.0e12;
      window_beats = 0;
      window_cycles = 0;
      do begin
        busy = 1'b0;
        foreach (lanes[i]) begin
          if (next[lanes[i]] < per_lane && lane_queue[lanes[i]].size() < words) begin
            send(rate_sent[lanes[i]][next[lanes[i]]]);
            next[lanes[i]]++;
          end
          if (next[lanes[i]] < per_lane) busy = 1'b1;
        end
        if (busy) @(posedge bus.core_clk);
      end while (busy);

      rate_settle(name, bank, overflows);
      rate_judged = judged;
      rate_report(name, lanes, words, beats, figures ? overflows : -1);
      rate_judged = 1'b1;
    endtask

    // The overflow and drop counters are read once the output is quiet, and only then the rest is drained. A lane
    // that lost words leaves the model expecting records that never come, so the core is reset instead and the
    // next case starts from scratch.
    int rate_setup;

    task rate_settle(string name, int bank, output longint overflows);
      realtime deadline;
      int errors_before;
      wait_lanes();
      deadline = $realtime + 2000.0;
      while (model.pending() && $realtime < deadline) @(posedge bus.core_clk);
      window_end = $realtime;
      errors_before = error_count;
      rate_counters(name, bank, 1'b1, overflows);
      if (!model.pending() && error_count == errors_before) begin
        drain();
        return;
      end
      note($sformatf("%s: %0d fragments lost or held, core reset before the next case", name,
                     model.required_records));
      model.abandon();
      registers_reset();
      rate_setup = 0;
    endtask

    // Reads each lane's overflow counter and the bank's drop counters, every one of which must stay 0 in a judged
    // case, and gives the overflows of all lanes. The model takes the value read, so the counters at the end of
    // the run are checked against the same values.
    task rate_counters(string name, int bank, bit judged, output longint overflows);
      expected_reply reply[$];
      int index[$];
      string what[$];
      expected_reply last;
      for (int n = 0; n < LANES; n++) begin
        index.push_back(lane_counter(n, LANE_OVERFLOW));
        what.push_back($sformatf("lane %0d overflowed its CDC RAM", n));
      end
      index.push_back(bank_counter(bank, BANK_LOSS));
      what.push_back($sformatf("bank %0d sent packet records with loss", bank));
      index.push_back(bank_counter(bank, BANK_DUPLICATE));
      what.push_back($sformatf("bank %0d dropped fragments as duplicates", bank));
      index.push_back(bank_counter(bank, BANK_GENERATION));
      what.push_back($sformatf("bank %0d dropped fragments by generation", bank));
      index.push_back(bank_counter(bank, BANK_QUOTA));
      what.push_back($sformatf("bank %0d dropped fragments over quota", bank));
      index.push_back(bank_counter(bank, BANK_NO_SEGMENT));
      what.push_back($sformatf("bank %0d found no free segment", bank));
      index.push_back(bank_counter(bank, BANK_LOST));
      what.push_back($sformatf("bank %0d declared fragments lost", bank));
      foreach (index[i]) begin
        model.widen(index[i], 32'h7FFF_FFFF);
        command('{command_word(OP_COUNTER_READ, next_tag(), 16'(index[i]))}, last);
        reply.push_back(last);
      end
      wait_reply(last);
      overflows = 0;
      foreach (reply[i]) begin
        if (reply[i] == null) continue;
        model.set_counter(index[i], longint'(reply[i].actual));
        if (i < LANES) overflows += longint'(reply[i].actual);
        if (reply[i].actual != 0) begin
          if (judged) fail($sformatf("%s: %s (counter %0d reads %0d)", name, what[i], index[i], reply[i].actual));
          else note($sformatf("%s: %s (counter %0d reads %0d)", name, what[i], index[i], reply[i].actual));
        end
      end
    endtask

    // The rate is taken at the decoders, from the capture times: a decoder takes a header only as fast as the
    // bank takes its lane's beats. Each lane gives the beats of its delivered fragments after its fifth delivered
    // one, over the time between their capture times, and the lanes add up. The capture delay of every fragment
    // is held to the bound. A case run for what it provokes rather than for its rate is not held to the bound or
    // the rate, and a watched case, which may lose fragments, not to delivery either. Given the lanes' overflows,
    // the report prints them and the lost fragments too, each on a line of its own.
    bit rate_judged = 1'b1;
    bit rate_watched = 1'b0;

    task rate_report(string name, int lanes[$], int words, int beats, longint overflows = -1);
      string verdict;
      real accepted;
      real offered;
      longint delay;
      longint worst;
      int late;
      int missing;
      int idle;
      int count;
      worst = 0;
      late = 0;
      missing = 0;
      idle = 0;
      count = 0;
      accepted = 0.0;
      offered = 0.0;
      foreach (lanes[i]) begin
        fragment list[$];
        int first;
        int last;
        int taken;
        list = rate_sent[lanes[i]];
        first = -1;
        last = -1;
        taken = 0;
        count += list.size();
        foreach (list[k]) begin
          if (k != 0 && list[k].first_time - list[k - 1].last_time > 1.5 * bus.lane_period[lanes[i]]) idle++;
          if (list[k].deliveries != 1) begin
            missing++;
          end else begin
            delay = list[k].capture_time - model.ptp_at(list[k].first_time);
            if (delay > worst) worst = delay;
            if (real'(delay) > capture_bound) late++;
            if (first >= 0) taken++;
            if (k >= (list.size() > 8 ? 4 : 1) && first < 0) first = k;
            last = k;
          end
        end
        if (first >= 0 && last > first && list[last].capture_time > list[first].capture_time) begin
          accepted += real'(taken * beats) / (real'(list[last].capture_time - list[first].capture_time) / core_period);
        end
        offered += real'(beats) / (real'(words) * bus.lane_period[lanes[i]] / core_period);
      end

      verdict = "";
      if (rate_watched) verdict = ", not judged";
      else if (!rate_judged) verdict = ", rate and delay not judged";
      note($sformatf("%s: %0d fragments, %0d not delivered, %0d late, %0.3f beats a cycle offered, %0.3f taken%s",
                     name, count, missing, late, offered, accepted, verdict));
      note($sformatf("%s: output %0.3f beats a cycle until the last record", name,
                     real'(window_beats) / real'(window_cycles)));
      if (overflows >= 0) $display("FIGURE bank_ingress_offered_beats_per_cycle_%s %0.3f", name, offered);
      $display("FIGURE bank_ingress_beats_per_cycle_%s %0.3f", name, accepted);
      $display("FIGURE capture_delay_max_ns_%s %0d", name, worst);
      if (overflows >= 0) begin
        $display("FIGURE lane_overflows_%s %0d", name, overflows);
        $display("FIGURE fragments_lost_%s %0d", name, missing);
      end
      if (idle != 0) fail($sformatf("bench: %s: %0d fragments did not follow the one before on their lane", name,
                                    idle));
      if (missing != 0 && !rate_watched) begin
        fail($sformatf("%s: %0d of %0d fragments were not delivered exactly once", name, missing, count));
      end
      if (late != 0 && rate_judged && !rate_watched) begin
        fail($sformatf("%s: %0d of %0d headers taken more than %0.0f ns after the lane sampled them, up to %0d ns",
                       name, late, count, capture_bound, worst));
      end
      if (accepted < 0.96 * offered && rate_judged && !rate_watched) begin
        fail($sformatf("%s: the bank took %0.3f beats a cycle of the %0.3f offered", name, accepted, offered));
      end
    endtask

    // Eight contexts of bank 0, one for each lane, fill the bank: context 0 with a quota of 64 for the shared case
    // and the others with 27. No context has more fragments between the bench and the merger than its quota less
    // one, because the model frees a segment only when it sees the record, so fragments held back in a CDC RAM
    // count against the quota in the model but not in the bank.
    task rate_tunnels();
      if (rate_setup == 1) return;
      for (int n = 0; n < LANES; n++) begin
        lane_stream_a[n] = 5 + n;
        lane_next_a[n] = 16'(1000 * n);
        open_tunnel(n, lane_stream_a[n], 0, n, 1, 300 + n, n == 0 ? 64 : 27);
      end
      for (int n = 0; n < LANES; n++) map_stream(n, 20, 1'b1, 0, 0);
      rate_setup = 1;
    endtask

    // The contexts of the cases with the lane clocks apart: eight of bank 0 at a quota of 32, one for each lane.
    task rate_apart_tunnels();
      if (rate_setup == 2) return;
      for (int n = 0; n < LANES; n++) begin
        lane_stream_a[n] = 5 + n;
        lane_next_a[n] = 16'(1000 * n);
        open_tunnel(n, lane_stream_a[n], 0, n, 1, 300 + n, 32);
      end
      rate_setup = 2;
    endtask

    // Frees the contexts of the rate cases with a core reset. This is a task of its own, because in run_rate the
    // simulator kept the value of the setup state from the task's start across the calls that changed it.
    task rate_reset();
      if (rate_setup == 0) return;
      registers_reset();
      rate_setup = 0;
    endtask

    // One context of bank 1, at a quota of 64, fed one-word fragments from stream 21 of eight lanes in turn, in
    // sequence order, with the lane clocks apart. The fragments reach the bank out of order, so the retire scan is
    // the limit, and the lanes can overflow. The bench only watches the records: each must be a fragment sent,
    // whole and once. Once the output is quiet, a flush retires what waits behind lost fragments, and the core is
    // reset, since the model does not follow the context.
    task rate_one_context_apart(string name, int per_lane);
      int every[$];
      int next [LANES];
      bit busy;
      longint overflows;
      realtime deadline;
      int delivered;
      int seen;
      for (int n = 0; n < LANES; n++) every.push_back(n);
      open_tunnel(0, 21, 1, 0, 1, 310, 64);
      for (int n = 1; n < LANES; n++) map_stream(n, 21, 1'b1, 1, 0);
      anchor_lanes(every, 21, 16'h9000);
      model.watched_tunnel = 310;
      foreach (every[n]) begin
        rate_sent[n].delete();
        for (int k = 0; k < per_lane; k++) begin
          rate_sent[n].push_back(make_fragment(n, 21, 16'h9008 + 16'(8 * k + n), 1, 1, 8));
          model.watched[int'(rate_sent[n][k].sequence_number)] = rate_sent[n][k];
        end
        next[n] = 0;
      end

      window_start = $realtime;
      window_end = 1.0e12;
      window_beats = 0;
      window_cycles = 0;
      do begin
        busy = 1'b0;
        foreach (every[n]) begin
          if (next[n] < per_lane && lane_queue[n].size() < 3) begin
            enqueue(rate_sent[n][next[n]]);
            next[n]++;
          end
          if (next[n] < per_lane) busy = 1'b1;
        end
        if (busy) @(posedge bus.core_clk);
      end while (busy);
      wait_lanes();
      window_end = $realtime;
      delivered = 0;
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) context_command(OP_CTX_FLUSH, 1, 0);
        deadline = $realtime + 4000.0;
        do begin
          seen = delivered;
          wait_ns(200.0);
          delivered = 0;
          foreach (every[n]) foreach (rate_sent[n][k]) delivered += rate_sent[n][k].deliveries;
        end while (delivered != seen && $realtime < deadline);
      end

      rate_counters(name, 1, 1'b0, overflows);
      rate_watched = 1'b1;
      rate_report(name, every, 3, 2, overflows);
      rate_watched = 1'b0;
      model.watched_tunnel = -1;
      model.watched.delete();
      rate_reset();
    endtask

    // The 8-byte case on eight contexts of bank 2 at a quota of 32, one for each lane. The capture bound holds only
    // while the bank's crossbar port serves the lanes in turn, and no other case loads that port from every lane at
    // once. The lanes' own streams are kept for the cases on bank 0.
    task rate_own_contexts_bank2(string name, int per_lane, realtime start);
      int every[$];
      int streams [LANES];
      bit [15:0] next [LANES];
      for (int n = 0; n < LANES; n++) every.push_back(n);
      streams = lane_stream_a;
      next = lane_next_a;
      for (int n = 0; n < LANES; n++) begin
        if (!model.contexts[2][n].enabled) open_tunnel(n, 22, 2, n, 1, 320 + n, 32);
        lane_stream_a[n] = 22;
        lane_next_a[n] = 16'(2000 + 1000 * n);
      end
      rate_case(name, every, 8, per_lane, 1'b0, 0, 16'd0, -1, '0, 1'b1, start, 1'b1, 2);
      lane_stream_a = streams;
      lane_next_a = next;
    endtask

    // The in-order shared case on bank 1, from stream 21 of every lane. The bank-0 cases cannot show a bank 1 that
    // leaves its commits at E to the retire scan.
    task rate_one_context_bank1();
      int every[$];
      for (int n = 0; n < LANES; n++) every.push_back(n);
      if (!model.contexts[1][0].enabled) begin
        open_tunnel(0, 21, 1, 0, 1, 310, 64);
        for (int n = 1; n < LANES; n++) map_stream(n, 21, 1'b1, 1, 0);
      end
      anchor_lanes(every, 21, 16'h9000);
      rate_case("8byte_one_context_bank1", every, 8, 7, 1'b1, 21, 16'h9008);
    endtask

    // One-word fragments from all eight lanes while the output takes a beat in only the given percent of cycles, so
    // that bank 0's completion queue stays full and the retire scan and the retires at commit both wait for room.
    // Each entry that the merger frees must go to only one of them, and the records still waiting in the queue must
    // come out unchanged. With reversed set, lanes 4 to 7 reverse each pair of sequence numbers, which keeps the
    // scan pushing. Every lane first jumps to a new E, which its context takes as an anchor because it holds
    // nothing, so that one pair of each lane falls on slots 1 and 0 in that order. The commit for slot 0 then
    // retires at once with slot 1 already full, often while it waits behind a stalled commit, and slot 1 must still
    // go to the scan. Twelve or thirteen fragments a lane stay within a lane's CDC RAM while the bank holds them
    // back.
    bit output_held;

    task rate_held_output(string name, bit reversed, int percent);
      longint overflows;
      fragment lane_list [LANES][$];
      fragment sent[$];
      int missing;
      int swapped;
      int offset;
      bit busy;
      bit [15:0] base;
      realtime deadline;
      random_source draw;

      rate_tunnels();
      for (int n = 0; n < LANES; n++) begin
        if (n < 4 || !reversed) begin
          swapped = 3 + n;
          base = ((lane_next_a[n] + 16'(127 + swapped)) & ~16'd63) - 16'(swapped);
          for (int k = 0; k < 12; k++) begin
            offset = k == swapped ? k + 1 : k == swapped + 1 ? k - 1 : k;
            lane_list[n].push_back(make_fragment(n, lane_stream_a[n], base + 16'(offset), 1, 1, 8));
          end
        end else begin
          swapped = 1 + 2 * (n - 2);
          base = ((lane_next_a[n] + 16'(127 + swapped)) & ~16'd63) - 16'(swapped);
          lane_list[n].push_back(make_fragment(n, lane_stream_a[n], base, 1, 1, 8));
          for (int k = 0; k < 12; k++) begin
            lane_list[n].push_back(make_fragment(n, lane_stream_a[n], base + 16'(1 + (k ^ 1)), 1, 1, 8));
          end
        end
        lane_next_a[n] = base + 16'(lane_list[n].size());
        foreach (lane_list[n][k]) sent.push_back(lane_list[n][k]);
      end

      // output throttle
      draw = new(64'(seed) * 64'd41 + 64'(percent));
      output_held = 1'b1;
      fork
        begin
          while (output_held) begin
            @(posedge bus.core_clk);
            bus.m_axis_tready <= draw.chance(percent);
          end
          bus.m_axis_tready <= 1'b1;
        end
      join_none

      // lanes at full rate
      do begin
        busy = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          if (lane_list[n].size() != 0 && lane_queue[n].size() < 3) send(lane_list[n].pop_front());
          if (lane_list[n].size() != 0) busy = 1'b1;
        end
        if (busy) @(posedge bus.core_clk);
      end while (busy);
      deadline = $realtime + 2000.0;
      while (model.required_records > 8 && $realtime < deadline) @(posedge bus.core_clk);
      output_held = 1'b0;

      rate_settle(name, 0, overflows);
      missing = 0;
      foreach (sent[i]) if (sent[i].deliveries != 1) missing++;
      note($sformatf("%s: %0d fragments, %0d not delivered", name, sent.size(), missing));
      if (missing != 0) begin
        fail($sformatf("%s: %0d of %0d fragments were not delivered exactly once", name, missing, sent.size()));
      end
    endtask

    // Seven lanes send 24-byte fragments while context 1 is flushed with one fragment at the far end of its window,
    // so that the close steps through 63 empty slots. Only headers of context 1 wait for a close, so the other lanes
    // must keep the capture bound. Each payload beat carries 1 in the bits where a header beat holds its context,
    // and the lanes start a word apart, so that such a beat reaches the bank every few cycles. Lane 0's context
    // holds nothing, since the shared cases took it to another E, and lane 0's stream jumps beyond its window, so
    // that it anchors again on the first fragment. The close counts 63 lost fragments, which the other rate cases
    // would take for a fault, so this case runs last.
    task rate_flush_under_traffic();
      fragment lane_list [LANES][$];
      fragment sent[$];
      int missing;
      int late;
      longint delay;
      longint worst;
      bit busy;
      bit flushing;

      rate_tunnels();
      lane_next_a[0] = model.contexts[0][0].expected + 16'd100;
      send(make_fragment(1, lane_stream_a[1], lane_next_a[1] + 16'd63, 1, 1, 8));
      lane_next_a[1] += 16'd64;
      wait_lanes();
      for (int n = 0; n < LANES; n++) begin
        if (n == 1) continue;
        for (int k = 0; k < 10; k++) begin
          lane_list[n].push_back(make_fragment(n, lane_stream_a[n], lane_next_a[n] + 16'(k), 1, 1, 24));
          lane_list[n][k].payload[4] = 8'd1;
          lane_list[n][k].build();
          sent.push_back(lane_list[n][k]);
        end
        lane_next_a[n] += 16'd10;
        enqueue_gap(n, n % 5);
      end

      // flush once the lanes are under way
      flushing = 1'b0;
      do begin
        busy = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          if (lane_list[n].size() != 0 && lane_queue[n].size() < 5) send(lane_list[n].pop_front());
          if (lane_list[n].size() != 0) busy = 1'b1;
        end
        if (!flushing && lane_list[2].size() == 7) begin
          flushing = 1'b1;
          fork
            context_command(OP_CTX_FLUSH, 0, 1);
          join_none
        end
        if (busy) @(posedge bus.core_clk);
      end while (busy);
      drain();

      missing = 0;
      late = 0;
      worst = 0;
      foreach (sent[i]) begin
        if (sent[i].deliveries != 1) begin
          missing++;
        end else begin
          delay = sent[i].capture_time - model.ptp_at(sent[i].first_time);
          if (delay > worst) worst = delay;
          if (real'(delay) > capture_bound) late++;
        end
      end
      note($sformatf("flush under traffic: %0d fragments, %0d not delivered, %0d late, up to %0d ns", sent.size(),
                     missing, late, worst));
      if (missing != 0) begin
        fail($sformatf("flush under traffic: %0d of %0d fragments were not delivered exactly once", missing,
                       sent.size()));
      end
      if (late != 0) begin
        fail($sformatf("flush under traffic: %0d of %0d headers taken more than %0.0f ns after the lane sampled them",
                       late, sent.size(), capture_bound));
      end
    endtask

    // The rate cases run in each arrangement of the lane clocks, the first of them from the arrangement's burst.
    // The cases that check the retire at commit and the wait for slot E follow with the lanes in step, because
    // they are held to the rate only when the shared context's fragments reach the bank in sequence order.
    //
    // The long cases cost far more CPU than the six runs have to spare, so by default the arrangements run short
    // bursts: eight lanes of 100 one-word fragments in every arrangement, and in the first one 26 fragments of 24
    // bytes and the pairs reversed. A bank that falls behind still misses the capture bound there. With +rate_long
    // every case runs in every arrangement, with 600 one-word or shared fragments a lane and 360 of 24 bytes, so
    // that such a bank also overflows its lanes, and the shared context runs too. The second arrangement's
    // one-word case runs on bank 2, so that the rate is held in a second bank.
    task run_rate();
      int every[$];
      string name;
      realtime burst;
      bit long_run;
      for (int n = 0; n < LANES; n++) every.push_back(n);
      long_run = $test$plusargs("rate_long");
      note($sformatf("rate cases with the lane clocks apart: %s", long_run ? "long" : "short"));

      // The model's own capture check is widened, so that a bank that falls behind gives one message a case
      // instead of one a record.
      model.capture_slack = 4000.0;

      for (int index = 0; index < ARRANGEMENTS; index++) begin
        name = arrangement_name(index);
        note($sformatf("lane clocks apart, arrangement %s: eight lanes of one-word fragments into bank %0d", name,
                       (index == 1) ? 2 : 0));
        model.current_label = 180;
        rate_apart_tunnels();
        arrange_lanes(index, burst);
        if (index == 1) begin
          rate_own_contexts_bank2({"8byte_bank2_", name}, long_run ? 600 : 100, burst);
        end else begin
          rate_case({"8byte_", name}, every, 8, long_run ? 600 : 100, 1'b0, 0, 16'd0, -1, '0, 1'b1, burst, 1'b1);
        end
        if (long_run || index == 0) begin
          note($sformatf("arrangement %s: eight lanes of 24-byte fragments into bank 0", name));
          model.current_label = 181;
          rate_apart_tunnels();
          rate_case({"24byte_", name}, every, 24, long_run ? 360 : 26, 1'b0, 0, 16'd0, -1, '0, 1'b1, 0.0, 1'b1);

          // Lanes 4 to 7 send each pair of sequence numbers in reverse, so their contexts retire through the retire
          // scan while lanes 0 to 3 retire at commit, and the two push completion entries in the same cycles. Out of
          // order at full lane rate the scan is the limit (plan, Data flow and rates), so the case checks delivery
          // and the counters but not the rate or the capture bound.
          note($sformatf("arrangement %s: eight lanes of one-word fragments, lanes 4 to 7 with each pair reversed",
                         name));
          model.current_label = 184;
          rate_apart_tunnels();
          rate_case({"8byte_pairs_reversed_", name}, every, 8, 12, 1'b0, 0, 16'd0, -1, 8'hF0, 1'b0, 0.0, 1'b1);
        end
        if (long_run) begin
          note($sformatf("arrangement %s: one context of bank 1 fed one-word fragments by eight lanes in turn", name));
          model.current_label = 182;
          rate_apart_tunnels();
          rate_one_context_apart({"8byte_one_context_", name}, 600);
        end
      end
      rate_reset();
      lanes_in_step();

      note("eight lanes of one-word fragments with the output held back, lanes 4 to 7 with each pair reversed");
      model.current_label = 185;
      rate_held_output("8byte_held_output_pairs_reversed", 1'b1, 25);

      // The slot 0 commits above wait behind stalled commits for as many cycles as the output takes to free an
      // entry, so two more rounds in order, with other draws of the output, give them more waits of each length.
      note("eight lanes of one-word fragments with the output held back, in order");
      model.current_label = 186;
      rate_held_output("8byte_held_output_25", 1'b0, 25);
      rate_held_output("8byte_held_output_30", 1'b0, 30);

      // Eight lanes keep about 35 fragments of one context between the bench and the merger, so context 0 has the
      // largest quota.
      note("one context fed one-word fragments by eight lanes in turn, lanes in step");
      model.current_label = 182;
      rate_tunnels();
      anchor_lanes(every, 20, 16'h8000);
      rate_case("8byte_one_context", every, 8, 7, 1'b1, 20, 16'h8008);

      // Lane 0 carries 8i + 1 and lane 1 carries 8i in the second round, so the commit at E retires with slot E + 1
      // already full. From there every commit lands away from E, and unless the retire scan gets the context
      // between the lanes' beats nothing retires until the lanes stop, and the 96 fragments run into the quota
      // of 64.
      note("one context fed one-word fragments by eight lanes in turn, lanes 0 and 1 swapped in one round");
      model.current_label = 183;
      rate_tunnels();
      anchor_lanes(every, 20, 16'h8040);
      rate_case("8byte_one_context_swapped", every, 8, 12, 1'b1, 20, 16'h8048, 1);

      note("one context of bank 1 fed one-word fragments by eight lanes in turn");
      model.current_label = 189;
      rate_one_context_bank1();

      note("context 1 flushed while seven lanes send 24-byte fragments");
      model.current_label = 188;
      rate_flush_under_traffic();
      model.capture_slack = 500.0;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Checks at the end of every run

    // Reads a counter that the rules leave within a range, checks it against the range, and takes its value.
    task settle_counter(int index, output bit [31:0] value);
      read_counter(index, value);
      model.set_counter(index, longint'(value));
    endtask

    // Every bank gets contexts whose quotas add up to exactly 256 segments: the run's own contexts, flushed if
    // they hold anything, and new ones for the rest. Each context takes one packet alone, which anchors it, then
    // quota - 1 packets out of order and then the one it needs next, so that all 256 segments of every bank are
    // held at once and a lost segment shows as a fragment that finds the free list empty. A context whose quota
    // is larger than the window first holds the rest in an open packet of full fragments, and one whose quota
    // is twice the window or more is disabled instead.

    task segment_probe();
      int probe_bank[$];
      int probe_context[$];
      int probe_quota[$];
      int probe_lane[$];
      int probe_stream[$];
      int probe_open[$];
      bit [15:0] probe_first[$];
      fragment needed[$];
      int load [LANES];
      int bank_load [LANES];
      int streams_used [LANES];
      int total [BANKS];
      int lane;
      int quota;
      int longest;
      int waiting;
      bit [15:0] open_flush[$];
      context_state state;
      model.current_label = 150;
      foreach (streams_used[n]) streams_used[n] = 0;
      foreach (load[n]) load[n] = 0;

      // Each bank gets at most one context a lane that takes packets one at a time, so that its needed packets can
      // all arrive at once: its largest contexts, and new ones for the rest of the 256 on the lanes left. Its
      // smaller contexts beyond those hold their whole quota in one open packet of full fragments instead, and
      // are flushed at the end. That costs lane time but spares each of them a disable with its scan of the map.
      for (int b = 0; b < BANKS; b++) begin
        int kept[$];
        int held_open[$];
        int smallest;
        int fresh;
        int rest;
        int excess;
        foreach (bank_load[n]) bank_load[n] = 0;
        total[b] = 0;
        for (int number = 0; number < CONTEXTS; number++) begin
          if (!model.contexts[b][number].enabled) continue;
          if (model.contexts[b][number].quota >= 2 * WINDOW) begin
            issue('{command_word(OP_CTX_DISABLE, next_tag(), context_argument(b, number))});
          end else begin
            kept.push_back(number);
            total[b] += model.contexts[b][number].quota;
          end
        end
        while (kept.size() > LANES) begin
          smallest = 0;
          foreach (kept[k]) begin
            if (model.contexts[b][kept[k]].quota < model.contexts[b][kept[smallest]].quota) smallest = k;
          end
          if (model.contexts[b][kept[smallest]].quota < WINDOW) begin
            held_open.push_back(kept[smallest]);
          end else begin
            issue('{command_word(OP_CTX_DISABLE, next_tag(), context_argument(b, kept[smallest]))});
            total[b] -= model.contexts[b][kept[smallest]].quota;
          end
          kept.delete(smallest);
        end

        // New contexts for the rest: on every lane left, so that the bank's packets spread over all lanes, and
        // held in open packets for what those lanes cannot take.
        rest = SEGMENTS - total[b];
        fresh = 0;
        if (rest > WINDOW * (LANES - kept.size())) begin
          excess = rest - WINDOW * (LANES - kept.size());
          fresh = (excess + 15) / 16;
        end
        for (int number = 0; fresh > 0 && number < CONTEXTS; number++) begin
          if (model.contexts[b][number].enabled) continue;
          quota = (excess + fresh - 1) / fresh;
          issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(b, number)),
                  setup_argument(1, 400 + 32 * b + number, quota)});
          held_open.push_back(number);
          total[b] += quota;
          rest -= quota;
          excess -= quota;
          fresh--;
        end
        fresh = LANES - kept.size();
        if (fresh > rest) fresh = rest;
        for (int number = 0; fresh > 0 && number < CONTEXTS; number++) begin
          if (model.contexts[b][number].enabled) continue;
          quota = (rest + fresh - 1) / fresh;
          issue('{command_word(OP_CTX_SETUP, next_tag(), context_argument(b, number)),
                  setup_argument(1, 400 + 32 * b + number, quota)});
          kept.push_back(number);
          total[b] += quota;
          rest -= quota;
          fresh--;
        end

        foreach (held_open[k]) begin
          state = model.contexts[b][held_open[k]];
          if (state.holds()) issue('{command_word(OP_CTX_FLUSH, next_tag(), context_argument(b, held_open[k]))});
          lane = 0;
          for (int n = 1; n < LANES; n++) if (load[n] < load[lane]) lane = n;
          load[lane] += 6 * state.quota;
          probe_bank.push_back(b);
          probe_context.push_back(held_open[k]);
          probe_quota.push_back(0);
          probe_open.push_back(state.quota);
          probe_lane.push_back(lane);
          probe_stream.push_back(48 + streams_used[lane]);
          probe_first.push_back(state.expected + 16'h4000);
          open_flush.push_back(context_argument(b, held_open[k]));
          issue('{command_word(OP_MAP_WRITE, next_tag(), 16'(lane * 64 + 48 + streams_used[lane])),
                  map_argument(1'b1, b, held_open[k])});
          streams_used[lane]++;
        end

        foreach (kept[k]) begin
          state = model.contexts[b][kept[k]];
          if (state.holds()) issue('{command_word(OP_CTX_FLUSH, next_tag(), context_argument(b, kept[k]))});
          lane = 0;
          for (int n = 1; n < LANES; n++) begin
            if (bank_load[n] < bank_load[lane] || bank_load[n] == bank_load[lane] && load[n] < load[lane]) lane = n;
          end
          quota = state.quota;
          probe_open.push_back((quota > WINDOW) ? quota - WINDOW : 0);
          if (quota > WINDOW) quota = WINDOW;
          load[lane] += quota;
          bank_load[lane] += quota;
          probe_bank.push_back(b);
          probe_context.push_back(kept[k]);
          probe_quota.push_back(quota);
          probe_lane.push_back(lane);
          probe_stream.push_back(48 + streams_used[lane]);
          probe_first.push_back(state.expected + 16'h4000);
          issue('{command_word(OP_MAP_WRITE, next_tag(), 16'(lane * 64 + 48 + streams_used[lane])),
                  map_argument(1'b1, b, kept[k])});
          streams_used[lane]++;
        end
      end
      wait_issued();
      foreach (total[b]) if (total[b] != SEGMENTS) fail($sformatf("bench: probe quotas of bank %0d add up to %0d", b,
                                                                  total[b]));

      // One packet alone anchors each context, whatever its state: the sequence lies beyond its window and it
      // holds nothing. The open packets follow.
      foreach (probe_bank[i]) begin
        if (probe_open[i] == 0) begin
          send(make_fragment(probe_lane[i], probe_stream[i], probe_first[i], 1, 1, 8));
        end else begin
          for (int k = 0; k < probe_open[i]; k++) begin
            send(make_fragment(probe_lane[i], probe_stream[i], probe_first[i] + 16'(k), k == 0, 1'b0, 128));
          end
          probe_first[i] += 16'(probe_open[i] - 1);
        end
      end
      drain();

      // The banks go in pairs, so that one pair's records leave while the next pair fills. Each lane spreads the
      // pair's packets evenly over its share of the time, so that a bank takes packets at about a quarter of the
      // lanes' rate and no CDC RAM fills. Then a bank's needed packets leave their lanes together, one a lane, so
      // that the bank takes all of their headers before the first of them commits and lets its context retire.
      // The held packets are 1 to 8 bytes long, so that flags of one segment written over by another's show in
      // the length of a record.
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        for (int n = 0; n < LANES; n++) begin
          int sent [$];
          int chosen;
          foreach (probe_bank[i]) sent.push_back(1);
          forever begin
            chosen = -1;
            foreach (probe_bank[i]) begin
              if (probe_lane[i] != n || probe_bank[i] / 2 != pair || sent[i] >= probe_quota[i]) continue;
              if (chosen < 0 || real'(sent[i]) / real'(probe_quota[i] - 1) <
                                real'(sent[chosen]) / real'(probe_quota[chosen] - 1)) chosen = i;
            end
            if (chosen < 0) break;
            sent[chosen]++;
            send(make_fragment(n, probe_stream[chosen], probe_first[chosen] + 16'(sent[chosen]), 1, 1,
                               8 - sent[chosen] % 8));
          end
        end
        for (int b = 2 * pair; b < 2 * pair + 2; b++) begin
          longest = 0;
          foreach (lane_queue[n]) if (lane_queue[n].size() > longest) longest = lane_queue[n].size();
          foreach (lane_queue[n]) enqueue_gap(n, longest + 12 - lane_queue[n].size());
          foreach (probe_bank[i]) begin
            if (probe_bank[i] != b || probe_quota[i] == 0) continue;
            needed.push_back(make_fragment(probe_lane[i], probe_stream[i], probe_first[i] + 16'd1, 1, 1, 8));
            send(needed[$]);
          end
        end
      end

      // The lane counters are read while the records leave, once every lane word has been decoded.
      wait_lanes();
      wait_ns(200.0);
      for (int index = 0; index < 64; index++) issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))});
      drain();
      foreach (open_flush[i]) issue('{command_word(OP_CTX_FLUSH, next_tag(), open_flush[i])});
      if (open_flush.size() != 0) drain();
      waiting = 0;
      foreach (needed[i]) if (needed[i].deliveries != 1) waiting++;
      if (waiting != 0) fail($sformatf("segment probe: %0d contexts did not retire", waiting));
    endtask

    task finish_checks();
      note("the segment probe and every counter");
      for (int n = 0; n < LANES; n++) lane_stop[n] = $realtime;
      wait_generators();
      drain();
      segment_probe();
      for (int index = 64; index < 104; index++) issue('{command_word(OP_COUNTER_READ, next_tag(), 16'(index))});
      issue('{command_word(OP_COUNTER_READ, next_tag(), 16'd200)});
      wait_issued();
      drain(12000.0, 1'b1, 1'b1);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run control

    task finish_run();
      if (model.pending()) begin
        fail("records or replies still expected at the end of the run");
        model.describe_pending();
      end
      model.settle_optional();
      note($sformatf("%0d packet records (%0d with loss), %0d status records, %0d optional records not seen",
                     model.packet_records, model.loss_records, model.status_records, model.skipped_records));
      note($sformatf("%0d disables with a map scan", scans));
      $display("FIGURE cycles %0d", run_cycles);
      if (error_count != 0) begin
        $display("BENCH FAIL (%0d errors)", error_count);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    task self_test();
      if (crc32_text("123456789") != 32'hCBF4_3926) fail("model: CRC-32 of 123456789 is not CBF43926");
      if (crc8_text("123456789") != 8'hF4) fail("model: CRC-8 of 123456789 is not F4");
    endtask

    // Every reset together at its minimum length, from whatever state the design starts in, then the test.
    task run();
      self_test();
      note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));
      bus.lane_rst_n = '0;
      bus.core_rst_n = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        automatic int lane = n;
        fork
          begin
            repeat (8) @(posedge bus.lane_clk[lane]);
            #(0.3);
            bus.lane_rst_n[lane] = 1'b1;
          end
        join_none
      end
      repeat (32) @(posedge bus.core_clk);
      #(0.2);
      bus.core_rst_n = 1'b1;
      while (bus.lane_rst_n != '1) @(posedge bus.core_clk);
      wait_core_ready();
      repeat (4) @(posedge bus.core_clk);

      case (test_name)
        "workload": begin
          open_workload_tunnels(1'b0);
          test_mode_under_traffic(100.0, 1100.0);
          workload_traffic(1000.0);
          test_mode_report();
          workload_report();
          note("the bank's rules after the window");
          workload_bank_rules();
        end
        "resets+order": begin
          run_resets();
          run_order();
        end
        "window+framing": begin
          run_registers();
          run_window();
          run_framing();
        end
        "quota+one_bank": run_quota();
        "rate": run_rate();
        "time+remap": begin
          run_time();
          run_remap();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_checks();
      finish_run();
    endtask

  endclass

endpackage
