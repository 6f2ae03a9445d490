{
 "top": "seaspray_lfe",
 "files": [
  "rtl/seaspray_pkg.sv",
  "rtl/bank_control.sv",
  "rtl/bank_ingress.sv",
  "rtl/bank_reader.sv",
  "rtl/bank_retire_scan.sv",
  "rtl/cdc_ram_64x64.sv",
  "rtl/clock_gate.sv",
  "rtl/completion_queue.sv",
  "rtl/config_port.sv",
  "rtl/context_file.sv",
  "rtl/crc32_d64.sv",
  "rtl/crc8_d48.sv",
  "rtl/fragment_crossbar.sv",
  "rtl/lane_decoder.sv",
  "rtl/lane_ingress.sv",
  "rtl/link_store.sv",
  "rtl/payload_store.sv",
  "rtl/reassembly_bank.sv",
  "rtl/reset_sync.sv",
  "rtl/seaspray_lfe.sv",
  "rtl/segment_allocator.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/stream_merger.sv",
  "rtl/sync_cell.sv",
  "rtl/tunnel_map.sv",
  "rtl/window_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "lane0_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane1_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane2_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane3_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane4_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane5_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane6_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lane7_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane5_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane6_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane7_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "seaspray_tb",
  "files": [
   "model/seaspray_model_pkg.sv",
   "tb/seaspray_bench_if.sv",
   "tb/seaspray_bench_pkg.sv",
   "tb/seaspray_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets+order",
   "+test=window+framing",
   "+test=quota+one_bank",
   "+test=time+remap",
   "+test=rate"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/seaspray_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeregfile_64x64",
  "reassembly_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/seaspray_lfe.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_ingress_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}