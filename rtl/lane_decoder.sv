// The lane decoder finds and checks fragments, looks up their tunnel and hands their words to
// the crossbar. A good header waits in the header register while its stream is looked up in
// the tunnel map, and then leaves as two HEADER words (the info word and the capture time).
// Payload words follow one a cycle, but the last one waits in the output register until the
// trailer has been checked and leaves as LAST with the CRC result. An overflow or a lane
// reset after the header was passed ends the fragment with ABORT instead.
module lane_decoder
  import seaspray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [63:0]                ptp_time,

  input  logic                       lane_active,
  input  logic                       word_valid,
  output logic                       word_ready,
  input  logic                       word_overflow,
  input  logic [63:0]                word_data,

  output logic                       map_request,
  output logic [5:0]                 map_stream,
  input  logic                       map_grant,
  input  logic                       map_result_valid,
  input  logic                       map_result_hit,
  input  logic [1:0]                 map_result_bank,
  input  logic [CONTEXT_BITS-1:0]    map_result_context,
  input  logic [GENERATION_BITS-1:0] map_result_generation,

  output logic                       dec_valid,
  input  logic                       dec_ready,
  output logic [1:0]                 dec_kind,
  output logic [1:0]                 dec_bank,
  output logic                       dec_crc_ok,
  output logic [63:0]                dec_data,

  output logic                       event_fragment,
  output logic                       event_bad_header,
  output logic                       event_crc_error,
  output logic                       event_overflow,
  output logic                       event_unmapped
);

  typedef enum logic [2:0] {
    SEARCH,
    HEADER,
    LOOKUP,
    INFO,
    PAYLOAD,
    TRAILER
  } state_t;

  logic                       active;
  logic                       lane_reset;
  state_t                     state;
  state_t                     state_next;

  logic                       in_valid;
  logic                       in_overflow;
  logic [63:0]                in_word;
  logic                       skid_valid;
  logic                       skid_overflow;
  logic [63:0]                skid_word;
  logic                       accept;
  logic                       take;
  logic                       in_load;
  logic                       skid_load;
  logic                       in_clk;
  logic                       skid_clk;

  logic [7:0]                 header_check;
  logic                       header_good;
  logic [4:0]                 header_words;
  logic [15:0]                header_sequence;
  logic                       header_start;
  logic                       header_end;
  logic [7:0]                 header_length;
  logic [5:0]                 header_stream;
  logic [63:0]                capture_time;
  logic                       header_clk;

  logic [31:0]                crc;
  logic                       crc_restart;
  logic [31:0]                crc_from_state;
  logic [31:0]                crc_from_data;
  logic [31:0]                crc_from_start;
  logic [31:0]                crc_next;
  logic                       crc_load;
  logic                       crc_clk;
  logic                       crc_ok;

  logic                       mapped;
  logic [1:0]                 entry_bank;
  logic [CONTEXT_BITS-1:0]    entry_context;
  logic [GENERATION_BITS-1:0] entry_generation;
  logic [4:0]                 words_left;
  logic [63:0]                anchor;
  logic                       anchor_clear;
  logic [63:0]                info_word;

  logic                       take_wanted;
  logic                       take_header;
  logic                       found_header;
  logic                       payload_wanted;
  logic                       take_payload;
  logic                       want_info;
  logic                       want_payload;
  logic                       want_last;
  logic                       needs_out;
  logic                       fsm_free;
  logic                       stall;
  logic                       load_info;
  logic                       load_payload;
  logic                       load_last;
  logic                       release_last;
  logic                       fsm_abort;
  logic                       bad_header;
  logic                       crc_error;
  logic                       overflow_seen;
  logic                       unmapped;

  logic                       out_valid;
  logic [1:0]                 out_kind;
  logic [1:0]                 out_bank;
  logic                       out_crc_ok;
  logic [63:0]                out_data;
  logic                       last_held;
  logic                       time_owed;
  logic                       abort_owed;
  logic                       open;
  logic                       out_free;
  logic                       abort_now;
  logic                       convert_last;
  logic                       load_time;
  logic                       load_abort;
  logic                       out_data_load;
  logic                       out_clk;

  // The lane's reset clears the decoder but not the output register, which still owes the
  // crossbar an ABORT for a fragment whose header it passed.
  assign active = rst_n & lane_active;
  assign lane_reset = rst_n & ~lane_active;

  // input stage with a skid register, so that the ready to the CDC RAM is a flop
  assign word_ready = active & ~skid_valid;
  assign accept = word_valid & word_ready;
  assign in_load = (~in_valid | take) & (skid_valid | accept);
  assign skid_load = accept & in_valid & ~take;

  always_ff @(posedge clk) begin
    if (!active) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!in_valid || take) begin
        in_valid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= in_valid & ~take;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= skid_valid ? skid_word : word_data;
    in_overflow <= skid_valid ? skid_overflow : word_overflow;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= word_data;
    skid_overflow <= word_overflow;
  end

  // header check
  crc8_d48 u_header_check (
    .data (in_word[47:0]),
    .crc  (header_check)
  );

  assign header_good = in_word[63:56] == HEADER_SYNC &&
                       in_word[55:48] == header_check &&
                       in_word[47:38] == '0 &&
                       in_word[13:8] == '0 &&
                       in_word[7:0] != '0 &&
                       (!in_word[7] || in_word[6:0] == '0) &&
                       (in_word[14] || in_word[7:0] == 8'd128);
  assign header_words = in_word[7:3] + {4'd0, |in_word[2:0]};

  // Every word that may be a header is taken into the header register, with the time, so
  // that neither the input stage nor these enables wait for the header check.
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_sequence <= in_word[31:16];
    header_start <= in_word[15];
    header_end <= in_word[14];
    header_length <= in_word[7:0];
    header_stream <= in_word[37:32];
    capture_time <= ptp_time;
  end

  // CRC-32 over the header and payload words. The CRC is linear, so we split it into the
  // part from the state and the part from the word, and choose the start value after the
  // XOR trees rather than in front of them.
  assign crc_restart = state == SEARCH || state == HEADER;

  crc32_d64 u_crc_state (
    .crc_in  (crc),
    .data    (64'd0),
    .crc_out (crc_from_state)
  );

  crc32_d64 u_crc_data (
    .crc_in  (32'd0),
    .data    (in_word),
    .crc_out (crc_from_data)
  );

  crc32_d64 u_crc_start (
    .crc_in  (32'hFFFFFFFF),
    .data    (64'd0),
    .crc_out (crc_from_start)
  );

  assign crc_next = crc_from_data ^ (crc_restart ? crc_from_start : crc_from_state);

  assign crc_load = take_header | take_payload;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  assign crc_ok = in_word[31:0] == ~crc && in_word[63:32] == '0;

  // Framing. The state machine decides as if the output register were free, and the stall
  // from the crossbar's ready is applied last, to keep ready off the long paths.
  always_comb begin
    state_next = state;
    take_wanted = 1'b0;
    take_header = 1'b0;
    found_header = 1'b0;
    payload_wanted = 1'b0;
    want_info = 1'b0;
    want_payload = 1'b0;
    want_last = 1'b0;
    release_last = 1'b0;
    fsm_abort = 1'b0;
    bad_header = 1'b0;
    crc_error = 1'b0;
    overflow_seen = 1'b0;
    unmapped = 1'b0;
    if (active) begin
      unique case (state)
        SEARCH, HEADER: begin
          if (in_valid && !time_owed) begin
            take_wanted = 1'b1;
            take_header = ~in_overflow;
            if (in_overflow) begin
              overflow_seen = 1'b1;
              state_next = SEARCH;
            end else if (header_good) begin
              found_header = 1'b1;
              state_next = LOOKUP;
            end else begin
              bad_header = state == HEADER;
              state_next = SEARCH;
            end
          end
        end
        LOOKUP: begin
          if (map_result_valid && !map_request) begin
            unmapped = ~map_result_hit;
            state_next = map_result_hit ? INFO : PAYLOAD;
          end
        end
        INFO: begin
          want_info = 1'b1;
          state_next = PAYLOAD;
        end
        PAYLOAD: begin
          if (in_valid) begin
            take_wanted = 1'b1;
            if (in_overflow) begin
              overflow_seen = 1'b1;
              fsm_abort = mapped;
              state_next = SEARCH;
            end else begin
              payload_wanted = 1'b1;
              want_payload = mapped && words_left != 5'd1;
              want_last = mapped && words_left == 5'd1;
              if (words_left == 5'd1) begin
                state_next = TRAILER;
              end
            end
          end
        end
        TRAILER: begin
          if (in_valid) begin
            take_wanted = 1'b1;
            if (in_overflow) begin
              overflow_seen = 1'b1;
              fsm_abort = mapped;
              state_next = SEARCH;
            end else begin
              release_last = mapped;
              crc_error = ~crc_ok;
              state_next = crc_ok ? HEADER : SEARCH;
            end
          end
        end
        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  assign needs_out = want_info | want_payload | want_last;
  assign fsm_free = out_free & ~time_owed & ~abort_owed;
  assign stall = needs_out & ~fsm_free;
  assign take = take_wanted & ~stall;
  assign take_payload = payload_wanted & ~stall;
  assign load_info = want_info & ~stall;
  assign load_payload = want_payload & ~stall;
  assign load_last = want_last & ~stall;

  always_ff @(posedge clk) begin
    if (!active) begin
      state <= SEARCH;
    end else if (!stall) begin
      state <= state_next;
    end
  end

  // tunnel lookup
  assign map_stream = header_stream;

  always_ff @(posedge clk) begin
    if (!active) begin
      map_request <= 1'b0;
    end else if (found_header) begin
      map_request <= 1'b1;
    end else if (map_grant) begin
      map_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP && map_result_valid && !map_request) begin
      entry_bank <= map_result_bank;
      entry_context <= map_result_context;
      entry_generation <= map_result_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      mapped <= 1'b0;
      words_left <= '0;
    end else begin
      if (state == LOOKUP && map_result_valid && !map_request) begin
        mapped <= map_result_hit;
      end
      if (take_header) begin
        words_left <= header_words;
      end else if (take_payload) begin
        words_left <= words_left - 5'd1;
      end
    end
  end

  // Every stream anchors again after a reset of the lane. The bit is cleared only when a
  // header of the stream goes to the crossbar, so unmapped fragments leave it set. We clear
  // it a cycle after the info word was loaded, to keep the crossbar's ready off the 64 bits.
  // The header register holds the stream until the next header, many cycles later.
  always_ff @(posedge clk) begin
    if (!active) begin
      anchor_clear <= 1'b0;
    end else begin
      anchor_clear <= load_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      anchor <= '1;
    end else if (anchor_clear) begin
      anchor[header_stream] <= 1'b0;
    end
  end

  always_comb begin
    info_word = '0;
    info_word[HB_SEQUENCE_LSB +: 16] = header_sequence;
    info_word[HB_START] = header_start;
    info_word[HB_END] = header_end;
    info_word[HB_ANCHOR] = anchor[header_stream];
    info_word[HB_LENGTH_LSB +: 8] = header_length;
    info_word[HB_GENERATION_LSB +: GENERATION_BITS] = entry_generation;
    info_word[HB_CONTEXT_LSB +: CONTEXT_BITS] = entry_context;
  end

  // output register
  assign out_free = out_valid ? dec_ready : ~last_held;
  assign abort_now = fsm_abort | lane_reset;
  assign convert_last = abort_now & last_held;
  assign load_time = out_free & time_owed;
  assign load_abort = out_free & ~time_owed & (abort_owed | (abort_now & open));
  assign out_data_load = load_time | load_info | load_payload | load_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= BEAT_HEADER;
      out_bank <= '0;
      out_crc_ok <= 1'b0;
      last_held <= 1'b0;
      time_owed <= 1'b0;
      abort_owed <= 1'b0;
      open <= 1'b0;
    end else begin
      if (convert_last) begin
        out_valid <= 1'b1;
        out_kind <= BEAT_ABORT;
        last_held <= 1'b0;
        open <= 1'b0;
      end else if (release_last) begin
        out_valid <= 1'b1;
        out_crc_ok <= crc_ok;
        last_held <= 1'b0;
        open <= 1'b0;
      end else if (out_free) begin
        if (time_owed) begin
          out_valid <= 1'b1;
          out_kind <= BEAT_HEADER;
          time_owed <= 1'b0;
        end else if (abort_owed || (abort_now && open)) begin
          out_valid <= 1'b1;
          out_kind <= BEAT_ABORT;
          open <= 1'b0;
        end else if (want_info) begin
          out_valid <= 1'b1;
          out_kind <= BEAT_HEADER;
          out_bank <= entry_bank;
          time_owed <= 1'b1;
          open <= 1'b1;
        end else if (want_payload) begin
          out_valid <= 1'b1;
          out_kind <= BEAT_PAYLOAD;
        end else if (want_last) begin
          out_valid <= 1'b0;
          out_kind <= BEAT_LAST;
          last_held <= 1'b1;
        end else begin
          out_valid <= 1'b0;
        end
      end
      abort_owed <= (abort_owed | (abort_now & open & ~last_held)) & ~load_abort;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (time_owed) begin
      out_data <= capture_time;
    end else if (state == INFO) begin
      out_data <= info_word;
    end else begin
      out_data <= in_word;
    end
  end

  assign dec_valid = out_valid;
  assign dec_kind = out_kind;
  assign dec_bank = out_bank;
  assign dec_crc_ok = out_crc_ok;
  assign dec_data = out_data;

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_fragment <= 1'b0;
      event_bad_header <= 1'b0;
      event_crc_error <= 1'b0;
      event_overflow <= 1'b0;
      event_unmapped <= 1'b0;
    end else begin
      event_fragment <= load_info;
      event_bad_header <= bad_header;
      event_crc_error <= crc_error;
      event_overflow <= overflow_seen;
      event_unmapped <= unmapped;
    end
  end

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

  // checks
  output_held: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(dec_valid && !dec_ready) ||
    (dec_valid && dec_kind == $past(dec_kind) && dec_data == $past(dec_data))
  ) else $error("word to the crossbar changed before it was taken");

  payload_inside_fragment: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !(load_payload || load_last) || (open && !time_owed)
  ) else $error("payload word outside a fragment");

  info_between_fragments: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !load_info || (!open && !abort_owed)
  ) else $error("header passed while a fragment is still open");

  last_word_waiting: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !release_last || last_held
  ) else $error("trailer checked with no last word held");

  result_awaited: assert property (
    @(posedge clk) disable iff (!active || !reset_seen)
    !map_result_valid || (state == LOOKUP && !map_request)
  ) else $error("tunnel map result that no lookup waits for");

  payload_counted: assert property (
    @(posedge clk) disable iff (!active || !reset_seen)
    state != PAYLOAD || words_left != '0
  ) else $error("payload state with no words left");

endmodule
