// Four-state run of the top from an unknown start, with every lane sending from its first cycle after reset
module four_state_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import seaspray_pkg::*;

  localparam realtime CORE_PERIOD = 0.7407ns;
  localparam realtime LANE_PERIOD = 4.0ns;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int LANE_RESET_CYCLES = 8;
  localparam realtime RUN_TIME = 2000ns;
  localparam int REPORT_LIMIT = 10;

  // clocks
  logic             core_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    always #(LANE_PERIOD / 2) lane_clk[lane] = !lane_clk[lane];
  end

  // ports
  logic                   core_rst_n = 1'b0;
  logic [LANES-1:0]       lane_rst_n = '0;
  logic [LANES-1:0]       lane_valid = '0;
  logic [LANES-1:0][63:0] lane_data = '0;
  logic [63:0]            ptp_time = '0;
  logic                   cfg_valid;
  logic                   cfg_ready;
  logic [31:0]            cfg_data;
  logic                   cfg_last;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1'b0;
  logic [127:0]           m_axis_tdata;
  logic [15:0]            m_axis_tkeep;
  logic                   m_axis_tlast;
  logic                   m_axis_tuser;
  logic [SCAN_CHAINS-1:0] scan_out;

  seaspray_lfe u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_data    (lane_data[0]),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_data    (lane_data[1]),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_data    (lane_data[2]),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_data    (lane_data[3]),
    .lane4_clk     (lane_clk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane4_valid   (lane_valid[4]),
    .lane4_data    (lane_data[4]),
    .lane5_clk     (lane_clk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane5_valid   (lane_valid[5]),
    .lane5_data    (lane_data[5]),
    .lane6_clk     (lane_clk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane6_valid   (lane_valid[6]),
    .lane6_data    (lane_data[6]),
    .lane7_clk     (lane_clk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane7_valid   (lane_valid[7]),
    .lane7_data    (lane_data[7]),
    .ptp_time      (ptp_time),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Resets at their minimum length. The lane clocks run in phase, so lane 0 counts for every lane.
  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (4) @(posedge lane_clk[0]);
    join
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reset
    initial begin
      repeat (LANE_RESET_CYCLES) @(posedge lane_clk[lane]);
      lane_rst_n[lane] <= 1'b1;
    end
  end

  // timebase in ns
  always @(posedge core_clk) begin
    ptp_time <= 64'($rtoi($realtime / 1ns));
  end

  // lane words
  function automatic logic [7:0] header_check(logic [47:0] fields);
    logic [7:0] crc = '0;
    for (int index = 0; index < 6; index++) begin
      crc ^= fields[8 * index +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    for (int index = 0; index < 8; index++) begin
      crc ^= 32'(word[8 * index +: 8]);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return crc;
  endfunction

  // A stream-0 packet is a full start fragment and an end fragment, then a packet of one fragment.
  function automatic void add_fragment(ref logic [63:0] words[$], input int lane, input int stream,
                                       input int unsigned sequence_number);
    logic        start = 1'b1;
    logic        finish = 1'b1;
    int          length = 1 + (sequence_number * 37 + lane * 11) % 128;
    logic [47:0] fields;
    logic [63:0] header;
    logic [63:0] payload;
    logic [31:0] crc = 32'hFFFFFFFF;

    if (stream == 0 && sequence_number % 3 == 0) begin
      finish = 1'b0;
      length = 128;
    end else if (stream == 0 && sequence_number % 3 == 1) begin
      start = 1'b0;
    end

    fields = {10'd0, 6'(stream), 16'(sequence_number), start, finish, 6'd0, 8'(length)};
    header = {HEADER_SYNC, header_check(fields), fields};
    words.push_back(header);
    crc = crc32_word(crc, header);

    for (int word = 0; word < (length + 7) / 8; word++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        payload[8 * byte_index +: 8] = (8 * word + byte_index < length)
                                       ? 8'(lane * 29 + sequence_number * 7 + 8 * word + byte_index) : 8'd0;
      end
      words.push_back(payload);
      crc = crc32_word(crc, payload);
    end

    words.push_back({32'd0, ~crc});
  endfunction

  // Every fourth fragment goes to stream 1, which is never mapped.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sender
    logic [63:0] words[$];
    int unsigned fragments = 0;
    int unsigned sequence_numbers[2] = '{0, 0};

    always @(posedge lane_clk[lane]) begin
      if (!lane_rst_n[lane]) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        if (words.size() == 0) begin
          automatic int stream = (fragments % 4 == 3) ? 1 : 0;
          add_fragment(words, lane, stream, sequence_numbers[stream]);
          sequence_numbers[stream]++;
          fragments++;
        end
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= words.pop_front();
      end
    end
  end

  // configuration commands
  logic [31:0] command_words[$];
  logic        command_lasts[$];
  int          commands = 0;
  int          command_index = 0;

  function automatic void add_command(logic [7:0] opcode, logic [15:0] argument_a, logic [31:0] argument_b,
                                      bit two_words);
    command_words.push_back({opcode, 8'(commands), argument_a});
    command_lasts.push_back(!two_words);
    if (two_words) begin
      command_words.push_back(argument_b);
      command_lasts.push_back(1'b1);
    end
    commands++;
  endfunction

  // Contexts are set up before the map names them, because a map entry takes the generation that the
  // context has when the entry is written.
  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int context_number = 0; context_number < 2; context_number++) begin
        add_command(OP_CTX_SETUP, 16'(bank * 64 + context_number),
                    32'((2 * bank + context_number) << 16 | 64), 1'b1);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      add_command(OP_MAP_WRITE, 16'(lane * 64), 32'(1 << 15 | (lane % 4) << 8 | lane / 4), 1'b1);
    end
    add_command(OP_MAP_READ, 16'(3 * 64), '0, 1'b0);
    add_command(OP_COUNTER_READ, 16'd0, '0, 1'b0);
    add_command(OP_COUNTER_READ, 16'd64, '0, 1'b0);
    add_command(8'h7F, 16'd0, '0, 1'b0);
  end

  always_comb begin
    cfg_valid = core_rst_n && command_index < command_words.size();
    cfg_data = cfg_valid ? command_words[command_index] : '0;
    cfg_last = cfg_valid ? command_lasts[command_index] : 1'b0;
  end

  always @(posedge core_clk) begin
    if (cfg_valid && cfg_ready) begin
      command_index <= command_index + 1;
    end
  end

  // output stalls one cycle in seven
  int unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    m_axis_tready <= cycle % 7 != 6;
  end

  // checks
  int unsigned edges = 0;
  int unsigned edges_after_release = 0;
  int unsigned samples = 0;
  int unsigned unknown_samples = 0;
  int unsigned reset_violations = 0;
  int unsigned beats = 0;
  int unsigned packet_records = 0;
  int unsigned status_records = 0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
    if (core_rst_n) begin
      edges_after_release <= edges_after_release + 1;
    end
  end

  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them. The
  // reset takes effect at the second rising edge, and the outputs stay 0 until two edges after release.
  always @(negedge core_clk) begin
    if (edges >= 2) begin
      samples++;

      if ($isunknown({cfg_ready, m_axis_tvalid})
          || (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser, m_axis_tkeep}))) begin
        unknown_samples++;
        if (unknown_samples <= REPORT_LIMIT) begin
          $display("%0.3f ns unknown control output: cfg_ready %b m_axis_tvalid %b m_axis_tlast %b",
                   $realtime / 1ns, cfg_ready, m_axis_tvalid, m_axis_tlast,
                   " m_axis_tuser %b m_axis_tkeep %h", m_axis_tuser, m_axis_tkeep);
        end
      end

      if (edges_after_release < 2 && (cfg_ready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        reset_violations++;
        if (reset_violations <= REPORT_LIMIT) begin
          $display("%0.3f ns output not 0 in reset: cfg_ready %b m_axis_tvalid %b", $realtime / 1ns,
                   cfg_ready, m_axis_tvalid);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (m_axis_tuser === 1'b1 && m_axis_tdata[127:126] == RECORD_PACKET) begin
        packet_records++;
      end
      if (m_axis_tuser === 1'b1 && m_axis_tdata[127:126] == RECORD_STATUS) begin
        status_records++;
      end
    end
  end

  // A run that moves nothing would pass vacuously, so every command must have had its status record.
  initial begin
    wait (core_rst_n === 1'b1);
    #(RUN_TIME);
    $display("samples %0d, unknown %0d, not 0 in reset %0d", samples, unknown_samples, reset_violations);
    $display("commands %0d, beats %0d, status records %0d, packet records %0d", commands, beats,
             status_records, packet_records);
    if (unknown_samples == 0 && reset_violations == 0 && status_records == commands && packet_records > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $error("four-state run failed");
    end
    $finish;
  end

endmodule
