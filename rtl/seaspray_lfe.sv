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

  // body to come

endmodule
