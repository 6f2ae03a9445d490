// Header check, commit and context commands: the ingress side of the receive window.
// Entries from the ingress queue pass select (I1), context read (I2) and verdict (I3), where every write to
// the context, the lane records, the free list and the payload RAMs happens. The context write of I3 is
// forwarded into the record that I1 loads and into the verdict in I2, so operations on one context can run
// back to back, and only context commands still wait for the operations around them. A commit at E that
// ends a packet, with none open and no skip, retires in I3 and pushes its own completion entry. A header
// that must wait for a skip starts it and sends the queue back to itself until the skip is over. A commit
// on a context with slot E full waits at issue until the retire scan has cleared it.
module window_tracker
  import seaspray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [23:0]                now,

  // ingress queue
  input  logic                       issue_valid,
  input  logic                       issue_command,
  input  logic [1:0]                 issue_kind,
  input  logic [2:0]                 issue_lane,
  input  logic                       issue_crc_ok,
  input  logic [95:0]                issue_data,
  output logic                       issue_accept,
  output logic                       rewind,
  output logic                       pop,
  input  logic [127:0]               oldest_data,

  // context file read
  output logic [CONTEXT_BITS-1:0]    read_context,
  output logic [5:0]                 read_slot,
  input  logic                       read_enable,
  input  logic [GENERATION_BITS-1:0] read_generation,
  input  logic                       read_anchor,
  input  logic [15:0]                read_expected,
  input  logic [QUOTA_BITS-1:0]      read_quota,
  input  logic [QUOTA_BITS-1:0]      read_count,
  input  logic                       read_holds,
  input  logic                       read_stale,
  input  logic                       read_timed_out,
  input  logic                       read_dropped,
  input  logic [15:0]                read_until,
  input  logic                       read_slot_full,
  input  logic [WINDOW-1:0]          read_bitmap,
  input  logic                       read_open,
  input  logic [TUNNEL_BITS-1:0]     read_tunnel,
  input  logic [1:0]                 read_type,
  input  logic [CONTEXTS-1:0]        skip_active,
  input  logic [CONTEXTS-1:0]        head_full,

  // context file write
  output logic [CONTEXT_BITS-1:0]    write_context,
  output logic                       write_setup,
  output logic [1:0]                 setup_type,
  output logic [TUNNEL_BITS-1:0]     setup_tunnel,
  output logic [GENERATION_BITS-1:0] setup_generation,
  output logic [QUOTA_BITS-1:0]      setup_quota,
  output logic                       write_anchor,
  output logic [15:0]                anchor_expected,
  output logic                       write_skip,
  output logic                       skip_until_mode,
  output logic                       skip_close_mode,
  output logic                       skip_disable,
  output logic                       skip_keeps_mark,
  output logic [15:0]                skip_until,
  output logic                       write_commit,
  output logic [5:0]                 commit_slot,
  output logic [SEGMENT_BITS-1:0]    commit_segment,
  output logic                       commit_head,
  output logic                       commit_progress,
  output logic [23:0]                progress_time,
  output logic                       count_increment,
  output logic                       count_decrement,
  output logic                       write_retire,
  output logic [15:0]                retire_expected,
  output logic                       retire_head_full,
  output logic                       write_dropped,

  // retire scan
  input  logic                       retire_busy,
  input  logic [CONTEXT_BITS-1:0]    retire_context,
  output logic                       yield,
  output logic [CONTEXTS-1:0]        busy_contexts,
  output logic [CONTEXTS-1:0]        pipeline_contexts,
  input  logic [5:0]                 flight_slot,
  output logic                       slot_in_flight,
  input  logic                       timeout_emptied,

  // timeout scan
  input  logic [CONTEXT_BITS-1:0]    timeout_context,
  output logic                       timeout_in_flight,

  // completion of a packet retired at commit
  input  logic                       completion_busy,
  input  logic [4:0]                 queue_occupancy,
  output logic                       completion_reserve,
  output logic                       completion_push,
  output logic [31:0]                completion_capture,
  output logic [LENGTH_BITS-1:0]     completion_length,
  output logic [TUNNEL_BITS-1:0]     completion_tunnel,
  output logic [1:0]                 completion_type,
  output logic                       completion_loss,
  output logic [SEGMENT_BITS-1:0]    completion_first,

  // free list and segment flags
  input  logic                       free_valid,
  input  logic [SEGMENT_BITS-1:0]    free_segment,
  output logic                       allocate,
  output logic                       release_segment,
  output logic [SEGMENT_BITS-1:0]    released_segment,
  output logic                       flag_write,
  output logic                       flag_start,
  output logic                       flag_end,
  output logic [6:0]                 flag_bytes_less_one,

  // payload writes
  output logic                       push,
  output logic [2:0]                 push_beat,
  output logic [SEGMENT_BITS-1:0]    push_segment,
  output logic [127:0]               push_data,
  input  logic                       push_full,

  // capture time into the link RAM
  input  logic                       link_grant,
  output logic                       link_write,
  output logic [31:0]                link_data,

  // events
  output logic                       event_duplicate,
  output logic                       event_generation,
  output logic                       event_quota,
  output logic                       event_no_free,
  output logic                       command_done,
  output logic                       command_closing
);

  localparam int INDEX_BITS = $clog2(CONTEXTS);

  // open-fragment record of each lane
  logic                       lane_taken      [LANES];
  logic                       lane_cancelled  [LANES];
  logic                       lane_ahead      [LANES];
  logic [CONTEXT_BITS-1:0]    lane_context    [LANES];
  logic [SEGMENT_BITS-1:0]    lane_segment    [LANES];
  logic [15:0]                lane_sequence   [LANES];
  logic [GENERATION_BITS-1:0] lane_generation [LANES];
  logic                       lane_start      [LANES];
  logic                       lane_end        [LANES];
  logic [6:0]                 lane_bytes      [LANES];
  logic [2:0]                 lane_beats      [LANES];
  logic [31:0]                lane_capture    [LANES];

  // issue decode
  logic                    issue_header;
  logic                    issue_last;
  logic                    issue_context_op;
  logic [CONTEXT_BITS-1:0] issue_context;
  logic [5:0]              issue_slot;
  logic                    issue_in_range;
  logic                    issue_skipping;
  logic                    issue_head_full;
  logic                    issue_blocked;
  logic                    issue_retire_held;
  logic                    advance;

  assign issue_header = !issue_command && issue_kind == BEAT_HEADER;
  assign issue_last   = !issue_command && issue_kind == BEAT_LAST;

  always_comb begin
    if (issue_command) begin
      issue_context = issue_data[37:32];
      issue_slot    = '0;
    end else if (issue_header) begin
      issue_context = issue_data[HB_CONTEXT_LSB +: CONTEXT_BITS];
      issue_slot    = issue_data[HB_SEQUENCE_LSB +: 6];
    end else begin
      issue_context = lane_context[issue_lane];
      issue_slot    = lane_sequence[issue_lane][5:0];
    end
  end

  assign issue_in_range    = issue_context < CONTEXT_BITS'(CONTEXTS);
  assign issue_context_op  = issue_in_range && (issue_command || issue_header || (issue_last && lane_taken[issue_lane]));
  assign issue_skipping    = issue_header && issue_in_range && skip_active[issue_context[INDEX_BITS-1:0]];
  assign issue_retire_held = retire_busy && retire_context == issue_context;

  // A commit on a context whose slot E is full waits here, unclaimed, so that the pipeline drains and the
  // retire scan can take the context. Otherwise back-to-back commits keep the scan off it for good. Headers
  // do not wait, so that a header still meets the quota reserve against the slots as committed.
  assign issue_head_full   = issue_last && issue_in_range && head_full[issue_context[INDEX_BITS-1:0]];

  // pipeline registers
  logic                       i1_valid;
  logic                       i1_command;
  logic [1:0]                 i1_kind;
  logic [2:0]                 i1_lane;
  logic                       i1_crc_ok;
  logic                       i1_context_op;
  logic                       i1_in_range;
  logic [CONTEXT_BITS-1:0]    i1_context;
  logic [5:0]                 i1_slot;
  logic [95:0]                i1_data;

  logic                       i2_valid;
  logic                       i2_command;
  logic [1:0]                 i2_kind;
  logic [2:0]                 i2_lane;
  logic                       i2_crc_ok;
  logic                       i2_context_op;
  logic                       i2_in_range;
  logic [CONTEXT_BITS-1:0]    i2_context;
  logic [5:0]                 i2_slot;
  logic [95:0]                i2_data;
  logic                       i2_enable;
  logic [GENERATION_BITS-1:0] i2_generation;
  logic                       i2_anchor;
  logic [15:0]                i2_expected;
  logic [QUOTA_BITS-1:0]      i2_quota;
  logic [QUOTA_BITS-1:0]      i2_count;
  logic                       i2_holds;
  logic                       i2_stale;
  logic                       i2_timed_out;
  logic                       i2_dropped;
  logic [15:0]                i2_until;
  logic                       i2_slot_full;
  logic [WINDOW-1:0]          i2_bitmap;
  logic [WINDOW-1:0]          i2_from_slot;
  logic                       i2_open;
  logic                       i2_skipping;
  logic [TUNNEL_BITS-1:0]     i2_tunnel;
  logic [1:0]                 i2_type;

  logic                       i3_valid;
  logic                       i3_context_op;
  logic [1:0]                 i3_kind;
  logic                       i3_command;
  logic [2:0]                 i3_lane;
  logic [CONTEXT_BITS-1:0]    i3_context;
  logic [95:0]                i3_data;
  logic                       i3_take;
  logic                       i3_reserve;
  logic                       i3_run_full;
  logic                       i3_anchor;
  logic                       i3_close;
  logic                       i3_disable;
  logic                       i3_until;
  logic                       i3_wait;
  logic                       i3_duplicate;
  logic                       i3_generation;
  logic                       i3_quota;
  logic                       i3_commit;
  logic                       i3_head;
  logic                       i3_retire;
  logic                       i3_next_full;
  logic [TUNNEL_BITS-1:0]     i3_tunnel;
  logic [1:0]                 i3_type;
  logic                       i3_progress;
  logic                       i3_empty;
  logic                       i3_dropped_skip;
  logic [15:0]                i3_until_value;
  logic                       i3_dropped_target;
  logic                       i3_release;
  logic                       i3_payload;
  logic                       i3_abort;
  logic                       i3_setup;
  logic                       i3_cancel;
  logic                       i3_done;
  logic                       i3_closing;
  logic [15:0]                i3_sequence;
  logic                       act;
  logic                       taking;
  logic                       allocated;

  // a command and another operation on one context in I1 or I2, or the lane's header not yet recorded
  logic same_context;
  logic same_lane_header;

  assign same_context = (i1_valid && i1_context_op && i1_context == issue_context && (i1_command || issue_command))
                     || (i2_valid && i2_context_op && i2_context == issue_context && (i2_command || issue_command));
  assign same_lane_header = issue_last && (
                            (i1_valid && !i1_command && i1_kind == BEAT_HEADER && i1_lane == issue_lane)
                         || (i2_valid && !i2_command && i2_kind == BEAT_HEADER && i2_lane == issue_lane)
                         || (i3_valid && !i3_command && i3_kind == BEAT_HEADER && i3_lane == issue_lane));

  assign issue_blocked = same_lane_header
                      || (issue_context_op && (same_context || issue_retire_held || issue_skipping || issue_head_full));

  // I3 completion, with payload beats and aborts taking the lane record as it stands in I3
  logic i3_taken;
  logic pushing;
  logic releasing;
  logic i3_stall;

  assign i3_taken  = lane_taken[i3_lane];
  assign pushing   = i3_commit || (i3_payload && i3_taken);
  assign releasing = i3_release || (i3_abort && i3_taken);
  assign i3_stall  = i3_valid && !i3_wait && ((pushing && push_full) || (i3_commit && !i3_retire && !link_grant)
                                            || (i3_commit && i3_retire && (completion_busy || queue_occupancy == 5'(COMPLETION_DEPTH))));
  assign advance  = !i3_stall;
  assign rewind   = i3_valid && i3_wait;
  assign pop      = i3_valid && !i3_wait && !i3_stall;

  assign issue_accept = issue_valid && advance && !rewind && !issue_blocked;

  // ask the retire scan to let go of a context that an operation waits for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yield <= 1'b0;
    end else begin
      yield <= issue_valid && issue_context_op && issue_retire_held && !issue_skipping && !issue_head_full;
    end
  end

  // contexts the retire scan must leave alone: those in I1 to I3 now, and a registered copy that also
  // holds the one at issue, for the scan's pick
  logic [CONTEXTS-1:0] claimed;

  always_comb begin
    pipeline_contexts = '0;
    if (i1_valid && i1_context_op) begin
      pipeline_contexts[i1_context[INDEX_BITS-1:0]] = 1'b1;
    end
    if (i2_valid && i2_context_op) begin
      pipeline_contexts[i2_context[INDEX_BITS-1:0]] = 1'b1;
    end
    if (i3_valid && i3_context_op) begin
      pipeline_contexts[i3_context[INDEX_BITS-1:0]] = 1'b1;
    end
    claimed = pipeline_contexts;
    if (issue_valid && issue_context_op && !issue_skipping && !issue_head_full) begin
      claimed[issue_context[INDEX_BITS-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_contexts <= '0;
    end else begin
      busy_contexts <= claimed;
    end
  end

  // I1: context select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else if (rewind) begin
      i1_valid <= 1'b0;
    end else if (advance) begin
      i1_valid <= issue_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue_accept) begin
      i1_command    <= issue_command;
      i1_kind       <= issue_kind;
      i1_lane       <= issue_lane;
      i1_crc_ok     <= issue_crc_ok;
      i1_context_op <= issue_context_op;
      i1_in_range   <= issue_in_range;
      i1_context    <= issue_context;
      i1_slot       <= issue_slot;
      i1_data       <= issue_data;
    end
  end

  assign read_context = i1_context;
  assign read_slot    = i1_slot;

  // I2: context record, with the write of I3 in this cycle on the same context
  logic              load_hit;
  logic [15:0]       load_expected;
  logic [WINDOW-1:0] commit_mask;

  assign load_hit    = i1_valid && i3_valid && i3_context == i1_context;
  assign commit_mask = WINDOW'(1) << commit_slot;

  always_comb begin
    if (load_hit && write_anchor) begin
      load_expected = anchor_expected;
    end else if (load_hit && write_retire) begin
      load_expected = retire_expected;
    end else begin
      load_expected = read_expected;
    end
  end

  // I2: context record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else if (rewind) begin
      i2_valid <= 1'b0;
    end else if (advance) begin
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      i2_command    <= i1_command;
      i2_kind       <= i1_kind;
      i2_lane       <= i1_lane;
      i2_crc_ok     <= i1_crc_ok;
      i2_context_op <= i1_context_op;
      i2_in_range   <= i1_in_range;
      i2_context    <= i1_context;
      i2_slot       <= i1_slot;
      i2_from_slot  <= {WINDOW{1'b1}} << i1_slot;
      i2_data       <= i1_data;
      i2_enable     <= read_enable;
      i2_generation <= read_generation;
      i2_anchor     <= read_anchor && !(load_hit && write_anchor);
      i2_expected   <= load_expected;
      i2_quota      <= read_quota;
      i2_count      <= read_count + QUOTA_BITS'(load_hit && count_increment) - QUOTA_BITS'(load_hit && count_decrement);
      i2_holds      <= read_holds || (load_hit && write_commit);
      i2_stale      <= read_stale && !(load_hit && (write_retire || (write_commit && commit_progress)));
      i2_timed_out  <= read_timed_out && !(load_hit && (write_retire || write_anchor));
      i2_dropped    <= (read_dropped && !(load_hit && (write_anchor || (write_skip && !skip_keeps_mark) || write_setup)))
                    || (load_hit && write_dropped);
      i2_until      <= load_hit && (write_skip || write_dropped) ? skip_until : read_until;
      i2_slot_full  <= read_slot_full || (load_hit && write_commit && commit_slot == i1_slot);
      i2_bitmap     <= read_bitmap | (load_hit && write_commit ? commit_mask : '0);
      i2_open       <= read_open;
      i2_skipping   <= i1_in_range && skip_active[i1_context[INDEX_BITS-1:0]];
      i2_tunnel     <= read_tunnel;
      i2_type       <= read_type;
    end
  end

  // the record as the entry in I3 leaves it, if it acts on the same context
  logic                    ahead;
  logic                    ahead_anchor;
  logic                    ahead_cancel;
  logic                    ahead_retire;
  logic                    ahead_commit;
  logic                    seen_anchor;
  logic [15:0]             seen_expected;
  logic [QUOTA_BITS-1:0]   seen_count;
  logic                    seen_holds;
  logic                    seen_stale;
  logic                    seen_timed_out;
  logic                    ahead_dropped;
  logic                    seen_dropped;
  logic [15:0]             seen_until;
  logic                    seen_slot_full;
  logic [WINDOW-1:0]       seen_bitmap;

  assign ahead        = i2_valid && i3_valid && i3_context == i2_context;
  assign ahead_anchor = ahead && i3_anchor;
  assign ahead_cancel = ahead && i3_cancel;
  assign ahead_retire = ahead && i3_commit && i3_retire;
  assign ahead_commit = ahead && i3_commit && !i3_retire;
  assign seen_anchor  = i2_anchor && !ahead_anchor;
  assign seen_count   = i2_count + QUOTA_BITS'(ahead && taking && free_valid) - QUOTA_BITS'(ahead && releasing);
  assign seen_holds   = i2_holds || ahead_commit;
  assign seen_timed_out = i2_timed_out && !ahead_anchor && !ahead_retire;
  assign seen_stale   = i2_stale && !ahead_anchor && !(ahead && i3_commit && (i3_retire || i3_progress));
  assign ahead_dropped  = ahead && (i3_quota || (i3_reserve && !i3_run_full));
  assign seen_dropped   = (i2_dropped && !(ahead && (i3_anchor || i3_close || (i3_until && !i3_dropped_target) || i3_setup)))
                       || ahead_dropped;
  assign seen_until     = ahead && (write_skip || write_dropped) ? skip_until : i2_until;
  assign seen_slot_full = i2_slot_full || (ahead_commit && commit_slot == i2_slot);
  assign seen_bitmap  = i2_bitmap | (ahead_commit ? commit_mask : '0);

  always_comb begin
    if (ahead_anchor) begin
      seen_expected = i3_sequence;
    end else if (ahead_retire) begin
      seen_expected = retire_expected;
    end else begin
      seen_expected = i2_expected;
    end
  end

  // header fields
  logic [15:0]                header_sequence;
  logic                       header_anchor;
  logic [GENERATION_BITS-1:0] header_generation;
  logic [2:0]                 command_op;

  assign header_sequence   = i2_data[HB_SEQUENCE_LSB +: 16];
  assign header_anchor     = i2_data[HB_ANCHOR];
  assign header_generation = i2_data[HB_GENERATION_LSB +: GENERATION_BITS];
  assign command_op        = i2_data[42:40];

  // verdict
  logic                    verdict_take;
  logic                    verdict_reserve;
  logic                    verdict_anchor;
  logic                    verdict_close;
  logic                    verdict_disable;
  logic                    verdict_until;
  logic                    verdict_wait;
  logic                    verdict_duplicate;
  logic                    verdict_generation;
  logic                    verdict_quota;
  logic                    verdict_commit;
  logic                    verdict_head;
  logic                    verdict_retire;
  logic                    verdict_progress;
  logic                    verdict_release;
  logic                    verdict_payload;
  logic                    verdict_abort;
  logic                    verdict_setup;
  logic                    verdict_cancel;
  logic                    verdict_done;
  logic                    verdict_closing;
  logic [15:6]             distance;
  logic [15:0]             commit_distance;
  logic                    generation_ok;
  logic                    behind;
  logic                    beyond;
  logic                    far_behind;
  logic                    reanchor;
  logic [WINDOW-1:0]       from_expected;
  logic                    run_straight;
  logic                    run_wrapped;
  logic                    run_full;
  logic                    below_quota;
  logic                    below_reserve;
  logic                    quota_now;
  logic                    quota_reserve;

  // bits 15:6 of sequence - E, the low bits are not needed
  assign distance        = header_sequence[15:6] - seen_expected[15:6] - 10'(header_sequence[5:0] < seen_expected[5:0]);
  assign commit_distance = lane_sequence[i2_lane] - seen_expected;
  assign generation_ok   = i2_in_range && i2_enable && header_generation == i2_generation;
  assign behind          = distance[15];
  assign beyond          = !distance[15] && distance[14:6] != '0;
  assign far_behind      = behind && distance[14:6] != '1;

  // A context that holds nothing takes a far sequence as its new E, because such a jump comes from a
  // stream that moved on while unmapped. Waiting for a skip there would stall the write port for nothing.
  // Far behind, it does so only once the context is stale, because a copy that arrives within the timeout
  // must still drop as a duplicate.
  assign reanchor        = !seen_holds && (beyond || (far_behind && seen_stale));

  // every slot from E up to the header's own full, with and without a wrap past slot 63
  assign from_expected = {WINDOW{1'b1}} << seen_expected[5:0];
  assign run_straight  = (seen_bitmap | ~from_expected | i2_from_slot) == '1;
  assign run_wrapped   = (seen_bitmap | (~from_expected & i2_from_slot)) == '1;
  assign run_full      = seen_expected[5:0] > i2_slot ? run_wrapped : run_straight;

  // The last segment of the quota is kept for the next fragment the context needs, so that a context at
  // its quota can still retire while the fragments before it wait for the scan. A header that would take
  // that segment is settled in I3 against the run of full slots, registered there, to keep the mask and
  // its 64-input AND off the verdict path.
  assign below_quota   = seen_count < i2_quota;
  assign below_reserve = {1'b0, seen_count} + 1'b1 < {1'b0, i2_quota};
  assign quota_now     = below_quota && (seen_anchor || header_anchor || reanchor || below_reserve);
  assign quota_reserve = below_quota && !quota_now;

  // Over-quota range, from the first to the last fragment dropped for quota. The skip target keeps the
  // low bytes of its first sequence and of the one after its last, and both ends only widen. Its end lies
  // at most a window ahead of E and its start less than a window behind, so eight bits tell before from
  // after.
  logic        anchoring;
  logic [7:0]  drop_first;
  logic [7:0]  drop_end;
  logic [7:0]  drop_next;
  logic [7:0]  end_gap;
  logic [7:0]  first_gap;
  logic        keep_end;
  logic        keep_first;
  logic [7:0]  new_end;
  logic [7:0]  new_first;
  logic [7:0]  target_gap;
  logic        end_target;

  assign anchoring    = seen_anchor || header_anchor || reanchor;
  assign drop_first   = seen_until[15:8];
  assign drop_end     = seen_until[7:0];
  assign drop_next    = header_sequence[7:0] + 8'd1;
  assign end_gap      = drop_end - drop_next;
  assign first_gap    = header_sequence[7:0] - drop_first;
  assign keep_end     = seen_dropped && !anchoring && end_gap != '0 && !end_gap[7];
  assign keep_first   = seen_dropped && !anchoring && first_gap != '0 && !first_gap[7];
  assign new_end      = keep_end ? drop_end : drop_next;
  assign new_first    = keep_first ? drop_first : header_sequence[7:0];

  // A beyond-window skip goes to sequence - 63. When the range ends after that, the skip keeps the mark
  // and starts the range at sequence - 63 instead, so that it passes fragments in flight only below the
  // new window. Only a header less than two windows ahead can meet the range's end.
  assign target_gap   = drop_end - (header_sequence[7:0] - 8'(WINDOW - 1));
  assign end_target   = seen_dropped && distance[15:7] == '0 && target_gap != '0 && !target_gap[7];

  always_comb begin
    verdict_take       = 1'b0;
    verdict_reserve    = 1'b0;
    verdict_anchor     = 1'b0;
    verdict_close      = 1'b0;
    verdict_disable    = 1'b0;
    verdict_until      = 1'b0;
    verdict_wait       = 1'b0;
    verdict_duplicate  = 1'b0;
    verdict_generation = 1'b0;
    verdict_quota      = 1'b0;
    verdict_commit     = 1'b0;
    verdict_head       = 1'b0;
    verdict_retire     = 1'b0;
    verdict_progress   = 1'b0;
    verdict_release    = 1'b0;
    verdict_payload    = 1'b0;
    verdict_abort      = 1'b0;
    verdict_setup      = 1'b0;
    verdict_cancel     = 1'b0;
    verdict_done       = 1'b0;
    verdict_closing    = 1'b0;

    if (i2_command) begin
      if (!i2_in_range) begin
        verdict_done = 1'b1;
      end else if (command_op == CMD_SETUP) begin
        verdict_setup  = 1'b1;
        verdict_cancel = 1'b1;
        verdict_done   = 1'b1;
      end else if (i2_enable) begin
        verdict_close   = 1'b1;
        verdict_disable = command_op == CMD_DISABLE;
        verdict_cancel  = 1'b1;
        verdict_closing = 1'b1;
      end else begin
        verdict_done = 1'b1;
      end
    end else begin
      case (i2_kind)
        BEAT_HEADER: begin
          if (!generation_ok) begin
            verdict_generation = 1'b1;
          end else if (seen_anchor || header_anchor) begin
            if (seen_holds) begin
              verdict_close  = 1'b1;
              verdict_cancel = 1'b1;
              verdict_wait   = 1'b1;
            end else begin
              verdict_anchor = 1'b1;
              verdict_cancel = 1'b1;
              verdict_take   = quota_now;
              verdict_quota  = !quota_now;
            end
          end else if (reanchor) begin
            verdict_anchor = 1'b1;
            verdict_cancel = 1'b1;
            verdict_take   = quota_now;
            verdict_quota  = !quota_now;
          end else if (behind) begin
            verdict_duplicate = 1'b1;
          end else if (!beyond) begin
            verdict_duplicate = seen_slot_full;
            verdict_take      = !seen_slot_full && quota_now;
            verdict_reserve   = !seen_slot_full && quota_reserve;
            verdict_quota     = !seen_slot_full && !below_quota;
          end else begin
            verdict_until = 1'b1;
            verdict_wait  = 1'b1;
          end
        end
        BEAT_PAYLOAD: begin
          verdict_payload = 1'b1;
        end
        BEAT_LAST: begin
          if (lane_taken[i2_lane]) begin
            if (lane_cancelled[i2_lane] || ahead_cancel || !i2_enable || lane_generation[i2_lane] != i2_generation) begin
              verdict_generation = 1'b1;
              verdict_release    = 1'b1;
            end else if (!i2_crc_ok) begin
              verdict_release = 1'b1;
            end else if (commit_distance >= 16'(WINDOW) || seen_slot_full) begin
              verdict_duplicate = 1'b1;
              verdict_release   = 1'b1;
            end else begin
              verdict_commit   = 1'b1;
              verdict_head     = commit_distance == '0;
              verdict_retire   = commit_distance == '0 && lane_end[i2_lane] && !i2_open && !i2_skipping && !seen_dropped;
              verdict_progress = seen_timed_out ? commit_distance == '0 : !seen_holds;
            end
          end
        end
        default: begin
          verdict_abort = 1'b1;
        end
      endcase
    end
  end

  // I3: verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
    end else if (rewind) begin
      i3_valid <= 1'b0;
    end else if (advance) begin
      i3_valid <= i2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      i3_context_op <= i2_context_op;
      i3_kind       <= i2_kind;
      i3_command    <= i2_command;
      i3_lane       <= i2_lane;
      i3_context    <= i2_command || i2_kind == BEAT_HEADER ? i2_context : lane_context[i2_lane];
      i3_data       <= i2_data;
      i3_take       <= verdict_take;
      i3_reserve    <= verdict_reserve;
      i3_run_full   <= run_full;
      i3_anchor     <= verdict_anchor;
      i3_close      <= verdict_close;
      i3_disable    <= verdict_disable;
      i3_until      <= verdict_until;
      i3_wait       <= verdict_wait;
      i3_duplicate  <= verdict_duplicate;
      i3_generation <= verdict_generation;
      i3_quota      <= verdict_quota;
      i3_commit     <= verdict_commit;
      i3_head       <= verdict_head;
      i3_retire     <= verdict_retire;
      i3_next_full  <= seen_bitmap[i2_slot + 6'd1];
      i3_tunnel     <= i2_tunnel;
      i3_type       <= i2_type;
      i3_progress   <= verdict_progress;
      i3_empty      <= seen_bitmap == '0;
      i3_dropped_skip <= anchoring || header_sequence == seen_expected;
      i3_until_value <= !verdict_until ? {new_first, new_end}
                      : end_target ? {header_sequence[7:0] - 8'(WINDOW - 1), drop_end} : header_sequence - 16'(WINDOW - 1);
      i3_dropped_target <= end_target;
      i3_release    <= verdict_release;
      i3_payload    <= verdict_payload;
      i3_abort      <= verdict_abort;
      i3_setup      <= verdict_setup;
      i3_cancel     <= verdict_cancel;
      i3_done       <= verdict_done;
      i3_closing    <= verdict_closing;
    end
  end

  // I3 actions take effect only in the cycle the entry leaves
  assign act       = i3_valid && !i3_stall;
  assign taking    = i3_take || (i3_reserve && i3_run_full);
  assign allocated = act && taking && free_valid;

  // The scan completes nothing while a retire at commit waits in I3, so that it never pushes in the cycle
  // in which the retire does.
  logic retiring;

  assign retiring           = act && i3_commit && i3_retire;
  assign completion_reserve = i3_valid && i3_commit && i3_retire;

  // context writes
  assign i3_sequence = i3_data[HB_SEQUENCE_LSB +: 16];

  assign write_context    = i3_context;
  assign write_setup      = act && i3_setup;
  assign setup_type       = i3_data[29:28];
  assign setup_tunnel     = i3_data[24:16];
  assign setup_generation = i3_data[15:12];
  assign setup_quota      = i3_data[8:0];
  assign write_anchor     = act && i3_anchor;
  assign anchor_expected  = i3_sequence;
  // a fragment at E dropped for quota starts the over-quota skip at once
  assign write_skip       = act && (i3_close || i3_until || (write_dropped && i3_dropped_skip));
  assign skip_until_mode  = i3_until || (write_dropped && i3_dropped_skip);
  assign skip_close_mode  = i3_close;
  assign skip_disable     = i3_disable;
  assign skip_keeps_mark  = i3_until && i3_dropped_target;
  assign skip_until       = i3_until_value;
  assign write_commit     = act && i3_commit && !retiring;
  assign commit_slot      = lane_sequence[i3_lane][5:0];
  assign commit_segment   = lane_segment[i3_lane];
  assign commit_head      = i3_head;
  assign commit_progress  = i3_progress;
  assign progress_time    = now;
  assign count_increment  = allocated;
  assign count_decrement  = act && releasing;
  assign write_retire     = retiring;
  assign retire_expected  = lane_sequence[i3_lane] + 16'd1;
  assign retire_head_full = i3_next_full;
  assign write_dropped    = event_quota;

  // completion entry of a retire at commit
  assign completion_push    = retiring;
  assign completion_capture = lane_capture[i3_lane];
  assign completion_length  = LENGTH_BITS'(lane_bytes[i3_lane]) + LENGTH_BITS'(1);
  assign completion_tunnel  = i3_tunnel;
  assign completion_type    = i3_type;
  assign completion_loss    = !lane_start[i3_lane];
  assign completion_first   = lane_segment[i3_lane];

  // free list and flags
  assign allocate            = allocated;
  assign release_segment     = act && releasing;
  assign released_segment    = lane_segment[i3_lane];
  assign flag_write          = act && i3_commit;
  assign flag_start          = lane_start[i3_lane];
  assign flag_end            = lane_end[i3_lane];
  assign flag_bytes_less_one = lane_bytes[i3_lane];

  // payload and link writes
  assign push         = act && pushing;
  assign push_beat    = lane_beats[i3_lane];
  assign push_segment = lane_segment[i3_lane];
  assign push_data    = oldest_data;
  assign link_write   = act && i3_commit && !i3_retire;
  assign link_data    = lane_capture[i3_lane];

  // counted drops
  assign event_duplicate  = act && i3_duplicate;
  assign event_generation = act && i3_generation;
  assign event_quota      = act && (i3_quota || (i3_reserve && !i3_run_full));
  assign event_no_free    = act && taking && !free_valid;
  assign command_done     = act && i3_done;
  assign command_closing  = act && i3_closing;

  // lane records
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_hit;
    logic header_hit;
    logic [CONTEXT_BITS-1:0] lane_context_r;
    logic [SEGMENT_BITS-1:0] lane_segment_r;
    logic [15:0] lane_sequence_r;
    logic [GENERATION_BITS-1:0] lane_generation_r;
    logic lane_start_r;
    logic lane_end_r;
    logic [6:0] lane_bytes_r;
    logic [31:0] lane_capture_r;
    logic lane_ahead_r;

    assign lane_context[l] = lane_context_r;
    assign lane_segment[l] = lane_segment_r;
    assign lane_sequence[l] = lane_sequence_r;
    assign lane_generation[l] = lane_generation_r;
    assign lane_start[l] = lane_start_r;
    assign lane_end[l] = lane_end_r;
    assign lane_bytes[l] = lane_bytes_r;
    assign lane_capture[l] = lane_capture_r;
    assign lane_ahead[l] = lane_ahead_r;

    logic record_clk;

    assign lane_hit   = act && !i3_command && i3_lane == 3'(l);
    assign header_hit = lane_hit && i3_kind == BEAT_HEADER;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_taken[l]     <= 1'b0;
        lane_cancelled[l] <= 1'b0;
        lane_beats[l]     <= '0;
      end else begin
        if (header_hit) begin
          lane_taken[l]     <= allocated;
          lane_cancelled[l] <= 1'b0;
          lane_beats[l]     <= '0;
        end else if (lane_hit && (i3_kind == BEAT_LAST || i3_kind == BEAT_ABORT)) begin
          lane_taken[l] <= 1'b0;
        end else if (lane_hit && pushing) begin
          lane_beats[l] <= lane_beats[l] + 3'd1;
        end
        if (act && i3_cancel && lane_taken[l] && lane_context[l] == i3_context) begin
          lane_cancelled[l] <= 1'b1;
        end
      end
    end

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (header_hit && allocated),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      lane_context_r    <= i3_context;
      lane_segment_r    <= free_segment;
      lane_sequence_r   <= i3_sequence;
      lane_generation_r <= i3_data[HB_GENERATION_LSB +: GENERATION_BITS];
      lane_start_r      <= i3_data[HB_START];
      lane_end_r        <= i3_data[HB_END];
      lane_bytes_r      <= 7'(i3_data[HB_LENGTH_LSB +: 8] - 8'd1);
      lane_capture_r    <= i3_data[HB_CAPTURE_LSB +: 32];
    end

    // Taken while its context's bitmap was empty, or in flight when a timeout emptied the context, so it
    // may be the fragment at E. A later commit before it is not tracked, and a second timeout that waits
    // for it waits one fragment longer.
    always_ff @(posedge clk) begin
      if (header_hit) begin
        lane_ahead_r <= i3_empty;
      end else if (timeout_emptied && lane_context_r == retire_context) begin
        lane_ahead_r <= 1'b1;
      end
    end
  end

  // queries of the retire scan and the timeout scan
  logic [LANES-1:0] at_slot;
  logic [LANES-1:0] ahead_of_full;

  for (genvar l = 0; l < LANES; l++) begin : g_query
    assign at_slot[l]       = lane_taken[l] && !lane_cancelled[l] && lane_context[l] == CONTEXT_BITS'(retire_context)
                           && lane_sequence[l][5:0] == flight_slot;
    assign ahead_of_full[l] = lane_taken[l] && !lane_cancelled[l] && lane_ahead[l] && lane_context[l] == timeout_context;
  end

  assign slot_in_flight    = at_slot != '0;
  assign timeout_in_flight = ahead_of_full != '0;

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

  // pipeline checks
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(act && !i3_command && i3_kind == BEAT_HEADER && i3_taken))
      else $error("header on lane %0d before its previous fragment ended", i3_lane);
      assert (!(act && i3_commit && !lane_taken[i3_lane]))
      else $error("commit of lane %0d with no open fragment", i3_lane);
      assert (!(act && i3_payload && lane_beats[i3_lane] == 3'd7 && i3_kind == BEAT_PAYLOAD))
      else $error("lane %0d sent more payload beats than a segment holds", i3_lane);
    end
  end

endmodule
