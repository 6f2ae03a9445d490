// Retire scan, skipping and timeout scan of one bank.
// The scan picks a context with work, round robin, loads its window and packet state into working
// registers, and then retires or skips one slot a cycle until the context has no more work or the ingress
// pipeline asks for it back. Slot pointers and segment flags are fetched three slots ahead, so consecutive
// slots of one context retire back to back. The working state is written back once, when the scan lets go.
// A step that completes a packet waits while a commit that retires by itself holds the completion queue.
// A separate scan visits one context a cycle and marks those that have made no progress for the reassembly
// timeout: one that holds fragments times out, and an empty one becomes stale.
module bank_retire_scan
  import seaspray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [63:0]                now,
  input  logic [23:0]                timeout,

  // pick
  input  logic [CONTEXTS-1:0]        work,
  input  logic [CONTEXTS-1:0]        busy_contexts,
  input  logic [CONTEXTS-1:0]        pipeline_contexts,
  input  logic                       yield,
  output logic                       busy,
  output logic [CONTEXT_BITS-1:0]    held_context,

  // context file
  output logic [5:0]                 slot,
  input  logic [SEGMENT_BITS-1:0]    pointer,
  input  logic                       load_enable,
  input  logic                       load_anchor,
  input  logic                       load_timeout,
  input  logic                       load_dropped,
  input  logic [15:0]                load_expected,
  input  logic [WINDOW-1:0]          load_bitmap,
  input  logic                       load_until_mode,
  input  logic                       load_full_mode,
  input  logic                       load_close_mode,
  input  logic                       load_disable,
  input  logic [15:0]                load_until,
  input  logic [23:0]                load_progress,
  input  logic                       load_open,
  input  logic                       load_loss,
  input  logic [SEGMENT_BITS-1:0]    load_first,
  input  logic [SEGMENT_BITS-1:0]    load_last,
  input  logic [LENGTH_BITS-1:0]     load_length,
  input  logic [6:0]                 load_segments,
  input  logic [31:0]                load_capture,
  input  logic [TUNNEL_BITS-1:0]     load_tunnel,
  input  logic [1:0]                 load_type,
  output logic                       store,
  output logic                       store_enable,
  output logic                       store_anchor,
  output logic [15:0]                store_expected,
  output logic [WINDOW-1:0]          store_bitmap,
  output logic                       store_head_full,
  output logic                       store_dropped,
  output logic                       store_until_mode,
  output logic                       store_full_mode,
  output logic                       store_close_mode,
  output logic                       store_disable,
  output logic [15:0]                store_until,
  output logic [23:0]                store_progress,
  output logic                       store_progressed,
  output logic                       store_open,
  output logic                       store_loss,
  output logic [SEGMENT_BITS-1:0]    store_first,
  output logic [SEGMENT_BITS-1:0]    store_last,
  output logic [LENGTH_BITS-1:0]     store_length,
  output logic [6:0]                 store_segments,
  output logic [31:0]                store_capture,

  // fragments in flight at a fetched slot of the held context
  output logic [5:0]                 flight_slot,
  input  logic                       slot_in_flight,
  output logic                       timeout_emptied,

  // segment flags
  output logic [SEGMENT_BITS-1:0]    flag_segment,
  input  logic                       flag_start,
  input  logic                       flag_end,
  input  logic [6:0]                 flag_bytes_less_one,

  // link RAM
  output logic                       link_claim,
  input  logic                       link_grant,
  output logic                       link_access,
  output logic                       link_write,
  output logic [SEGMENT_BITS-1:0]    link_segment,
  output logic [31:0]                link_data,
  input  logic [31:0]                link_read_data,

  // completion queue
  input  logic [4:0]                 queue_occupancy,
  input  logic                       queue_reserved,
  output logic                       push,
  output logic [63:0]                push_capture_time,
  output logic [LENGTH_BITS-1:0]     push_length,
  output logic [TUNNEL_BITS-1:0]     push_tunnel,
  output logic [1:0]                 push_type,
  output logic                       push_loss,
  output logic [CONTEXT_BITS-1:0]    push_context,
  output logic [SEGMENT_BITS-1:0]    push_first,

  // timeout scan
  output logic [CONTEXT_BITS-1:0]    timeout_context,
  input  logic [23:0]                timeout_progress,
  input  logic                       timeout_holds,
  input  logic                       timeout_empty,
  input  logic                       timeout_timed_out,
  input  logic                       timeout_in_flight,
  output logic                       timeout_set,
  output logic                       stale_set,
  output logic [CONTEXT_BITS-1:0]    timeout_set_context,

  // events
  output logic                       event_timeout,
  output logic                       event_lost,
  output logic [15:0]                lost_count,
  output logic                       close_done,
  output logic [CONTEXT_BITS-1:0]    close_context
);

  localparam int INDEX_BITS = $clog2(CONTEXTS);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  state_t state;

  // round robin pick
  logic [CONTEXTS-1:0]   eligible;
  logic [CONTEXTS-1:0]   after_last;
  logic [INDEX_BITS-1:0] last_pick;
  logic [INDEX_BITS-1:0] pick;
  logic                  pick_valid;

  // the busy copy is a cycle old, so a context issued in the pick cycle is caught in LOAD
  assign eligible = work & ~busy_contexts;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      after_last[c] = eligible[c] && INDEX_BITS'(c) > last_pick;
    end
    pick = '0;
    pick_valid = eligible != '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        pick = INDEX_BITS'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (after_last[c]) begin
        pick = INDEX_BITS'(c);
      end
    end
  end

  // working copy of the context
  logic                    enable_w;
  logic                    anchor_w;
  logic [15:0]             expected_w;
  logic [WINDOW-1:0]       bitmap_w;
  logic                    until_mode_w;
  logic                    full_mode_w;
  logic                    close_mode_w;
  logic                    disable_w;
  logic                    dropped_w;
  logic                    yielded_w;
  logic [15:0]             until_w;
  logic [23:0]             progress_w;
  logic                    progressed_w;
  logic                    open_w;
  logic                    loss_w;
  logic [SEGMENT_BITS-1:0] first_w;
  logic [SEGMENT_BITS-1:0] last_w;
  logic [LENGTH_BITS-1:0]  length_w;
  logic [6:0]              segments_w;
  logic [31:0]             capture_w;
  logic [TUNNEL_BITS-1:0]  tunnel_w;
  logic [1:0]              type_w;

  // slot fetch, three slots ahead of the step
  logic                    f1_valid;
  logic [5:0]              f1_slot;
  logic                    f2_valid;
  logic [5:0]              f2_slot;
  logic                    f2_full;
  logic [SEGMENT_BITS-1:0] f2_segment;
  logic                    f3_valid;
  logic [5:0]              f3_slot;
  logic                    f3_full;
  logic                    f3_in_flight;
  logic [SEGMENT_BITS-1:0] f3_segment;
  logic                    f3_start;
  logic                    f3_end;
  logic [7:0]              f3_bytes;

  assign slot         = f1_slot;
  assign flight_slot  = f2_slot;
  assign flag_segment = f2_segment;

  // completion stage, one cycle behind the step
  logic                    e_valid;
  logic                    e_from_link;
  logic                    e_complete;
  logic [LENGTH_BITS-1:0]  e_length;
  logic                    e_loss;
  logic [SEGMENT_BITS-1:0] e_first;

  // step decision
  logic                    running;
  logic                    bitmap_empty;
  logic                    at_until;
  logic                    at_target;
  logic [7:0]              to_until;
  logic [7:0]              dropped_length;
  logic                    in_dropped;
  logic                    before_until;
  logic                    room;
  logic                    skipping;
  logic                    new_packet;
  logic [6:0]              segments_next;
  logic                    step_completes;

  logic                    do_end;
  logic                    do_until_clear;
  logic                    do_jump;
  logic                    do_finalize;
  logic                    do_complete_open;
  logic                    do_retire;
  logic                    do_skip;
  logic                    do_dropped_skip;
  logic                    do_dropped_stop;
  logic                    consume;

  assign running        = state == RUN;
  assign bitmap_empty   = bitmap_w == '0;
  assign at_until       = expected_w == until_w;

  // The over-quota range keeps only low bytes in the skip target, the first dropped sequence above the
  // one after the last. Its end never lies more than a window ahead of E.
  assign to_until       = until_w[7:0] - expected_w[7:0];
  assign dropped_length = until_w[7:0] - until_w[15:8];
  assign in_dropped     = dropped_w && to_until != '0 && to_until <= dropped_length;
  assign before_until   = to_until != '0 && to_until <= 8'(WINDOW);
  assign at_target      = dropped_w ? to_until == '0 : at_until;
  assign room           = {1'b0, queue_occupancy} + 6'(e_valid && e_complete) < 6'(COMPLETION_DEPTH)
                       && !queue_reserved;
  assign skipping       = until_mode_w || full_mode_w || close_mode_w;
  assign new_packet     = f3_start || !open_w;
  assign segments_next  = new_packet ? 7'd1 : segments_w + 7'd1;
  assign step_completes = f3_end || segments_next == 7'(WINDOW);

  always_comb begin
    do_end           = 1'b0;
    do_until_clear   = 1'b0;
    do_jump          = 1'b0;
    do_finalize      = 1'b0;
    do_complete_open = 1'b0;
    do_retire        = 1'b0;
    do_skip          = 1'b0;
    do_dropped_skip  = 1'b0;
    do_dropped_stop  = 1'b0;
    if (running) begin
      if (yield) begin
        do_end = 1'b1;
      end else if (until_mode_w && at_target) begin
        do_until_clear = 1'b1;
      end else if (until_mode_w && bitmap_empty && !dropped_w) begin
        do_jump = 1'b1;
      end else if ((close_mode_w || full_mode_w) && bitmap_empty) begin
        do_finalize = !open_w || room;
      end else if (f3_valid && f3_full) begin
        if (f3_start && open_w) begin
          do_complete_open = room;
        end else begin
          do_retire = link_grant && (!step_completes || room);
        end
      end else if (f3_valid && full_mode_w && !close_mode_w && f3_in_flight) begin
        // a timeout's skip stops at an empty slot whose fragment is on its way: the open packet completes
        // with loss 1 there, and that fragment commits at E in a packet of its own
        do_finalize = !open_w || room;
      end else if (f3_valid && until_mode_w && in_dropped && f3_in_flight) begin
        do_dropped_stop = 1'b1;
      end else if (f3_valid && skipping) begin
        do_skip = 1'b1;
      end else if (f3_valid && in_dropped && !f3_in_flight) begin
        do_dropped_skip = 1'b1;
      end else if (f3_valid) begin
        do_end = 1'b1;
      end
    end
  end

  assign consume = do_retire || do_skip;

  // a timeout that finds nothing to skip, or stops at a fragment on its way, leaves the fragments in flight as
  // candidates for E
  assign timeout_emptied = do_finalize && full_mode_w && !close_mode_w;

  // link RAM for the step
  assign link_claim   = running && f3_valid && f3_full;
  assign link_access  = do_retire;
  assign link_write   = !new_packet;
  assign link_segment = new_packet ? f3_segment : last_w;
  assign link_data    = {{(32-SEGMENT_BITS){1'b0}}, f3_segment};

  // state
  logic [INDEX_BITS-1:0] index;

  assign held_context = CONTEXT_BITS'(index);
  assign busy    = state != IDLE;
  assign store   = state == DRAIN && !e_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      last_pick <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick_valid) begin
            state     <= LOAD;
            last_pick <= pick;
          end
        end
        LOAD: begin
          if (pipeline_contexts[index]) begin
            state <= IDLE;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          if (do_end || do_finalize || do_jump || do_dropped_stop) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!e_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && pick_valid) begin
      index <= pick;
    end
  end

  // working registers
  logic timeout_taken;

  assign timeout_taken = load_timeout && !(load_until_mode || load_full_mode || load_close_mode)
                      && (load_bitmap != '0 || load_open);

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      enable_w     <= load_enable;
      anchor_w     <= load_anchor;
      expected_w   <= load_expected;
      bitmap_w     <= load_bitmap;
      until_mode_w <= load_until_mode;
      full_mode_w  <= load_full_mode || timeout_taken;
      close_mode_w <= load_close_mode;
      disable_w    <= load_disable;
      dropped_w    <= load_dropped;
      yielded_w    <= 1'b0;
      until_w      <= load_until;
      progress_w   <= load_progress;
      progressed_w <= 1'b0;
      open_w       <= load_open;
      loss_w       <= load_loss;
      first_w      <= load_first;
      last_w       <= load_last;
      length_w     <= load_length;
      segments_w   <= load_segments;
      capture_w    <= load_capture;
      tunnel_w     <= load_tunnel;
      type_w       <= load_type;
    end else begin
      if (do_until_clear) begin
        until_mode_w <= 1'b0;
      end

      // The context dropped fragments of this range itself, so E skips them rather than wait for
      // copies that will not come. It stops at a slot whose fragment is still on its way.
      if (do_dropped_skip) begin
        until_mode_w <= 1'b1;
      end

      if (do_dropped_stop) begin
        until_mode_w <= 1'b0;
      end

      if (yield) begin
        yielded_w <= 1'b1;
      end

      if (do_jump) begin
        expected_w   <= until_w;
        until_mode_w <= 1'b0;
        loss_w       <= loss_w || open_w;
      end

      // a timeout leaves E and the anchor flag alone, so fragments in flight across it still commit
      if (do_finalize) begin
        open_w       <= 1'b0;
        full_mode_w  <= 1'b0;
        close_mode_w <= 1'b0;
        disable_w    <= 1'b0;
        if (close_mode_w) begin
          anchor_w <= 1'b1;
        end
        if (close_mode_w && disable_w) begin
          enable_w <= 1'b0;
        end
      end

      if (do_complete_open) begin
        open_w <= 1'b0;
      end

      if (do_skip) begin
        expected_w <= expected_w + 16'd1;
        loss_w     <= loss_w || open_w;
      end

      if (do_retire) begin
        expected_w          <= expected_w + 16'd1;
        bitmap_w[f3_slot]   <= 1'b0;
        progress_w          <= now[23:0];
        progressed_w        <= 1'b1;
        full_mode_w         <= 1'b0;
        last_w              <= f3_segment;
        segments_w          <= segments_next;
        open_w              <= !step_completes;
        if (new_packet) begin
          first_w  <= f3_segment;
          loss_w   <= !f3_start;
          length_w <= LENGTH_BITS'(f3_bytes);
        end else begin
          length_w <= length_w + LENGTH_BITS'(f3_bytes);
        end
      end

      if (e_valid && e_from_link) begin
        capture_w <= link_read_data;
      end
    end
  end

  // slot fetch pipeline
  logic fetch_shift;

  assign fetch_shift = consume || !f3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else if (state == LOAD) begin
      f1_valid <= 1'b1;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else if (!running || do_jump || do_end || do_finalize || do_dropped_stop) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else if (fetch_shift) begin
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      f1_slot <= load_expected[5:0];
    end else if (running && fetch_shift) begin
      f1_slot    <= f1_slot + 6'd1;
      f2_slot    <= f1_slot;
      f2_full    <= bitmap_w[f1_slot];
      f2_segment <= pointer;
      f3_slot    <= f2_slot;
      f3_full    <= f2_full;
      f3_in_flight <= slot_in_flight;
      f3_segment <= f2_segment;
      f3_start   <= flag_start;
      f3_end     <= flag_end;
      f3_bytes   <= {1'b0, flag_bytes_less_one} + 8'd1;
    end
  end

  // completion stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= do_retire || do_complete_open || (do_finalize && open_w);
    end
  end

  always_ff @(posedge clk) begin
    e_from_link <= do_retire && new_packet;
    e_complete  <= (do_retire && step_completes) || do_complete_open || (do_finalize && open_w);
    e_first     <= do_retire && new_packet ? f3_segment : first_w;
    if (do_retire) begin
      e_length <= new_packet ? LENGTH_BITS'(f3_bytes) : length_w + LENGTH_BITS'(f3_bytes);
      e_loss   <= (new_packet ? !f3_start : loss_w) || (segments_next == 7'(WINDOW) && !f3_end);
    end else begin
      e_length <= length_w;
      e_loss   <= 1'b1;
    end
  end

  // capture time rebuilt as the latest time not after now with the stored low bits
  logic [31:0] capture_low;
  logic [31:0] capture_high;

  assign capture_low  = e_from_link ? link_read_data : capture_w;
  assign capture_high = now[63:32] - 32'(capture_low > now[31:0]);

  assign push              = e_valid && e_complete;
  assign push_capture_time = {capture_high, capture_low};
  assign push_length       = e_length;
  assign push_tunnel       = tunnel_w;
  assign push_type         = type_w;
  assign push_loss         = e_loss;
  assign push_context      = held_context;
  assign push_first        = e_first;

  // write-back
  assign store_enable     = enable_w;
  assign store_anchor     = anchor_w;
  assign store_expected   = expected_w;
  assign store_bitmap     = bitmap_w;
  assign store_head_full  = bitmap_w[expected_w[5:0]];
  // The mark clears once E has reached the range's end, and the over-quota skip with it, since the skip target
  // then reads as a 16-bit end. A scan let go in the range starts the skip there, so that E does not wait for
  // the next visit. Once E has entered the range, the range's first byte follows E, so that it stays less than
  // a window behind E.
  assign store_dropped    = dropped_w && before_until;
  assign store_until_mode = (until_mode_w || (yielded_w && in_dropped && !bitmap_w[expected_w[5:0]]))
                         && !(dropped_w && !before_until);
  assign store_full_mode  = full_mode_w;
  assign store_close_mode = close_mode_w;
  assign store_disable    = disable_w;
  assign store_until      = {in_dropped ? expected_w[7:0] : until_w[15:8], until_w[7:0]};
  assign store_progress   = progress_w;
  assign store_progressed = progressed_w;
  assign store_open       = open_w;
  assign store_loss       = loss_w;
  assign store_first      = first_w;
  assign store_last       = last_w;
  assign store_length     = length_w;
  assign store_segments   = segments_w;
  assign store_capture    = capture_w;

  // events
  assign event_timeout = state == LOAD && !pipeline_contexts[index] && timeout_taken;
  assign event_lost    = do_skip || do_jump;
  assign lost_count    = do_jump ? until_w - expected_w : 16'd1;
  assign close_done    = do_finalize && close_mode_w;
  assign close_context = held_context;

  // timeout scan
  logic [INDEX_BITS-1:0] timeout_index;
  logic                  t2_valid;
  logic [INDEX_BITS-1:0] t2_index;
  logic [23:0]           t2_progress;
  logic                  t2_holds;
  logic                  t2_empty;
  logic                  t2_timed_out;
  logic                  t2_in_flight;
  logic                  t2_ready;
  logic                  t2_aged;
  logic                  t2_conflict;
  logic                  t1_conflict;

  assign timeout_context = CONTEXT_BITS'(timeout_index);
  assign t1_conflict = busy_contexts[timeout_index] || (busy && index == timeout_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_index <= '0;
      t2_valid      <= 1'b0;
    end else begin
      timeout_index <= timeout_index == INDEX_BITS'(CONTEXTS - 1) ? '0 : timeout_index + 1'b1;
      t2_valid      <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    t2_index    <= timeout_index;
    t2_progress <= timeout_progress;
    t2_holds    <= timeout_holds;
    t2_empty    <= timeout_empty;
    t2_timed_out <= timeout_timed_out;
    t2_in_flight <= timeout_in_flight;
    t2_conflict <= t1_conflict;
  end

  // An enabled context that has made no progress for a timeout times out if it holds anything, and
  // otherwise becomes stale. One that holds anything and has its timed-out mark has made no progress
  // since its last timeout, so it times out at this visit, whatever the 24-bit age reads: a timeout
  // records no progress, so that age can have wrapped below the timeout. Aged or not, it waits while a
  // fragment that may be the fragment at E is in flight, because the skip would pass it.
  assign t2_ready    = t2_valid && !t2_conflict && !busy_contexts[t2_index] && !(busy && index == t2_index);
  assign t2_aged     = now[23:0] - t2_progress >= timeout;
  assign timeout_set = t2_ready && t2_holds && (t2_timed_out ? !t2_in_flight : t2_aged);
  assign stale_set   = t2_ready && t2_empty && t2_aged;
  assign timeout_set_context = CONTEXT_BITS'(t2_index);

  // Checks start once the reset has been low on two edges in a row, since from a random start
  // the reset synchronizer can pulse low for one edge. A bit always starts at 0.
  bit reset_was_low;
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_was_low <= !rst_n;
    if (reset_was_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // step checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(running && f3_valid) || f3_slot == expected_w[5:0])
      else $error("retire scan fetch out of step with the expected sequence");
      assert (!(f3_valid && f3_full) || bitmap_w[f3_slot])
      else $error("retire of a slot that is not full");
      assert (!push || queue_occupancy != 5'(COMPLETION_DEPTH))
      else $error("completion pushed into a full queue");
      assert (!(state == RUN || state == DRAIN) || !pipeline_contexts[index])
      else $error("retire scan and ingress pipeline both hold context %0d", index);
    end
  end

endmodule
