`timescale 1ns/1ps
// Ports of seaspray_lfe as the bench drives and watches them
interface seaspray_bench_if;

  import seaspray_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  realtime lane_period [LANES];
  logic [LANES-1:0] lane_clock_run = '1;
  realtime lane_restart_delay [LANES] = '{default: 0.0};

  // ports
  logic core_rst_n = 1'b0;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [LANES-1:0] lane_valid = '0;
  logic [63:0] lane_data [LANES] = '{default: 64'd0};
  logic [63:0] ptp_time = 64'd0;
  logic cfg_valid = 1'b0;
  logic cfg_ready;
  logic [31:0] cfg_data = 32'd0;
  logic cfg_last = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;

  // test mode request, which the tb module takes at a core clock edge
  bit test_mode_request = 1'b0;

  // output monitor state
  bit reset_effect = 1'b0;
  int resets_seen = 0;
  bit record_open = 1'b0;
  int record_beats_seen = 0;

endinterface
