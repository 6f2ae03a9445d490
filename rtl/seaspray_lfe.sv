module seaspray_lfe
  import seaspray_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic         lane0_valid,
  input  logic [63:0]  lane0_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic         lane1_valid,
  input  logic [63:0]  lane1_data,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic         lane2_valid,
  input  logic [63:0]  lane2_data,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic         lane3_valid,
  input  logic [63:0]  lane3_data,
  input  logic         lane4_clk,
  input  logic         lane4_rst_n,
  input  logic         lane4_valid,
  input  logic [63:0]  lane4_data,
  input  logic         lane5_clk,
  input  logic         lane5_rst_n,
  input  logic         lane5_valid,
  input  logic [63:0]  lane5_data,
  input  logic         lane6_clk,
  input  logic         lane6_rst_n,
  input  logic         lane6_valid,
  input  logic [63:0]  lane6_data,
  input  logic         lane7_clk,
  input  logic         lane7_rst_n,
  input  logic         lane7_valid,
  input  logic [63:0]  lane7_data,

  input  logic [63:0]  ptp_time,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_last,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // core reset and timebase
  logic        rst_n;
  logic [63:0] time_now;
  logic [BANKS-1:0][63:0] bank_time;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Each bank takes a copy of the port register of its own, with the same value in every cycle, which
  // is placed at the bank's pins. One register for the decoders and all four banks stood east of the
  // band and reached the west banks' pins, 120 um from the east banks', through a chain of repeaters.
  always_ff @(posedge core_clk) begin
    time_now <= ptp_time;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_time[bank] <= ptp_time;
    end
  end

  // lane ports as arrays
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][63:0] lane_data;

  assign lane_clk = {lane7_clk, lane6_clk, lane5_clk, lane4_clk, lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_n = {lane7_rst_n, lane6_rst_n, lane5_rst_n, lane4_rst_n,
                       lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_valid = {lane7_valid, lane6_valid, lane5_valid, lane4_valid,
                       lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data = {lane7_data, lane6_data, lane5_data, lane4_data,
                      lane3_data, lane2_data, lane1_data, lane0_data};

  // lanes
  logic [LANES-1:0]                      map_request;
  logic [LANES-1:0][5:0]                 map_stream;
  logic [LANES-1:0]                      map_grant;
  logic [LANES-1:0]                      map_result_valid;
  logic [LANES-1:0]                      map_result_hit;
  logic [LANES-1:0][1:0]                 map_result_bank;
  logic [LANES-1:0][CONTEXT_BITS-1:0]    map_result_context;
  logic [LANES-1:0][GENERATION_BITS-1:0] map_result_generation;
  logic [LANES-1:0]                      dec_valid;
  logic [LANES-1:0]                      dec_ready;
  logic [LANES-1:0][1:0]                 dec_kind;
  logic [LANES-1:0][1:0]                 dec_bank;
  logic [LANES-1:0]                      dec_crc_ok;
  logic [LANES-1:0][63:0]                dec_data;
  logic [LANES-1:0]                      event_fragment;
  logic [LANES-1:0]                      event_bad_header;
  logic [LANES-1:0]                      event_crc_error;
  logic [LANES-1:0]                      event_overflow;
  logic [LANES-1:0]                      event_unmapped;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        read_active;
    logic        word_valid;
    logic        word_ready;
    logic        word_overflow;
    logic [63:0] word_data;

    lane_ingress u_ingress (
      .lane_clk      (lane_clk[lane]),
      .lane_rst_n    (lane_rst_n[lane]),
      .lane_valid    (lane_valid[lane]),
      .lane_data     (lane_data[lane]),
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .read_active   (read_active),
      .word_valid    (word_valid),
      .word_ready    (word_ready),
      .word_overflow (word_overflow),
      .word_data     (word_data)
    );

    lane_decoder u_decoder (
      .clk                   (core_clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .ptp_time              (time_now),
      .lane_active           (read_active),
      .word_valid            (word_valid),
      .word_ready            (word_ready),
      .word_overflow         (word_overflow),
      .word_data             (word_data),
      .map_request           (map_request[lane]),
      .map_stream            (map_stream[lane]),
      .map_grant             (map_grant[lane]),
      .map_result_valid      (map_result_valid[lane]),
      .map_result_hit        (map_result_hit[lane]),
      .map_result_bank       (map_result_bank[lane]),
      .map_result_context    (map_result_context[lane]),
      .map_result_generation (map_result_generation[lane]),
      .dec_valid             (dec_valid[lane]),
      .dec_ready             (dec_ready[lane]),
      .dec_kind              (dec_kind[lane]),
      .dec_bank              (dec_bank[lane]),
      .dec_crc_ok            (dec_crc_ok[lane]),
      .dec_data              (dec_data[lane]),
      .event_fragment        (event_fragment[lane]),
      .event_bad_header      (event_bad_header[lane]),
      .event_crc_error       (event_crc_error[lane]),
      .event_overflow        (event_overflow[lane]),
      .event_unmapped        (event_unmapped[lane])
    );
  end

  // tunnel map
  logic                       map_cfg_valid;
  logic                       map_cfg_write;
  logic [8:0]                 map_cfg_index;
  logic                       map_cfg_valid_bit;
  logic [1:0]                 map_cfg_bank;
  logic [CONTEXT_BITS-1:0]    map_cfg_context;
  logic [GENERATION_BITS-1:0] map_cfg_generation;
  logic                       map_cfg_done;
  logic [31:0]                map_cfg_read_entry;

  tunnel_map u_tunnel_map (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .map_request           (map_request),
    .map_stream            (map_stream),
    .map_grant             (map_grant),
    .map_result_valid      (map_result_valid),
    .map_result_hit        (map_result_hit),
    .map_result_bank       (map_result_bank),
    .map_result_context    (map_result_context),
    .map_result_generation (map_result_generation),
    .map_cfg_valid         (map_cfg_valid),
    .map_cfg_write         (map_cfg_write),
    .map_cfg_index         (map_cfg_index),
    .map_cfg_valid_bit     (map_cfg_valid_bit),
    .map_cfg_bank          (map_cfg_bank),
    .map_cfg_context       (map_cfg_context),
    .map_cfg_generation    (map_cfg_generation),
    .map_cfg_done          (map_cfg_done),
    .map_cfg_read_entry    (map_cfg_read_entry)
  );

  // crossbar
  logic [BANKS-1:0]        wr_valid;
  logic [BANKS-1:0]        wr_ready;
  logic [BANKS-1:0][2:0]   wr_lane;
  logic [BANKS-1:0][1:0]   wr_kind;
  logic [BANKS-1:0]        wr_crc_ok;
  logic [BANKS-1:0][127:0] wr_data;

  fragment_crossbar u_crossbar (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_kind   (dec_kind),
    .dec_bank   (dec_bank),
    .dec_crc_ok (dec_crc_ok),
    .dec_data   (dec_data),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_lane    (wr_lane),
    .wr_kind    (wr_kind),
    .wr_crc_ok  (wr_crc_ok),
    .wr_data    (wr_data)
  );

  // banks
  logic [BANKS-1:0]                  rd_request;
  logic [BANKS-1:0]                  rd_valid;
  logic [BANKS-1:0][127:0]           rd_data;
  logic [BANKS-1:0]                  head_valid;
  logic [BANKS-1:0][31:0]            head_completion_time;
  logic [BANKS-1:0][63:0]            head_capture_time;
  logic [BANKS-1:0][LENGTH_BITS-1:0] head_length;
  logic [BANKS-1:0][TUNNEL_BITS-1:0] head_tunnel;
  logic [BANKS-1:0][1:0]             head_type;
  logic [BANKS-1:0]                  head_loss;
  logic [BANKS-1:0][31:0]            head_watermark;
  logic [BANKS-1:0]                  head_credit;
  logic [BANKS-1:0]                  cmd_valid;
  logic [BANKS-1:0]                  cmd_ready;
  logic [2:0]                        cmd_op;
  logic [CONTEXT_BITS-1:0]           cmd_context;
  logic [31:0]                       cmd_argument;
  logic [BANKS-1:0]                  sts_valid;
  logic [BANKS-1:0][31:0]            sts_data;

  reassembly_bank u_bank_0 (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ptp_time             (bank_time[0]),
    .wr_valid             (wr_valid[0]),
    .wr_ready             (wr_ready[0]),
    .wr_lane              (wr_lane[0]),
    .wr_kind              (wr_kind[0]),
    .wr_crc_ok            (wr_crc_ok[0]),
    .wr_data              (wr_data[0]),
    .rd_request           (rd_request[0]),
    .rd_valid             (rd_valid[0]),
    .rd_data              (rd_data[0]),
    .head_valid           (head_valid[0]),
    .head_completion_time (head_completion_time[0]),
    .head_capture_time    (head_capture_time[0]),
    .head_length          (head_length[0]),
    .head_tunnel          (head_tunnel[0]),
    .head_type            (head_type[0]),
    .head_loss            (head_loss[0]),
    .head_watermark       (head_watermark[0]),
    .head_credit          (head_credit[0]),
    .cmd_valid            (cmd_valid[0]),
    .cmd_ready            (cmd_ready[0]),
    .cmd_op               (cmd_op),
    .cmd_context          (cmd_context),
    .cmd_argument         (cmd_argument),
    .sts_valid            (sts_valid[0]),
    .sts_data             (sts_data[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:0]),
    .scan_out             (scan_out[7:0])
  );

  reassembly_bank u_bank_1 (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ptp_time             (bank_time[1]),
    .wr_valid             (wr_valid[1]),
    .wr_ready             (wr_ready[1]),
    .wr_lane              (wr_lane[1]),
    .wr_kind              (wr_kind[1]),
    .wr_crc_ok            (wr_crc_ok[1]),
    .wr_data              (wr_data[1]),
    .rd_request           (rd_request[1]),
    .rd_valid             (rd_valid[1]),
    .rd_data              (rd_data[1]),
    .head_valid           (head_valid[1]),
    .head_completion_time (head_completion_time[1]),
    .head_capture_time    (head_capture_time[1]),
    .head_length          (head_length[1]),
    .head_tunnel          (head_tunnel[1]),
    .head_type            (head_type[1]),
    .head_loss            (head_loss[1]),
    .head_watermark       (head_watermark[1]),
    .head_credit          (head_credit[1]),
    .cmd_valid            (cmd_valid[1]),
    .cmd_ready            (cmd_ready[1]),
    .cmd_op               (cmd_op),
    .cmd_context          (cmd_context),
    .cmd_argument         (cmd_argument),
    .sts_valid            (sts_valid[1]),
    .sts_data             (sts_data[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[15:8]),
    .scan_out             (scan_out[15:8])
  );

  reassembly_bank u_bank_2 (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ptp_time             (bank_time[2]),
    .wr_valid             (wr_valid[2]),
    .wr_ready             (wr_ready[2]),
    .wr_lane              (wr_lane[2]),
    .wr_kind              (wr_kind[2]),
    .wr_crc_ok            (wr_crc_ok[2]),
    .wr_data              (wr_data[2]),
    .rd_request           (rd_request[2]),
    .rd_valid             (rd_valid[2]),
    .rd_data              (rd_data[2]),
    .head_valid           (head_valid[2]),
    .head_completion_time (head_completion_time[2]),
    .head_capture_time    (head_capture_time[2]),
    .head_length          (head_length[2]),
    .head_tunnel          (head_tunnel[2]),
    .head_type            (head_type[2]),
    .head_loss            (head_loss[2]),
    .head_watermark       (head_watermark[2]),
    .head_credit          (head_credit[2]),
    .cmd_valid            (cmd_valid[2]),
    .cmd_ready            (cmd_ready[2]),
    .cmd_op               (cmd_op),
    .cmd_context          (cmd_context),
    .cmd_argument         (cmd_argument),
    .sts_valid            (sts_valid[2]),
    .sts_data             (sts_data[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[23:16]),
    .scan_out             (scan_out[23:16])
  );

  reassembly_bank u_bank_3 (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .ptp_time             (bank_time[3]),
    .wr_valid             (wr_valid[3]),
    .wr_ready             (wr_ready[3]),
    .wr_lane              (wr_lane[3]),
    .wr_kind              (wr_kind[3]),
    .wr_crc_ok            (wr_crc_ok[3]),
    .wr_data              (wr_data[3]),
    .rd_request           (rd_request[3]),
    .rd_valid             (rd_valid[3]),
    .rd_data              (rd_data[3]),
    .head_valid           (head_valid[3]),
    .head_completion_time (head_completion_time[3]),
    .head_capture_time    (head_capture_time[3]),
    .head_length          (head_length[3]),
    .head_tunnel          (head_tunnel[3]),
    .head_type            (head_type[3]),
    .head_loss            (head_loss[3]),
    .head_watermark       (head_watermark[3]),
    .head_credit          (head_credit[3]),
    .cmd_valid            (cmd_valid[3]),
    .cmd_ready            (cmd_ready[3]),
    .cmd_op               (cmd_op),
    .cmd_context          (cmd_context),
    .cmd_argument         (cmd_argument),
    .sts_valid            (sts_valid[3]),
    .sts_data             (sts_data[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[31:24]),
    .scan_out             (scan_out[31:24])
  );
  // The top's own chains and the lanes' write-side chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // merger and configuration port
  logic                   reply_valid;
  logic                   reply_ready;
  logic [127:0]           reply_data;
  logic [BANKS-1:0][3:0]  read_latency_max;

  stream_merger u_merger (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_completion_time (head_completion_time),
    .head_capture_time    (head_capture_time),
    .head_length          (head_length),
    .head_tunnel          (head_tunnel),
    .head_type            (head_type),
    .head_loss            (head_loss),
    .head_watermark       (head_watermark),
    .head_credit          (head_credit),
    .rd_request           (rd_request),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .reply_valid          (reply_valid),
    .reply_ready          (reply_ready),
    .reply_data           (reply_data),
    .read_latency_max     (read_latency_max),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tkeep         (m_axis_tkeep),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser)
  );

  config_port u_config (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .time_low           (time_now[31:0]),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_data           (cfg_data),
    .cfg_last           (cfg_last),
    .map_cfg_valid      (map_cfg_valid),
    .map_cfg_write      (map_cfg_write),
    .map_cfg_index      (map_cfg_index),
    .map_cfg_valid_bit  (map_cfg_valid_bit),
    .map_cfg_bank       (map_cfg_bank),
    .map_cfg_context    (map_cfg_context),
    .map_cfg_generation (map_cfg_generation),
    .map_cfg_done       (map_cfg_done),
    .map_cfg_read_entry (map_cfg_read_entry),
    .event_fragment     (event_fragment),
    .event_bad_header   (event_bad_header),
    .event_crc_error    (event_crc_error),
    .event_overflow     (event_overflow),
    .event_unmapped     (event_unmapped),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_context        (cmd_context),
    .cmd_argument       (cmd_argument),
    .sts_valid          (sts_valid),
    .sts_data           (sts_data),
    .read_latency_max   (read_latency_max),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_data         (reply_data)
  );

endmodule
