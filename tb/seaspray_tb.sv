`timescale 1ns/1ps
// Self-checking top-level testbench of seaspray_lfe
module seaspray_tb;

  import seaspray_pkg::*;
  import seaspray_model_pkg::*;
  import seaspray_bench_pkg::*;

  seaspray_bench_if bus ();
  seaspray_bench bench;
  realtime core_period = 0.7407;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 1'b0;

  seaspray_lfe dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .lane0_clk(bus.lane_clk[0]),
    .lane0_rst_n(bus.lane_rst_n[0]),
    .lane0_valid(bus.lane_valid[0]),
    .lane0_data(bus.lane_data[0]),
    .lane1_clk(bus.lane_clk[1]),
    .lane1_rst_n(bus.lane_rst_n[1]),
    .lane1_valid(bus.lane_valid[1]),
    .lane1_data(bus.lane_data[1]),
    .lane2_clk(bus.lane_clk[2]),
    .lane2_rst_n(bus.lane_rst_n[2]),
    .lane2_valid(bus.lane_valid[2]),
    .lane2_data(bus.lane_data[2]),
    .lane3_clk(bus.lane_clk[3]),
    .lane3_rst_n(bus.lane_rst_n[3]),
    .lane3_valid(bus.lane_valid[3]),
    .lane3_data(bus.lane_data[3]),
    .lane4_clk(bus.lane_clk[4]),
    .lane4_rst_n(bus.lane_rst_n[4]),
    .lane4_valid(bus.lane_valid[4]),
    .lane4_data(bus.lane_data[4]),
    .lane5_clk(bus.lane_clk[5]),
    .lane5_rst_n(bus.lane_rst_n[5]),
    .lane5_valid(bus.lane_valid[5]),
    .lane5_data(bus.lane_data[5]),
    .lane6_clk(bus.lane_clk[6]),
    .lane6_rst_n(bus.lane_rst_n[6]),
    .lane6_valid(bus.lane_valid[6]),
    .lane6_data(bus.lane_data[6]),
    .lane7_clk(bus.lane_clk[7]),
    .lane7_rst_n(bus.lane_rst_n[7]),
    .lane7_valid(bus.lane_valid[7]),
    .lane7_data(bus.lane_data[7]),
    .ptp_time(bus.ptp_time),
    .cfg_valid(bus.cfg_valid),
    .cfg_ready(bus.cfg_ready),
    .cfg_data(bus.cfg_data),
    .cfg_last(bus.cfg_last),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tkeep(bus.m_axis_tkeep),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tuser(bus.m_axis_tuser),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Clocks and timebase

  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    forever begin
      #(core_period / 2.0) bus.core_clk = 1'b1;
      #(core_period / 2.0) bus.core_clk = 1'b0;
    end
  end

  // A stopped lane clock restarts after its restart delay, which sets its new phase.
  for (genvar n = 0; n < LANES; n++) begin : lane_clock
    initial begin
      bus.lane_period[n] = 4.0;
      forever begin
        if (!bus.lane_clock_run[n]) begin
          wait (bus.lane_clock_run[n]);
          #(bus.lane_restart_delay[n]);
        end
        #(bus.lane_period[n] / 2.0) bus.lane_clk[n] = 1'b1;
        #(bus.lane_period[n] / 2.0) bus.lane_clk[n] = 1'b0;
      end
    end
  end

  always @(posedge bus.core_clk) begin
    if (bench != null) begin
      bus.ptp_time <= bench.model.drive_ptp($realtime, bench.ptp_hold != 0);
      if (bench.ptp_hold != 0) bench.ptp_hold--;
    end
  end

  // Test mode follows the bench's request at a core clock edge. Never change a core or lane reset while it is high,
  // because the simulator computes the synchronizers' bypass arm only as it settles, and a core reset released under
  // test mode never reached the block, which stayed in reset. Test mode is driven from an initial process, because
  // with an always block the simulator's NBA region did not converge at the start of the run.
  initial begin : test_mode_driver
    forever begin
      wait (bus.test_mode_request);
      @(posedge bus.core_clk);
      test_mode <= 1'b1;
      bench.test_mode_rise = $realtime;
      do begin
        @(posedge bus.core_clk);
        bench.test_mode_cycles++;
        if (bus.core_rst_n !== 1'b1 || bus.lane_rst_n !== '1) fail("a reset input is low while test mode is high");
      end while (bus.test_mode_request);
      test_mode <= 1'b0;
      bench.test_mode_fall = $realtime;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Lane drivers

  // While valid is low the data carries a good header of an unmapped stream, which the decoder must ignore.
  for (genvar n = 0; n < LANES; n++) begin : lane_driver
    always @(posedge bus.lane_clk[n]) begin
      lane_item item;
      realtime sample;
      sample = $realtime + bus.lane_period[n];
      if (bench != null && bench.lane_queue[n].size() != 0) begin
        item = bench.lane_queue[n].pop_front();
        bus.lane_valid[n] <= item.valid;
        bus.lane_data[n] <= item.valid ? item.data : header_word(63, 16'(n), 1'b1, 1'b1, 8);
        if (item.owner != null) begin
          if (item.index == 0) begin
            item.owner.first_time = sample;
            item.owner.sent_first = 1;
          end
          if (item.index == item.owner.words.size() - 1) begin
            item.owner.last_time = sample;
            item.owner.sent_last = 1;
          end
        end
        if (!item.valid && bench.in_window(sample)) bench.lane_idle_in_window[n]++;
      end else begin
        bus.lane_valid[n] <= 1'b0;
        bus.lane_data[n] <= header_word(63, 16'(n), 1'b1, 1'b1, 8);
        if (bench != null && bench.in_window(sample)) bench.lane_idle_in_window[n]++;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Output monitor

  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit checking = 1'b0;
  bit stalled = 1'b0;
  logic [127:0] stalled_data;
  logic [15:0] stalled_keep;
  logic stalled_last;
  logic stalled_user;

  // A core reset takes effect at the ports on the second edge after it falls, so the third edge is the first at
  // which ready and valid must be 0; they stay 0 up to the second edge after the release.
  always @(posedge bus.core_clk) begin
    if (!bus.core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges == 3) begin
        bus.reset_effect = 1'b1;
        bus.resets_seen++;
        bus.record_open = 1'b0;
        checking = 1'b1;
        stalled = 1'b0;
        bench.model.core_reset_seen();
      end
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
      if (bus.reset_effect && reset_high_edges > 2) bus.reset_effect = 1'b0;
    end

    if (checking) begin
      bench.run_cycles++;
      if (bench.in_window($realtime)) bench.window_cycles++;
      if (bus.reset_effect) begin
        if (bus.m_axis_tvalid !== 1'b0 || bus.cfg_ready !== 1'b0) begin
          fail($sformatf("tvalid %b and cfg_ready %b while the core reset is in effect", bus.m_axis_tvalid,
                         bus.cfg_ready));
        end
      end else begin
        if ($isunknown({bus.m_axis_tvalid, bus.cfg_ready})) fail("tvalid or cfg_ready unknown after reset");
        if (bus.m_axis_tvalid === 1'b1 &&
            $isunknown({bus.m_axis_tdata[127:96], bus.m_axis_tkeep, bus.m_axis_tlast, bus.m_axis_tuser})) begin
          fail("output beat with unknown control bits");
        end
        if (stalled) begin
          if (bus.m_axis_tvalid !== 1'b1) begin
            fail("tvalid dropped before the beat was taken");
          end else if (bus.m_axis_tdata !== stalled_data || bus.m_axis_tkeep !== stalled_keep ||
                       bus.m_axis_tlast !== stalled_last || bus.m_axis_tuser !== stalled_user) begin
            fail("output beat changed before it was taken");
          end
        end
        if (bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready === 1'b1) begin
          bench.model.beat(bus.m_axis_tdata, bus.m_axis_tkeep, bus.m_axis_tlast, bus.m_axis_tuser, $realtime);
          if (bench.in_window($realtime)) bench.window_beats++;
          if (bus.m_axis_tuser) begin
            bus.record_open = !bus.m_axis_tlast;
            bus.record_beats_seen = 0;
          end else begin
            bus.record_beats_seen++;
            if (bus.m_axis_tlast) bus.record_open = 1'b0;
          end
        end
        stalled = bus.m_axis_tvalid === 1'b1 && bus.m_axis_tready !== 1'b1;
        stalled_data = bus.m_axis_tdata;
        stalled_keep = bus.m_axis_tkeep;
        stalled_last = bus.m_axis_tlast;
        stalled_user = bus.m_axis_tuser;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Run control

  initial begin : watchdog
    string test_name;
    realtime limit;
    real period;
    test_name = "workload";
    period = 0.7407;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("period_ns=%f", period)) ;
    limit = run_limit(test_name) * period / 0.7407;
    if ($value$plusargs("watchdog_ns=%f", limit)) ;
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    bench.finish_run();
  end

  initial begin : main
    string test_name;
    int seed;
    real period;
    test_name = "workload";
    seed = 1;
    period = 0.7407;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period)) ;
    bench = new(bus, test_name, seed, period);
    bench.run();
  end

endmodule
