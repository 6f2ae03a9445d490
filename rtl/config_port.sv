// Configuration port: runs in-band commands one at a time and queues one status record for each.
// Words are collected first, then the command is decoded, the context it names is looked up in the
// port's own tables (enable, quota, generation and each bank's quota sum), and it executes through the
// tunnel map, the banks' command ports or the lane counters held here. The reply goes into a four-entry
// queue that the merger drains between packet records.
module config_port
  import seaspray_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [31:0]                   time_low,

  input  logic                          cfg_valid,
  output logic                          cfg_ready,
  input  logic [31:0]                   cfg_data,
  input  logic                          cfg_last,

  output logic                          map_cfg_valid,
  output logic                          map_cfg_write,
  output logic [8:0]                    map_cfg_index,
  output logic                          map_cfg_valid_bit,
  output logic [1:0]                    map_cfg_bank,
  output logic [CONTEXT_BITS-1:0]       map_cfg_context,
  output logic [GENERATION_BITS-1:0]    map_cfg_generation,
  input  logic                          map_cfg_done,
  input  logic [31:0]                   map_cfg_read_entry,

  input  logic [LANES-1:0]              event_fragment,
  input  logic [LANES-1:0]              event_bad_header,
  input  logic [LANES-1:0]              event_crc_error,
  input  logic [LANES-1:0]              event_overflow,
  input  logic [LANES-1:0]              event_unmapped,

  output logic [BANKS-1:0]              cmd_valid,
  input  logic [BANKS-1:0]              cmd_ready,
  output logic [2:0]                    cmd_op,
  output logic [CONTEXT_BITS-1:0]       cmd_context,
  output logic [31:0]                   cmd_argument,
  input  logic [BANKS-1:0]              sts_valid,
  input  logic [BANKS-1:0][31:0]        sts_data,

  input  logic [BANKS-1:0][3:0]         read_latency_max,

  output logic                          reply_valid,
  input  logic                          reply_ready,
  output logic [127:0]                  reply_data
);

  localparam int LANE_COUNTERS = 5;
  localparam int REPLY_DEPTH = 4;
  localparam logic [9:0] BANK_SEGMENTS = 10'(SEGMENTS);
  localparam logic [23:0] LONGEST_TIMEOUT = 24'd8388608;

  typedef enum logic [3:0] {
    WAIT_COMMAND,
    WAIT_ARGUMENT,
    SKIP_WORDS,
    DECODE,
    LOOKUP,
    EXECUTE,
    MAP_WAIT,
    CLEAR_READ,
    CLEAR_WAIT,
    BANK_WAIT,
    REPLY
  } state_t;

  typedef struct packed {
    logic [31:0] time_low;
    logic [1:0]  result;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [31:0] data;
  } reply_t;

  state_t      state;
  state_t      state_next;
  logic        word_accept;
  logic        cfg_ready_q;
  logic [2:0]  reply_count;
  logic [2:0]  reply_count_next;
  logic        reply_push;
  logic        reply_pop;

  // command words
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [8:0]  argument_a;
  logic [1:0]  argument_type;
  logic [24:0] argument_b;
  logic [1:0]  words;
  logic        first_word_clk;
  logic        second_word_clk;

  assign word_accept = cfg_valid && cfg_ready;

  clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (word_accept && state == WAIT_COMMAND),
    .test_enable (scan_en),
    .gated_clk   (first_word_clk)
  );

  clock_gate u_second_word_gate (
    .clk         (clk),
    .enable      (word_accept && state == WAIT_ARGUMENT),
    .test_enable (scan_en),
    .gated_clk   (second_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    opcode <= cfg_data[31:24];
    tag <= cfg_data[23:16];
    argument_a <= cfg_data[8:0];
  end

  always_ff @(posedge second_word_clk) begin
    argument_type <= cfg_data[29:28];
    argument_b <= cfg_data[24:0];
  end

  always_ff @(posedge clk) begin
    if (word_accept) begin
      case (state)
        WAIT_COMMAND: words <= 2'd1;
        WAIT_ARGUMENT: words <= cfg_last ? 2'd2 : 2'd3;
        default: ;
      endcase
    end
  end

  // decode
  logic       known;
  logic [1:0] expected_words;
  logic       context_command;
  logic       bad_command;

  always_comb begin
    known = 1'b1;
    expected_words = 2'd1;
    context_command = 1'b0;
    case (opcode)
      OP_MAP_WRITE: expected_words = 2'd2;
      OP_MAP_READ: ;
      OP_CTX_SETUP: begin
        expected_words = 2'd2;
        context_command = 1'b1;
      end
      OP_CTX_FLUSH, OP_CTX_DISABLE: context_command = 1'b1;
      OP_SET_TIMEOUT: expected_words = 2'd2;
      OP_COUNTER_READ: ;
      default: known = 1'b0;
    endcase
  end

  assign bad_command = !known || words != expected_words
                       || (context_command && int'(argument_a[5:0]) >= CONTEXTS)
                       || (opcode == OP_SET_TIMEOUT
                           && (argument_b[23:0] == '0 || argument_b[23:0] > LONGEST_TIMEOUT));

  // target context
  logic [1:0]              target_bank;
  logic [CONTEXT_BITS-1:0] target_context;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if (opcode == OP_MAP_WRITE) begin
        target_bank <= argument_b[9:8];
        target_context <= argument_b[5:0];
      end else begin
        target_bank <= argument_a[7:6];
        target_context <= argument_a[5:0];
      end
    end
  end

  // context tables
  logic [BANKS-1:0][CONTEXTS-1:0]                      context_enabled;
  logic [BANKS-1:0][CONTEXTS-1:0][GENERATION_BITS-1:0] context_generation;
  logic [BANKS-1:0][CONTEXTS-1:0][QUOTA_BITS-1:0]      context_quota;
  logic [BANKS-1:0][QUOTA_BITS-1:0]                    quota_sum;

  logic                       selected_enabled;
  logic [GENERATION_BITS-1:0] selected_generation;
  logic [QUOTA_BITS-1:0]      selected_quota;
  logic [QUOTA_BITS-1:0]      selected_sum;
  logic [QUOTA_BITS-1:0]      requested_quota;
  logic [GENERATION_BITS-1:0] new_generation;
  logic                       quota_fits;
  logic                       setup_accept;
  logic                       disable_done;
  logic                       status_done;

  assign requested_quota = argument_b[QUOTA_BITS-1:0];
  assign new_generation = selected_generation + GENERATION_BITS'(1);
  assign setup_accept = state == EXECUTE && opcode == OP_CTX_SETUP && !selected_enabled && quota_fits;
  assign disable_done = state == BANK_WAIT && opcode == OP_CTX_DISABLE && status_done;

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      selected_enabled <= 1'b0;
      selected_generation <= '0;
      selected_quota <= '0;
      selected_sum <= quota_sum[target_bank];
      quota_fits <= requested_quota != '0
                    && {1'b0, quota_sum[target_bank]} + {1'b0, requested_quota} <= BANK_SEGMENTS;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < CONTEXTS; index++) begin
          if (target_bank == 2'(bank) && target_context == CONTEXT_BITS'(index)) begin
            selected_enabled <= context_enabled[bank][index];
            selected_generation <= context_generation[bank][index];
            selected_quota <= context_quota[bank][index];
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_table

    logic this_bank;

    assign this_bank = target_bank == 2'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quota_sum[bank] <= '0;
      end else if (setup_accept && this_bank) begin
        quota_sum[bank] <= selected_sum + requested_quota;
      end else if (disable_done && this_bank) begin
        quota_sum[bank] <= selected_sum - selected_quota;
      end
    end

    for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
      logic                       this_context;
      logic                       record_clk;
      logic [GENERATION_BITS-1:0] generation;
      logic [QUOTA_BITS-1:0]      quota;

      assign this_context = this_bank && target_context == CONTEXT_BITS'(index);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          context_enabled[bank][index] <= 1'b0;
        end else if (setup_accept && this_context) begin
          context_enabled[bank][index] <= 1'b1;
        end else if (disable_done && this_context) begin
          context_enabled[bank][index] <= 1'b0;
        end
      end

      // The gate opens in reset too, because the generations restart at 0.
      clock_gate u_record_gate (
        .clk         (clk),
        .enable      ((setup_accept && this_context) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        generation <= rst_n ? new_generation : '0;
        quota <= requested_quota;
      end

      assign context_generation[bank][index] = generation;
      assign context_quota[bank][index] = quota;
    end

  end

  // lane counters
  logic [LANES-1:0][LANE_COUNTERS-1:0]        lane_event;
  logic [LANES-1:0][LANE_COUNTERS-1:0][31:0]  lane_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_event <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_event[lane] <= {event_unmapped[lane], event_overflow[lane], event_crc_error[lane],
                             event_bad_header[lane], event_fragment[lane]};
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_counter
    for (genvar kind = 0; kind < LANE_COUNTERS; kind++) begin : g_kind
      logic        counter_clk;
      logic [31:0] value;

      clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (lane_event[lane][kind] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        value <= rst_n ? value + 32'd1 : '0;
      end

      assign lane_counter[lane][kind] = value;
    end
  end

  // counters read here: lanes and merger latencies
  logic [7:0]  counter_index;
  logic [31:0] local_counter;

  assign counter_index = argument_a[7:0];

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      local_counter <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = 0; kind < LANE_COUNTERS; kind++) begin
          if (counter_index == 8'(8 * lane + kind)) begin
            local_counter <= lane_counter[lane][kind];
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (counter_index == 8'(96 + bank)) begin
          local_counter <= 32'(read_latency_max[bank]);
        end
      end
    end
  end

  // map scan of a disable
  logic [8:0] scan_index;
  logic       scan_match;
  logic       scan_write;
  logic       scan_next;

  assign scan_match = map_cfg_read_entry[31] && map_cfg_read_entry[7:6] == target_bank
                      && map_cfg_read_entry[5:0] == target_context;
  assign scan_write = state == CLEAR_WAIT && map_cfg_done && !map_cfg_write && scan_match;
  assign scan_next = state == CLEAR_WAIT && map_cfg_done && !scan_write;

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      scan_index <= '0;
    end else if (scan_next) begin
      scan_index <= scan_index + 9'd1;
    end
  end

  // bank commands
  logic [BANKS-1:0] status_pending;
  logic             bank_counter;
  logic             bank_work;
  logic             bank_issue;
  logic [BANKS-1:0] bank_mask;

  assign bank_counter = counter_index[7:5] == 3'b010;
  assign status_done = (status_pending & ~sts_valid) == '0;

  always_comb begin
    case (opcode)
      OP_CTX_SETUP: bank_work = setup_accept;
      OP_CTX_FLUSH, OP_CTX_DISABLE: bank_work = selected_enabled;
      OP_SET_TIMEOUT: bank_work = 1'b1;
      OP_COUNTER_READ: bank_work = bank_counter;
      default: bank_work = 1'b0;
    endcase
  end

  // A disable goes to its bank first and scans the map afterwards, so that the bank cancels the
  // fragments that were looked up before the command. Scanning first would give such a fragment
  // the whole scan of 512 entries to commit and be delivered under the old tunnel.
  assign bank_issue = state == EXECUTE && bank_work;

  always_comb begin
    case (opcode)
      OP_SET_TIMEOUT: bank_mask = '1;
      OP_COUNTER_READ: bank_mask = BANKS'(1) << counter_index[4:3];
      default: bank_mask = BANKS'(1) << target_bank;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      status_pending <= '0;
    end else if (bank_issue) begin
      cmd_valid <= bank_mask;
      status_pending <= bank_mask;
    end else begin
      cmd_valid <= cmd_valid & ~cmd_ready;
      status_pending <= status_pending & ~sts_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      cmd_context <= target_context;
      case (opcode)
        OP_CTX_SETUP: begin
          cmd_op <= CMD_SETUP;
          cmd_argument <= {2'b0, argument_type, 3'b0, argument_b[24:16], new_generation, 3'b0,
                           requested_quota};
        end
        OP_CTX_FLUSH: begin
          cmd_op <= CMD_FLUSH;
          cmd_argument <= '0;
        end
        OP_CTX_DISABLE: begin
          cmd_op <= CMD_DISABLE;
          cmd_argument <= '0;
        end
        OP_SET_TIMEOUT: begin
          cmd_op <= CMD_TIMEOUT;
          cmd_argument <= {8'b0, argument_b[23:0]};
        end
        default: begin
          cmd_op <= CMD_COUNTER;
          cmd_argument <= {29'b0, counter_index[2:0]};
        end
      endcase
    end
  end

  // tunnel map access
  logic map_issue;
  logic map_command;

  assign map_command = opcode == OP_MAP_WRITE || opcode == OP_MAP_READ;
  assign map_issue = (state == EXECUTE && map_command) || state == CLEAR_READ || scan_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_cfg_valid <= 1'b0;
    end else begin
      map_cfg_valid <= map_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (map_issue) begin
      if (state == EXECUTE) begin
        map_cfg_write <= opcode == OP_MAP_WRITE;
        map_cfg_index <= argument_a[8:0];
        map_cfg_valid_bit <= argument_b[15];
      end else begin
        map_cfg_write <= scan_write;
        map_cfg_index <= scan_index;
        map_cfg_valid_bit <= 1'b0;
      end
      map_cfg_bank <= argument_b[9:8];
      map_cfg_context <= argument_b[5:0];
      map_cfg_generation <= selected_generation;
    end
  end

  // reply value and result
  logic [1:0]  result;
  logic [31:0] reply_value;

  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        result <= bad_command ? RESULT_BAD[1:0] : RESULT_DONE[1:0];
        reply_value <= '0;
      end
      EXECUTE: begin
        case (opcode)
          OP_MAP_WRITE:
            if (argument_b[15]) begin
              reply_value <= {1'b1, 19'b0, selected_generation, argument_b[9:8], argument_b[5:0]};
            end
          OP_CTX_SETUP: begin
            reply_value <= setup_accept ? {28'b0, new_generation} : '0;
            if (selected_enabled) begin
              result <= RESULT_BUSY[1:0];
            end else if (!quota_fits) begin
              result <= RESULT_QUOTA[1:0];
            end
          end
          OP_SET_TIMEOUT: reply_value <= {8'b0, argument_b[23:0]};
          OP_COUNTER_READ: reply_value <= local_counter;
          default: ;
        endcase
      end
      MAP_WAIT: begin
        if (map_cfg_done && !map_cfg_write) begin
          reply_value <= map_cfg_read_entry;
        end
      end
      BANK_WAIT: begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (sts_valid[bank] && status_pending[bank] && opcode == OP_COUNTER_READ) begin
            reply_value <= sts_data[bank];
          end
        end
      end
      default: ;
    endcase
  end

  // command sequence
  always_comb begin
    state_next = state;
    case (state)
      WAIT_COMMAND: begin
        if (word_accept) begin
          state_next = cfg_last ? DECODE : WAIT_ARGUMENT;
        end
      end
      WAIT_ARGUMENT: begin
        if (word_accept) begin
          state_next = cfg_last ? DECODE : SKIP_WORDS;
        end
      end
      SKIP_WORDS: begin
        if (word_accept && cfg_last) begin
          state_next = DECODE;
        end
      end
      DECODE: state_next = bad_command ? REPLY : LOOKUP;
      LOOKUP: state_next = EXECUTE;
      EXECUTE: begin
        if (map_command) begin
          state_next = MAP_WAIT;
        end else if (bank_work) begin
          state_next = BANK_WAIT;
        end else begin
          state_next = REPLY;
        end
      end
      MAP_WAIT: begin
        if (map_cfg_done) begin
          state_next = REPLY;
        end
      end
      CLEAR_READ: state_next = CLEAR_WAIT;
      CLEAR_WAIT: begin
        if (scan_next) begin
          state_next = (scan_index == 9'h1FF) ? REPLY : CLEAR_READ;
        end
      end
      BANK_WAIT: begin
        if (status_done) begin
          state_next = (opcode == OP_CTX_DISABLE) ? CLEAR_READ : REPLY;
        end
      end
      REPLY: begin
        if (reply_count != 3'(REPLY_DEPTH)) begin
          state_next = WAIT_COMMAND;
        end
      end
      default: state_next = WAIT_COMMAND;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_COMMAND;
    end else begin
      state <= state_next;
    end
  end

  // Ready is registered from the next state and the next queue level, so that the port is driven
  // straight from a flop; it is cleared at the synchronized reset's first edge like the stream.
  assign reply_count_next = reply_count + 3'(reply_push) - 3'(reply_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_ready_q <= (state_next == WAIT_COMMAND || state_next == WAIT_ARGUMENT || state_next == SKIP_WORDS)
                     && reply_count_next != 3'(REPLY_DEPTH);
    end
  end

  assign cfg_ready = cfg_ready_q && rst_n;

  // reply queue
  logic [1:0] reply_write_pointer;
  logic [1:0] reply_read_pointer;
  reply_t [REPLY_DEPTH-1:0] reply_entries;
  reply_t     reply_head;

  assign reply_push = state == REPLY && reply_count != 3'(REPLY_DEPTH);
  assign reply_pop = reply_valid && reply_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_write_pointer <= '0;
      reply_read_pointer <= '0;
      reply_count <= '0;
    end else begin
      reply_write_pointer <= reply_write_pointer + 2'(reply_push);
      reply_read_pointer <= reply_read_pointer + 2'(reply_pop);
      reply_count <= reply_count_next;
    end
  end

  for (genvar entry = 0; entry < REPLY_DEPTH; entry++) begin : g_reply
    logic   entry_clk;
    reply_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reply_push && reply_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{
        time_low: time_low,
        result:   result,
        opcode:   opcode,
        tag:      tag,
        data:     reply_value
      };
    end

    assign reply_entries[entry] = stored;
  end

  assign reply_head = reply_entries[reply_read_pointer];
  assign reply_valid = reply_count != '0;
  assign reply_data = {RECORD_STATUS, 30'b0, reply_head.time_low, 8'b0, 6'b0, reply_head.result,
                       reply_head.opcode, reply_head.tag, reply_head.data};

endmodule
