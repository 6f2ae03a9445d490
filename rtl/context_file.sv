// Context records of one bank: configuration, receive window, packet at the retire point and slot pointers.
// Every record lives in flops. The ingress pipeline and the retire scan each have their own CONTEXTS-way read
// port, and both callers register the select before the mux and the mux output after it. A context is written by
// the ingress pipeline or by the retire scan, never by both in one cycle, because the two never hold the same
// context at once. A retire at commit moves E by one from the ingress side. The segment count alone has several
// writers and is updated in place.
module context_file
  import seaspray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ingress read
  input  logic [CONTEXT_BITS-1:0]    read_context,
  input  logic [5:0]                 read_slot,
  output logic                       read_enable,
  output logic [GENERATION_BITS-1:0] read_generation,
  output logic                       read_anchor,
  output logic [15:0]                read_expected,
  output logic [QUOTA_BITS-1:0]      read_quota,
  output logic [QUOTA_BITS-1:0]      read_count,
  output logic                       read_holds,
  output logic                       read_stale,
  output logic                       read_timed_out,
  output logic                       read_dropped,
  output logic [15:0]                read_until,
  output logic                       read_slot_full,
  output logic [WINDOW-1:0]          read_bitmap,
  output logic                       read_open,
  output logic [TUNNEL_BITS-1:0]     read_tunnel,
  output logic [1:0]                 read_type,

  // ingress writes
  input  logic [CONTEXT_BITS-1:0]    write_context,
  input  logic                       write_setup,
  input  logic [1:0]                 setup_type,
  input  logic [TUNNEL_BITS-1:0]     setup_tunnel,
  input  logic [GENERATION_BITS-1:0] setup_generation,
  input  logic [QUOTA_BITS-1:0]      setup_quota,
  input  logic                       write_anchor,
  input  logic [15:0]                anchor_expected,
  input  logic                       write_skip,
  input  logic                       skip_until_mode,
  input  logic                       skip_close_mode,
  input  logic                       skip_disable,
  input  logic                       skip_keeps_mark,
  input  logic [15:0]                skip_until,
  input  logic                       write_commit,
  input  logic [5:0]                 commit_slot,
  input  logic [SEGMENT_BITS-1:0]    commit_segment,
  input  logic                       commit_head,
  input  logic                       commit_progress,
  input  logic [23:0]                progress_time,
  input  logic                       count_increment,
  input  logic                       count_decrement,
  input  logic                       write_retire,
  input  logic [15:0]                retire_expected,
  input  logic                       retire_head_full,
  input  logic                       write_dropped,
  input  logic                       fragment_dropped,

  // segment freed by the reader
  input  logic                       reader_decrement,
  input  logic [CONTEXT_BITS-1:0]    reader_context,

  // retire scan read
  input  logic [CONTEXT_BITS-1:0]    retire_context,
  input  logic [5:0]                 retire_slot,
  output logic [SEGMENT_BITS-1:0]    retire_pointer,
  output logic                       load_enable,
  output logic                       load_anchor,
  output logic                       load_timeout,
  output logic                       load_dropped,
  output logic [15:0]                load_expected,
  output logic [WINDOW-1:0]          load_bitmap,
  output logic                       load_until_mode,
  output logic                       load_full_mode,
  output logic                       load_close_mode,
  output logic                       load_disable,
  output logic [15:0]                load_until,
  output logic [23:0]                load_progress,
  output logic                       load_open,
  output logic                       load_loss,
  output logic [SEGMENT_BITS-1:0]    load_first,
  output logic [SEGMENT_BITS-1:0]    load_last,
  output logic [LENGTH_BITS-1:0]     load_length,
  output logic [6:0]                 load_segments,
  output logic [31:0]                load_capture,
  output logic [TUNNEL_BITS-1:0]     load_tunnel,
  output logic [1:0]                 load_type,

  // retire scan write-back
  input  logic                       retire_write,
  input  logic                       store_enable,
  input  logic                       store_anchor,
  input  logic [15:0]                store_expected,
  input  logic [WINDOW-1:0]          store_bitmap,
  input  logic                       store_head_full,
  input  logic                       store_dropped,
  input  logic                       store_until_mode,
  input  logic                       store_full_mode,
  input  logic                       store_close_mode,
  input  logic                       store_disable,
  input  logic [15:0]                store_until,
  input  logic [23:0]                store_progress,
  input  logic                       store_progressed,
  input  logic                       store_open,
  input  logic                       store_loss,
  input  logic [SEGMENT_BITS-1:0]    store_first,
  input  logic [SEGMENT_BITS-1:0]    store_last,
  input  logic [LENGTH_BITS-1:0]     store_length,
  input  logic [6:0]                 store_segments,
  input  logic [31:0]                store_capture,

  // timeout scan
  input  logic [CONTEXT_BITS-1:0]    timeout_context,
  output logic [23:0]                timeout_progress,
  output logic                       timeout_holds,
  output logic                       timeout_empty,
  output logic                       timeout_timed_out,
  input  logic                       timeout_set,
  input  logic                       stale_set,
  input  logic [CONTEXT_BITS-1:0]    timeout_set_context,

  // per-context summaries
  output logic [CONTEXTS-1:0]        skip_active,
  output logic [CONTEXTS-1:0]        head_full,
  output logic [CONTEXTS-1:0]        work,
  output logic [CONTEXTS-1:0]        empty
);

  localparam int INDEX_BITS = $clog2(CONTEXTS);

  // record fields
  logic                       enable_q     [CONTEXTS];
  logic                       anchor_q     [CONTEXTS];
  logic                       timeout_q    [CONTEXTS];
  logic                       stale_q      [CONTEXTS];
  logic                       timed_out_q  [CONTEXTS];
  logic                       head_full_q  [CONTEXTS];
  logic                       dropped_q    [CONTEXTS];
  logic                       due_q        [CONTEXTS];
  logic [1:0]                 type_q       [CONTEXTS];
  logic [TUNNEL_BITS-1:0]     tunnel_q     [CONTEXTS];
  logic [GENERATION_BITS-1:0] generation_q [CONTEXTS];
  logic [QUOTA_BITS-1:0]      quota_q      [CONTEXTS];
  logic [QUOTA_BITS-1:0]      count_q      [CONTEXTS];
  logic [15:0]                expected_q   [CONTEXTS];
  logic [WINDOW-1:0]          bitmap_q     [CONTEXTS];
  logic                       until_mode_q [CONTEXTS];
  logic                       full_mode_q  [CONTEXTS];
  logic                       close_mode_q [CONTEXTS];
  logic                       disable_q    [CONTEXTS];
  logic [15:0]                until_q      [CONTEXTS];
  logic [23:0]                progress_q   [CONTEXTS];
  logic                       open_q       [CONTEXTS];
  logic                       loss_q       [CONTEXTS];
  logic [SEGMENT_BITS-1:0]    first_q      [CONTEXTS];
  logic [SEGMENT_BITS-1:0]    last_q       [CONTEXTS];
  logic [LENGTH_BITS-1:0]     length_q     [CONTEXTS];
  logic [6:0]                 segments_q   [CONTEXTS];
  logic [31:0]                capture_q    [CONTEXTS];
  logic [SEGMENT_BITS-1:0]    pointer_q    [CONTEXTS*WINDOW];
  logic                       holds        [CONTEXTS];

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] reader_index;
  logic [INDEX_BITS-1:0] retire_index;
  logic [INDEX_BITS-1:0] timeout_index;
  logic [INDEX_BITS-1:0] timeout_set_index;
  logic                  read_in_range;

  assign read_index    = read_context[INDEX_BITS-1:0];
  assign write_index   = write_context[INDEX_BITS-1:0];
  assign reader_index  = reader_context[INDEX_BITS-1:0];
  assign retire_index  = retire_context[INDEX_BITS-1:0];
  assign timeout_index = timeout_context[INDEX_BITS-1:0];
  assign timeout_set_index = timeout_set_context[INDEX_BITS-1:0];
  assign read_in_range = read_context < CONTEXT_BITS'(CONTEXTS);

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

  // bit set by a commit
  logic [WINDOW-1:0] commit_mask;

  assign commit_mask = WINDOW'(1) << commit_slot;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic ingress_hit;
    logic retire_hit;
    logic setup_hit;
    logic anchor_hit;
    logic skip_hit;
    logic commit_hit;
    logic commit_retire_hit;
    logic dropped_hit;
    logic progress_hit;
    logic retire_progress_hit;
    logic count_up;
    logic count_down;
    logic reader_down;

    assign ingress_hit = write_index == INDEX_BITS'(c);
    assign retire_hit  = retire_write && retire_index == INDEX_BITS'(c);
    assign setup_hit   = ingress_hit && write_setup;
    assign anchor_hit  = ingress_hit && write_anchor;
    assign skip_hit    = ingress_hit && write_skip;
    assign commit_hit  = ingress_hit && write_commit;
    assign commit_retire_hit = ingress_hit && write_retire;
    assign dropped_hit = ingress_hit && write_dropped;
    // A setup restarts the progress time, so the stale flag that it clears stays clear for a timeout.
    assign progress_hit = commit_retire_hit || (commit_hit && commit_progress) || setup_hit;
    // a write-back of the retire scan that retired at least one fragment
    assign retire_progress_hit = retire_hit && store_progressed;
    assign count_up    = ingress_hit && count_increment;
    assign count_down  = ingress_hit && count_decrement;
    assign reader_down = reader_decrement && reader_index == INDEX_BITS'(c);

    assign holds[c] = (bitmap_q[c] != '0) || open_q[c];
    assign skip_active[c] = until_mode_q[c] || full_mode_q[c] || close_mode_q[c];
    assign head_full[c] = head_full_q[c];
    assign work[c] = skip_active[c] || timeout_q[c] || head_full_q[c] || due_q[c];
    assign empty[c] = count_q[c] == '0;

    // single-bit flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q[c]    <= 1'b0;
        anchor_q[c]    <= 1'b1;
        timeout_q[c]   <= 1'b0;
        stale_q[c]     <= 1'b0;
        timed_out_q[c] <= 1'b0;
        head_full_q[c] <= 1'b0;
        dropped_q[c]   <= 1'b0;
        due_q[c]       <= 1'b0;
      end else begin
        if (retire_hit) begin
          enable_q[c] <= store_enable;
        end else if (setup_hit) begin
          enable_q[c] <= 1'b1;
        end

        if (retire_hit) begin
          anchor_q[c] <= store_anchor;
        end else if (setup_hit) begin
          anchor_q[c] <= 1'b1;
        end else if (anchor_hit) begin
          anchor_q[c] <= 1'b0;
        end

        if (retire_hit || commit_retire_hit) begin
          timeout_q[c] <= 1'b0;
        end else if (timeout_set && timeout_set_index == INDEX_BITS'(c)) begin
          timeout_q[c] <= 1'b1;
        end

        if (progress_hit || retire_progress_hit || anchor_hit) begin
          stale_q[c] <= 1'b0;
        end else if (stale_set && timeout_set_index == INDEX_BITS'(c)) begin
          stale_q[c] <= 1'b1;
        end

        // Until progress follows a timeout, a fragment committed away from E is no progress, so that a
        // fragment lost at E for good is skipped at the next visit of the timeout scan.
        if (progress_hit || retire_progress_hit || anchor_hit) begin
          timed_out_q[c] <= 1'b0;
        end else if (timeout_set && timeout_set_index == INDEX_BITS'(c)) begin
          timed_out_q[c] <= 1'b1;
        end

        // A drop in the same cycle as the anchor or skip that it starts keeps the mark.
        if (retire_hit) begin
          dropped_q[c] <= store_dropped;
        end else if (dropped_hit) begin
          dropped_q[c] <= 1'b1;
        end else if (setup_hit || anchor_hit || (skip_hit && !skip_keeps_mark)) begin
          dropped_q[c] <= 1'b0;
        end

        // A fragment of a marked context that ends without a commit may be the one that stopped its skip.
        if (retire_hit || setup_hit || anchor_hit || skip_hit) begin
          due_q[c] <= 1'b0;
        end else if (ingress_hit && fragment_dropped && dropped_q[c]) begin
          due_q[c] <= 1'b1;
        end

        if (retire_hit) begin
          head_full_q[c] <= store_head_full;
        end else if (anchor_hit) begin
          head_full_q[c] <= 1'b0;
        end else if (commit_retire_hit) begin
          head_full_q[c] <= retire_head_full;
        end else if (commit_hit && commit_head) begin
          head_full_q[c] <= 1'b1;
        end
      end
    end

    logic [1:0] type_r;
    logic [TUNNEL_BITS-1:0] tunnel_r;
    logic [QUOTA_BITS-1:0] quota_r;
    logic [GENERATION_BITS-1:0] generation_r;
    logic [15:0] expected_r;
    logic [WINDOW-1:0] bitmap_r;
    logic until_mode_r;
    logic full_mode_r;
    logic close_mode_r;
    logic disable_r;
    logic [15:0] until_r;
    logic [23:0] progress_r;
    logic [QUOTA_BITS-1:0] count_r;
    logic open_r;
    logic loss_r;
    logic [SEGMENT_BITS-1:0] first_r;
    logic [SEGMENT_BITS-1:0] last_r;
    logic [LENGTH_BITS-1:0] length_r;
    logic [6:0] segments_r;
    logic [31:0] capture_r;

    assign type_q[c] = type_r;
    assign tunnel_q[c] = tunnel_r;
    assign quota_q[c] = quota_r;
    assign generation_q[c] = generation_r;
    assign expected_q[c] = expected_r;
    assign bitmap_q[c] = bitmap_r;
    assign until_mode_q[c] = until_mode_r;
    assign full_mode_q[c] = full_mode_r;
    assign close_mode_q[c] = close_mode_r;
    assign disable_q[c] = disable_r;
    assign until_q[c] = until_r;
    assign progress_q[c] = progress_r;
    assign count_q[c] = count_r;
    assign open_q[c] = open_r;
    assign loss_q[c] = loss_r;
    assign first_q[c] = first_r;
    assign last_q[c] = last_r;
    assign length_q[c] = length_r;
    assign segments_q[c] = segments_r;
    assign capture_q[c] = capture_r;

    // configuration
    logic config_clk;

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (setup_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      type_r   <= setup_type;
      tunnel_r <= setup_tunnel;
      quota_r  <= setup_quota;
      if (!rst_n) begin
        generation_r <= '0;
      end else begin
        generation_r <= setup_generation;
      end
    end

    // expected sequence
    logic expected_clk;

    clock_gate u_expected_gate (
      .clk         (clk),
      .enable      (retire_hit || anchor_hit || commit_retire_hit),
      .test_enable (scan_en),
      .gated_clk   (expected_clk)
    );

    always_ff @(posedge expected_clk) begin
      if (retire_hit) begin
        expected_r <= store_expected;
      end else if (commit_retire_hit) begin
        expected_r <= retire_expected;
      end else begin
        expected_r <= anchor_expected;
      end
    end

    // receive bitmap
    logic bitmap_clk;

    clock_gate u_bitmap_gate (
      .clk         (clk),
      .enable      (retire_hit || commit_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      if (!rst_n) begin
        bitmap_r <= '0;
      end else if (retire_hit) begin
        bitmap_r <= store_bitmap;
      end else begin
        bitmap_r <= bitmap_q[c] | commit_mask;
      end
    end

    // Skip state. A drop for quota writes it with no skip running, so the modes stay clear, and the skip
    // target then holds the low bytes of the first dropped sequence and of the one after the last.
    logic skip_clk;

    clock_gate u_skip_gate (
      .clk         (clk),
      .enable      (retire_hit || skip_hit || dropped_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skip_clk)
    );

    always_ff @(posedge skip_clk) begin
      if (!rst_n) begin
        until_mode_r <= 1'b0;
        full_mode_r  <= 1'b0;
        close_mode_r <= 1'b0;
        disable_r    <= 1'b0;
      end else if (retire_hit) begin
        until_mode_r <= store_until_mode;
        full_mode_r  <= store_full_mode;
        close_mode_r <= store_close_mode;
        disable_r    <= store_disable;
      end else begin
        until_mode_r <= skip_until_mode;
        full_mode_r  <= 1'b0;
        close_mode_r <= skip_close_mode;
        disable_r    <= skip_disable;
      end
      until_r <= retire_hit ? store_until : skip_until;
    end

    // last progress
    logic progress_clk;

    clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (retire_hit || progress_hit),
      .test_enable (scan_en),
      .gated_clk   (progress_clk)
    );

    always_ff @(posedge progress_clk) begin
      progress_r <= retire_hit ? store_progress : progress_time;
    end

    // segment count
    logic count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_up || count_down || reader_down || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_r <= '0;
      end else begin
        count_r <= count_q[c] + QUOTA_BITS'(count_up) - QUOTA_BITS'(count_down) - QUOTA_BITS'(reader_down);
      end
    end

    // packet at the retire point
    logic packet_clk;

    clock_gate u_packet_gate (
      .clk         (clk),
      .enable      (retire_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      open_r     <= rst_n && store_open;
      loss_r     <= store_loss;
      first_r    <= store_first;
      last_r     <= store_last;
      length_r   <= store_length;
      segments_r <= store_segments;
      capture_r  <= store_capture;
    end

    // Slot pointers. Synthesis gives each pointer a clock gate of its own from this enable, so that
    // the commit bus needs no hold mux, and the scan step puts the scan enable on its test pin.
    for (genvar k = 0; k < WINDOW; k++) begin : g_slot
      logic [SEGMENT_BITS-1:0] pointer_r;

      assign pointer_q[c*WINDOW+k] = pointer_r;

      always_ff @(posedge clk) begin
        if (commit_hit && commit_slot == 6'(k)) begin
          pointer_r <= commit_segment;
        end
      end
    end

    // the count must never wrap below zero, and a setup starts from zero
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!setup_hit || count_q[c] == '0)
        else $error("context %0d set up while it holds %0d segments", c, count_q[c]);
        assert ({1'b0, count_q[c]} + (QUOTA_BITS+1)'(count_up) >= (QUOTA_BITS+1)'(count_down) + (QUOTA_BITS+1)'(reader_down))
        else $error("context %0d segment count below zero", c);
      end
    end

    // a retire at commit takes slot E, with no packet open and no skip
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!commit_retire_hit || (expected_r + 16'd1 == retire_expected && !bitmap_r[expected_r[5:0]] && !open_r
                              && !skip_active[c]))
        else $error("context %0d retired at commit away from its head", c);
      end
    end

    // Progress, in the ingress or in the retire scan, clears both marks: a context is stale or timed out
    // only while it has made no progress since the timeout scan set the mark.
    logic progress_seen;

    always_ff @(posedge clk) begin
      progress_seen <= progress_hit || retire_progress_hit;
      if (rst_n && reset_seen && progress_seen) begin
        assert (!stale_q[c] && !timed_out_q[c])
        else $error("context %0d kept its stale or timed-out mark past progress", c);
      end
    end

    // head_full mirrors the bitmap bit at the expected sequence
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (bitmap_r == '0 ? !head_full_q[c] : head_full_q[c] == bitmap_r[expected_r[5:0]])
        else $error("context %0d head flag out of step with its bitmap", c);
      end
    end
  end

  // ingress read port
  assign read_enable     = read_in_range && enable_q[read_index];
  assign read_generation = generation_q[read_index];
  assign read_anchor     = anchor_q[read_index];
  assign read_expected   = expected_q[read_index];
  assign read_quota      = quota_q[read_index];
  assign read_count      = count_q[read_index];
  assign read_holds      = holds[read_index];
  assign read_stale      = stale_q[read_index];
  assign read_timed_out  = timed_out_q[read_index];
  assign read_dropped    = dropped_q[read_index];
  assign read_until      = until_q[read_index];
  assign read_slot_full  = bitmap_q[read_index][read_slot];
  assign read_bitmap     = bitmap_q[read_index];
  assign read_open       = open_q[read_index];
  assign read_tunnel     = tunnel_q[read_index];
  assign read_type       = type_q[read_index];

  // retire scan read port
  assign retire_pointer  = pointer_q[{retire_index, retire_slot}];
  assign load_enable     = enable_q[retire_index];
  assign load_anchor     = anchor_q[retire_index];
  assign load_timeout    = timeout_q[retire_index];
  assign load_dropped    = dropped_q[retire_index];
  assign load_expected   = expected_q[retire_index];
  assign load_bitmap     = bitmap_q[retire_index];
  assign load_until_mode = until_mode_q[retire_index];
  assign load_full_mode  = full_mode_q[retire_index];
  assign load_close_mode = close_mode_q[retire_index];
  assign load_disable    = disable_q[retire_index];
  assign load_until      = until_q[retire_index];
  assign load_progress   = progress_q[retire_index];
  assign load_open       = open_q[retire_index];
  assign load_loss       = loss_q[retire_index];
  assign load_first      = first_q[retire_index];
  assign load_last       = last_q[retire_index];
  assign load_length     = length_q[retire_index];
  assign load_segments   = segments_q[retire_index];
  assign load_capture    = capture_q[retire_index];
  assign load_tunnel     = tunnel_q[retire_index];
  assign load_type       = type_q[retire_index];

  // timeout scan read port
  assign timeout_progress = progress_q[timeout_index];
  assign timeout_holds    = holds[timeout_index] && enable_q[timeout_index];
  assign timeout_empty    = !holds[timeout_index] && enable_q[timeout_index];
  assign timeout_timed_out = timed_out_q[timeout_index];

  // the two pipelines never write one context in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && retire_write) begin
      assert (!(write_index == retire_index && (write_setup || write_anchor || write_skip || write_commit || write_retire
                                               || write_dropped)))
      else $error("ingress and retire scan wrote context %0d together", retire_index);
    end
  end

endmodule
