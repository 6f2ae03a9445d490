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

  // body to come
  assign scan_out = '0;

endmodule
