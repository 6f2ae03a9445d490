module reassembly_bank
  import seaspray_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [63:0]            ptp_time,

  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [2:0]             wr_lane,
  input  logic [1:0]             wr_kind,
  input  logic                   wr_crc_ok,
  input  logic [127:0]           wr_data,

  input  logic                   rd_request,
  output logic                   rd_valid,
  output logic [127:0]           rd_data,

  output logic                   head_valid,
  output logic [31:0]            head_completion_time,
  output logic [63:0]            head_capture_time,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic [TUNNEL_BITS-1:0] head_tunnel,
  output logic [1:0]             head_type,
  output logic                   head_loss,
  output logic [31:0]            head_watermark,
  input  logic                   head_credit,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [2:0]             cmd_op,
  input  logic [CONTEXT_BITS-1:0] cmd_context,
  input  logic [31:0]            cmd_argument,

  output logic                   sts_valid,
  output logic [31:0]            sts_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // timebase copy for completion and capture times
  logic [63:0] now;

  always_ff @(posedge clk) begin
    now <= ptp_time;
  end

  // ingress queue
  logic                       command_pending;
  logic [2:0]                 command_op;
  logic [CONTEXT_BITS-1:0]    command_context;
  logic [31:0]                command_argument;
  logic                       command_taken;
  logic                       issue_valid;
  logic                       issue_command;
  logic [1:0]                 issue_kind;
  logic [2:0]                 issue_lane;
  logic                       issue_crc_ok;
  logic [95:0]                issue_data;
  logic                       issue_accept;
  logic                       rewind;
  logic                       pop;
  logic [127:0]               oldest_data;

  bank_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_lane          (wr_lane),
    .wr_kind          (wr_kind),
    .wr_crc_ok        (wr_crc_ok),
    .wr_data          (wr_data),
    .command_pending  (command_pending),
    .command_op       (command_op),
    .command_context  (command_context),
    .command_argument (command_argument),
    .command_taken    (command_taken),
    .issue_valid      (issue_valid),
    .issue_command    (issue_command),
    .issue_kind       (issue_kind),
    .issue_lane       (issue_lane),
    .issue_crc_ok     (issue_crc_ok),
    .issue_data       (issue_data),
    .issue_accept     (issue_accept),
    .rewind           (rewind),
    .oldest_data      (oldest_data),
    .pop              (pop)
  );

  // context file
  logic [CONTEXT_BITS-1:0]    read_context;
  logic                       read_enable;
  logic [GENERATION_BITS-1:0] read_generation;
  logic                       read_anchor;
  logic [15:0]                read_expected;
  logic [QUOTA_BITS-1:0]      read_quota;
  logic [QUOTA_BITS-1:0]      read_count;
  logic                       read_holds;
  logic                       read_stale;
  logic                       read_timed_out;
  logic [5:0]                 read_slot;
  logic                       read_slot_full;
  logic [WINDOW-1:0]          read_bitmap;
  logic                       read_open;
  logic [TUNNEL_BITS-1:0]     read_tunnel;
  logic [1:0]                 read_type;
  logic [CONTEXT_BITS-1:0]    write_context;
  logic                       write_setup;
  logic [1:0]                 setup_type;
  logic [TUNNEL_BITS-1:0]     setup_tunnel;
  logic [GENERATION_BITS-1:0] setup_generation;
  logic [QUOTA_BITS-1:0]      setup_quota;
  logic                       write_anchor;
  logic [15:0]                anchor_expected;
  logic                       write_skip;
  logic                       skip_until_mode;
  logic                       skip_close_mode;
  logic                       skip_disable;
  logic [15:0]                skip_until;
  logic                       write_commit;
  logic [5:0]                 commit_slot;
  logic [SEGMENT_BITS-1:0]    commit_segment;
  logic                       commit_head;
  logic                       commit_progress;
  logic [23:0]                progress_time;
  logic                       count_increment;
  logic                       count_decrement;
  logic                       write_retire;
  logic [15:0]                retire_expected;
  logic                       retire_head_full;
  logic                       reader_release;
  logic [SEGMENT_BITS-1:0]    reader_segment;
  logic [CONTEXT_BITS-1:0]    reader_context;
  logic [CONTEXT_BITS-1:0]    retire_context;
  logic [5:0]                 retire_slot;
  logic [SEGMENT_BITS-1:0]    retire_pointer;
  logic                       load_enable;
  logic                       load_anchor;
  logic                       load_timeout;
  logic [15:0]                load_expected;
  logic [WINDOW-1:0]          load_bitmap;
  logic                       load_until_mode;
  logic                       load_full_mode;
  logic                       load_close_mode;
  logic                       load_disable;
  logic [15:0]                load_until;
  logic [23:0]                load_progress;
  logic                       load_open;
  logic                       load_loss;
  logic [SEGMENT_BITS-1:0]    load_first;
  logic [SEGMENT_BITS-1:0]    load_last;
  logic [LENGTH_BITS-1:0]     load_length;
  logic [6:0]                 load_segments;
  logic [31:0]                load_capture;
  logic [TUNNEL_BITS-1:0]     load_tunnel;
  logic [1:0]                 load_type;
  logic                       store;
  logic                       store_enable;
  logic                       store_anchor;
  logic [15:0]                store_expected;
  logic [WINDOW-1:0]          store_bitmap;
  logic                       store_head_full;
  logic                       store_until_mode;
  logic                       store_full_mode;
  logic                       store_close_mode;
  logic                       store_disable;
  logic [15:0]                store_until;
  logic [23:0]                store_progress;
  logic                       store_progressed;
  logic                       store_open;
  logic                       store_loss;
  logic [SEGMENT_BITS-1:0]    store_first;
  logic [SEGMENT_BITS-1:0]    store_last;
  logic [LENGTH_BITS-1:0]     store_length;
  logic [6:0]                 store_segments;
  logic [31:0]                store_capture;
  logic [CONTEXT_BITS-1:0]    timeout_context;
  logic                       timeout_in_flight;
  logic                       read_dropped;
  logic [15:0]                read_until;
  logic                       skip_keeps_mark;
  logic                       write_dropped;
  logic                       load_dropped;
  logic                       store_dropped;
  logic [5:0]                 flight_slot;
  logic                       slot_in_flight;
  logic                       timeout_emptied;
  logic                       ingress_release;
  logic [23:0]                timeout_progress;
  logic                       timeout_holds;
  logic                       timeout_empty;
  logic                       timeout_timed_out;
  logic                       timeout_set;
  logic                       stale_set;
  logic [CONTEXT_BITS-1:0]    timeout_set_context;
  logic [CONTEXTS-1:0]        skip_active;
  logic [CONTEXTS-1:0]        head_full;
  logic [CONTEXTS-1:0]        work;
  logic [CONTEXTS-1:0]        context_empty;

  context_file u_contexts (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .read_context        (read_context),
    .read_slot           (read_slot),
    .read_enable         (read_enable),
    .read_generation     (read_generation),
    .read_anchor         (read_anchor),
    .read_expected       (read_expected),
    .read_quota          (read_quota),
    .read_count          (read_count),
    .read_holds          (read_holds),
    .read_stale          (read_stale),
    .read_timed_out      (read_timed_out),
    .read_dropped        (read_dropped),
    .read_until          (read_until),
    .read_slot_full      (read_slot_full),
    .read_bitmap         (read_bitmap),
    .read_open           (read_open),
    .read_tunnel         (read_tunnel),
    .read_type           (read_type),
    .write_context       (write_context),
    .write_setup         (write_setup),
    .setup_type          (setup_type),
    .setup_tunnel        (setup_tunnel),
    .setup_generation    (setup_generation),
    .setup_quota         (setup_quota),
    .write_anchor        (write_anchor),
    .anchor_expected     (anchor_expected),
    .write_skip          (write_skip),
    .skip_until_mode     (skip_until_mode),
    .skip_close_mode     (skip_close_mode),
    .skip_disable        (skip_disable),
    .skip_keeps_mark     (skip_keeps_mark),
    .skip_until          (skip_until),
    .write_commit        (write_commit),
    .commit_slot         (commit_slot),
    .commit_segment      (commit_segment),
    .commit_head         (commit_head),
    .commit_progress     (commit_progress),
    .progress_time       (progress_time),
    .count_increment     (count_increment),
    .count_decrement     (count_decrement),
    .write_retire        (write_retire),
    .retire_expected     (retire_expected),
    .retire_head_full    (retire_head_full),
    .write_dropped       (write_dropped),
    .fragment_dropped    (ingress_release),
    .reader_decrement    (reader_release),
    .reader_context      (reader_context),
    .retire_context      (retire_context),
    .retire_slot         (retire_slot),
    .retire_pointer      (retire_pointer),
    .load_enable         (load_enable),
    .load_anchor         (load_anchor),
    .load_timeout        (load_timeout),
    .load_dropped        (load_dropped),
    .load_expected       (load_expected),
    .load_bitmap         (load_bitmap),
    .load_until_mode     (load_until_mode),
    .load_full_mode      (load_full_mode),
    .load_close_mode     (load_close_mode),
    .load_disable        (load_disable),
    .load_until          (load_until),
    .load_progress       (load_progress),
    .load_open           (load_open),
    .load_loss           (load_loss),
    .load_first          (load_first),
    .load_last           (load_last),
    .load_length         (load_length),
    .load_segments       (load_segments),
    .load_capture        (load_capture),
    .load_tunnel         (load_tunnel),
    .load_type           (load_type),
    .retire_write        (store),
    .store_enable        (store_enable),
    .store_anchor        (store_anchor),
    .store_expected      (store_expected),
    .store_bitmap        (store_bitmap),
    .store_head_full     (store_head_full),
    .store_dropped       (store_dropped),
    .store_until_mode    (store_until_mode),
    .store_full_mode     (store_full_mode),
    .store_close_mode    (store_close_mode),
    .store_disable       (store_disable),
    .store_until         (store_until),
    .store_progress      (store_progress),
    .store_progressed    (store_progressed),
    .store_open          (store_open),
    .store_loss          (store_loss),
    .store_first         (store_first),
    .store_last          (store_last),
    .store_length        (store_length),
    .store_segments      (store_segments),
    .store_capture       (store_capture),
    .timeout_context     (timeout_context),
    .timeout_progress    (timeout_progress),
    .timeout_holds       (timeout_holds),
    .timeout_empty       (timeout_empty),
    .timeout_timed_out   (timeout_timed_out),
    .timeout_set         (timeout_set),
    .stale_set           (stale_set),
    .timeout_set_context (timeout_set_context),
    .skip_active         (skip_active),
    .head_full           (head_full),
    .work                (work),
    .empty               (context_empty)
  );

  // header check and commit
  logic                    retire_busy;
  logic                    yield;
  logic [CONTEXTS-1:0]     busy_contexts;
  logic [CONTEXTS-1:0]     pipeline_contexts;
  logic                    free_valid;
  logic [SEGMENT_BITS-1:0] free_segment;
  logic                    allocate;
  logic [SEGMENT_BITS-1:0] ingress_segment;
  logic                    flag_write;
  logic                    flag_start;
  logic                    flag_end;
  logic [6:0]              flag_bytes_less_one;
  logic                    payload_push;
  logic [2:0]              payload_beat;
  logic [SEGMENT_BITS-1:0] payload_segment;
  logic [127:0]            payload_data;
  logic                    payload_full;
  logic                    payload_backlog;
  logic                    commit_grant;
  logic                    commit_link_write;
  logic [31:0]             commit_link_data;
  logic                    event_duplicate;
  logic                    event_generation;
  logic                    event_quota;
  logic                    event_no_free;
  logic                    command_done;
  logic                    command_closing;
  logic                    scan_push;
  logic [4:0]              queue_occupancy;
  logic                    queue_reserved;
  logic                    commit_push;
  logic [31:0]             commit_capture;
  logic [LENGTH_BITS-1:0]  commit_length;
  logic [TUNNEL_BITS-1:0]  commit_tunnel;
  logic [1:0]              commit_type;
  logic                    commit_loss;
  logic [SEGMENT_BITS-1:0] commit_first;

  window_tracker u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .now                 (now[23:0]),
    .issue_valid         (issue_valid),
    .issue_command       (issue_command),
    .issue_kind          (issue_kind),
    .issue_lane          (issue_lane),
    .issue_crc_ok        (issue_crc_ok),
    .issue_data          (issue_data),
    .issue_accept        (issue_accept),
    .rewind              (rewind),
    .pop                 (pop),
    .oldest_data         (oldest_data),
    .read_context        (read_context),
    .read_slot           (read_slot),
    .read_enable         (read_enable),
    .read_generation     (read_generation),
    .read_anchor         (read_anchor),
    .read_expected       (read_expected),
    .read_quota          (read_quota),
    .read_count          (read_count),
    .read_holds          (read_holds),
    .read_stale          (read_stale),
    .read_timed_out      (read_timed_out),
    .read_dropped        (read_dropped),
    .read_until          (read_until),
    .read_slot_full      (read_slot_full),
    .read_bitmap         (read_bitmap),
    .read_open           (read_open),
    .read_tunnel         (read_tunnel),
    .read_type           (read_type),
    .skip_active         (skip_active),
    .head_full           (head_full),
    .write_context       (write_context),
    .write_setup         (write_setup),
    .setup_type          (setup_type),
    .setup_tunnel        (setup_tunnel),
    .setup_generation    (setup_generation),
    .setup_quota         (setup_quota),
    .write_anchor        (write_anchor),
    .anchor_expected     (anchor_expected),
    .write_skip          (write_skip),
    .skip_until_mode     (skip_until_mode),
    .skip_close_mode     (skip_close_mode),
    .skip_disable        (skip_disable),
    .skip_keeps_mark     (skip_keeps_mark),
    .skip_until          (skip_until),
    .write_commit        (write_commit),
    .commit_slot         (commit_slot),
    .commit_segment      (commit_segment),
    .commit_head         (commit_head),
    .commit_progress     (commit_progress),
    .progress_time       (progress_time),
    .count_increment     (count_increment),
    .count_decrement     (count_decrement),
    .write_retire        (write_retire),
    .retire_expected     (retire_expected),
    .retire_head_full    (retire_head_full),
    .write_dropped       (write_dropped),
    .retire_busy         (retire_busy),
    .retire_context      (retire_context),
    .yield               (yield),
    .busy_contexts       (busy_contexts),
    .pipeline_contexts   (pipeline_contexts),
    .flight_slot         (flight_slot),
    .slot_in_flight      (slot_in_flight),
    .timeout_emptied     (timeout_emptied),
    .timeout_context     (timeout_context),
    .timeout_in_flight   (timeout_in_flight),
    .completion_busy     (scan_push),
    .queue_occupancy     (queue_occupancy),
    .completion_reserve  (queue_reserved),
    .completion_push     (commit_push),
    .completion_capture  (commit_capture),
    .completion_length   (commit_length),
    .completion_tunnel   (commit_tunnel),
    .completion_type     (commit_type),
    .completion_loss     (commit_loss),
    .completion_first    (commit_first),
    .free_valid          (free_valid),
    .free_segment        (free_segment),
    .allocate            (allocate),
    .release_segment     (ingress_release),
    .released_segment    (ingress_segment),
    .flag_write          (flag_write),
    .flag_start          (flag_start),
    .flag_end            (flag_end),
    .flag_bytes_less_one (flag_bytes_less_one),
    .push                (payload_push),
    .push_beat           (payload_beat),
    .push_segment        (payload_segment),
    .push_data           (payload_data),
    .push_full           (payload_full),
    .link_grant          (commit_grant),
    .link_write          (commit_link_write),
    .link_data           (commit_link_data),
    .event_duplicate     (event_duplicate),
    .event_generation    (event_generation),
    .event_quota         (event_quota),
    .event_no_free       (event_no_free),
    .command_done        (command_done),
    .command_closing     (command_closing)
  );

  // retire scan
  logic [SEGMENT_BITS-1:0] retire_flag_segment;
  logic                    retire_flag_start;
  logic                    retire_flag_end;
  logic [6:0]              retire_flag_bytes_less_one;
  logic                    retire_link_claim;
  logic                    retire_link_grant;
  logic                    retire_link_access;
  logic                    retire_link_write;
  logic [SEGMENT_BITS-1:0] retire_link_segment;
  logic [31:0]             retire_link_data;
  logic [31:0]             link_read_data;
  logic                    completion_push;
  logic [63:0]             completion_capture_time;
  logic [LENGTH_BITS-1:0]  completion_length;
  logic [TUNNEL_BITS-1:0]  completion_tunnel;
  logic [1:0]              completion_type;
  logic                    completion_loss;
  logic [CONTEXT_BITS-1:0] completion_context;
  logic [SEGMENT_BITS-1:0] completion_first;
  logic [63:0]             scan_capture_time;
  logic [LENGTH_BITS-1:0]  scan_length;
  logic [TUNNEL_BITS-1:0]  scan_tunnel;
  logic [1:0]              scan_type;
  logic                    scan_loss;
  logic [CONTEXT_BITS-1:0] scan_context;
  logic [SEGMENT_BITS-1:0] scan_first;
  logic [23:0]             timeout;
  logic                    event_timeout;
  logic                    event_lost;
  logic [15:0]             lost_count;
  logic                    close_done;
  logic [CONTEXT_BITS-1:0] close_context;

  bank_retire_scan u_retire (
    .clk                 (clk),
    .rst_n               (rst_n),
    .now                 (now),
    .timeout             (timeout),
    .work                (work),
    .busy_contexts       (busy_contexts),
    .pipeline_contexts   (pipeline_contexts),
    .flight_slot         (flight_slot),
    .slot_in_flight      (slot_in_flight),
    .timeout_emptied     (timeout_emptied),
    .yield               (yield),
    .busy                (retire_busy),
    .held_context        (retire_context),
    .slot                (retire_slot),
    .pointer             (retire_pointer),
    .load_enable         (load_enable),
    .load_anchor         (load_anchor),
    .load_timeout        (load_timeout),
    .load_dropped        (load_dropped),
    .load_expected       (load_expected),
    .load_bitmap         (load_bitmap),
    .load_until_mode     (load_until_mode),
    .load_full_mode      (load_full_mode),
    .load_close_mode     (load_close_mode),
    .load_disable        (load_disable),
    .load_until          (load_until),
    .load_progress       (load_progress),
    .load_open           (load_open),
    .load_loss           (load_loss),
    .load_first          (load_first),
    .load_last           (load_last),
    .load_length         (load_length),
    .load_segments       (load_segments),
    .load_capture        (load_capture),
    .load_tunnel         (load_tunnel),
    .load_type           (load_type),
    .store               (store),
    .store_enable        (store_enable),
    .store_anchor        (store_anchor),
    .store_expected      (store_expected),
    .store_bitmap        (store_bitmap),
    .store_head_full     (store_head_full),
    .store_dropped       (store_dropped),
    .store_until_mode    (store_until_mode),
    .store_full_mode     (store_full_mode),
    .store_close_mode    (store_close_mode),
    .store_disable       (store_disable),
    .store_until         (store_until),
    .store_progress      (store_progress),
    .store_progressed    (store_progressed),
    .store_open          (store_open),
    .store_loss          (store_loss),
    .store_first         (store_first),
    .store_last          (store_last),
    .store_length        (store_length),
    .store_segments      (store_segments),
    .store_capture       (store_capture),
    .flag_segment        (retire_flag_segment),
    .flag_start          (retire_flag_start),
    .flag_end            (retire_flag_end),
    .flag_bytes_less_one (retire_flag_bytes_less_one),
    .link_claim          (retire_link_claim),
    .link_grant          (retire_link_grant),
    .link_access         (retire_link_access),
    .link_write          (retire_link_write),
    .link_segment        (retire_link_segment),
    .link_data           (retire_link_data),
    .link_read_data      (link_read_data),
    .queue_occupancy     (queue_occupancy),
    .queue_reserved      (queue_reserved),
    .push                (scan_push),
    .push_capture_time   (scan_capture_time),
    .push_length         (scan_length),
    .push_tunnel         (scan_tunnel),
    .push_type           (scan_type),
    .push_loss           (scan_loss),
    .push_context        (scan_context),
    .push_first          (scan_first),
    .timeout_context     (timeout_context),
    .timeout_progress    (timeout_progress),
    .timeout_holds       (timeout_holds),
    .timeout_empty       (timeout_empty),
    .timeout_timed_out   (timeout_timed_out),
    .timeout_in_flight   (timeout_in_flight),
    .timeout_set         (timeout_set),
    .stale_set           (stale_set),
    .timeout_set_context (timeout_set_context),
    .event_timeout       (event_timeout),
    .event_lost          (event_lost),
    .lost_count          (lost_count),
    .close_done          (close_done),
    .close_context       (close_context)
  );

  // completion entries from the scan, or from a retire at commit, never both in one cycle
  logic [31:0] commit_capture_high;

  assign commit_capture_high = now[63:32] - 32'(commit_capture > now[31:0]);

  always_comb begin
    completion_push = scan_push || commit_push;
    if (scan_push) begin
      completion_capture_time = scan_capture_time;
      completion_length       = scan_length;
      completion_tunnel       = scan_tunnel;
      completion_type         = scan_type;
      completion_loss         = scan_loss;
      completion_context      = scan_context;
      completion_first        = scan_first;
    end else begin
      completion_capture_time = {commit_capture_high, commit_capture};
      completion_length       = commit_length;
      completion_tunnel       = commit_tunnel;
      completion_type         = commit_type;
      completion_loss         = commit_loss;
      completion_context      = write_context;
      completion_first        = commit_first;
    end
  end

  // free list and segment flags
  segment_allocator u_segments (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .free_valid              (free_valid),
    .free_segment            (free_segment),
    .allocate                (allocate),
    .release_ingress         (ingress_release),
    .release_ingress_segment (ingress_segment),
    .release_reader          (reader_release),
    .release_reader_segment  (reader_segment),
    .flag_write              (flag_write),
    .flag_segment            (commit_segment),
    .flag_start              (flag_start),
    .flag_end                (flag_end),
    .flag_bytes_less_one     (flag_bytes_less_one),
    .read_segment            (retire_flag_segment),
    .read_start              (retire_flag_start),
    .read_end                (retire_flag_end),
    .read_bytes_less_one     (retire_flag_bytes_less_one)
  );

  // link RAM
  logic                    reader_link_read;
  logic [SEGMENT_BITS-1:0] reader_link_segment;

  link_store u_links (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reader_read    (reader_link_read),
    .reader_segment (reader_link_segment),
    .retire_claim   (retire_link_claim),
    .retire_grant   (retire_link_grant),
    .retire_access  (retire_link_access),
    .retire_write   (retire_link_write),
    .retire_segment (retire_link_segment),
    .retire_data    (retire_link_data),
    .commit_grant   (commit_grant),
    .commit_write   (commit_link_write),
    .commit_segment (commit_segment),
    .commit_data    (commit_link_data),
    .read_data      (link_read_data)
  );

  // payload RAMs
  logic                    read_valid;
  logic [2:0]              read_beat;
  logic [SEGMENT_BITS-1:0] read_segment;
  logic                    data_valid;
  logic [127:0]            data;

  payload_store u_payload (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (payload_push),
    .push_beat    (payload_beat),
    .push_segment (payload_segment),
    .push_data    (payload_data),
    .full         (payload_full),
    .backlog      (payload_backlog),
    .read_valid   (read_valid),
    .read_beat    (read_beat),
    .read_segment (read_segment),
    .data_valid   (data_valid),
    .data         (data)
  );

  // completion queue
  logic                    current_valid;
  logic [SEGMENT_BITS-1:0] current_first;
  logic [LENGTH_BITS-1:0]  current_length;
  logic [CONTEXT_BITS-1:0] current_context;
  logic                    next_valid;
  logic [SEGMENT_BITS-1:0] next_first;
  logic [LENGTH_BITS-1:0]  next_length;
  logic [CONTEXT_BITS-1:0] next_context;
  logic                    finish;

  completion_queue u_completions (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .now                  (now[31:0]),
    .push                 (completion_push),
    .push_capture_time    (completion_capture_time),
    .push_length          (completion_length),
    .push_tunnel          (completion_tunnel),
    .push_type            (completion_type),
    .push_loss            (completion_loss),
    .push_context         (completion_context),
    .push_first           (completion_first),
    .occupancy            (queue_occupancy),
    .head_valid           (head_valid),
    .head_completion_time (head_completion_time),
    .head_capture_time    (head_capture_time),
    .head_length          (head_length),
    .head_tunnel          (head_tunnel),
    .head_type            (head_type),
    .head_loss            (head_loss),
    .head_watermark       (head_watermark),
    .head_credit          (head_credit),
    .write_backlog        (payload_backlog),
    .current_valid        (current_valid),
    .current_first        (current_first),
    .current_length       (current_length),
    .current_context      (current_context),
    .next_valid           (next_valid),
    .next_first           (next_first),
    .next_length          (next_length),
    .next_context         (next_context),
    .finish               (finish)
  );

  // merger reads
  bank_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rd_request       (rd_request),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .current_valid    (current_valid),
    .current_first    (current_first),
    .current_length   (current_length),
    .current_context  (current_context),
    .next_valid       (next_valid),
    .next_first       (next_first),
    .next_length      (next_length),
    .next_context     (next_context),
    .finish           (finish),
    .link_read        (reader_link_read),
    .link_segment     (reader_link_segment),
    .link_data        (link_read_data),
    .read_valid       (read_valid),
    .read_beat        (read_beat),
    .read_segment     (read_segment),
    .data_valid       (data_valid),
    .data             (data),
    .release_segment  (reader_release),
    .released_segment (reader_segment),
    .released_context (reader_context)
  );

  // commands and counters
  bank_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_context       (cmd_context),
    .cmd_argument      (cmd_argument),
    .sts_valid         (sts_valid),
    .sts_data          (sts_data),
    .command_pending   (command_pending),
    .command_op        (command_op),
    .command_context   (command_context),
    .command_argument  (command_argument),
    .command_taken     (command_taken),
    .command_done      (command_done),
    .command_closing   (command_closing),
    .close_done        (close_done),
    .close_context     (close_context),
    .context_empty     (context_empty),
    .timeout           (timeout),
    .event_packet      (completion_push),
    .event_packet_loss (completion_loss),
    .event_duplicate   (event_duplicate),
    .event_generation  (event_generation),
    .event_quota       (event_quota),
    .event_no_free     (event_no_free),
    .event_timeout     (event_timeout),
    .event_lost        (event_lost),
    .lost_count        (lost_count)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(scan_push && commit_push))
      else $error("retire scan and a retire at commit pushed in one cycle");
    end
  end

endmodule
