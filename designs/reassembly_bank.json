{
 "top": "reassembly_bank",
 "files": [
  "rtl/seaspray_pkg.sv",
  "rtl/bank_control.sv",
  "rtl/bank_ingress.sv",
  "rtl/bank_reader.sv",
  "rtl/bank_retire_scan.sv",
  "rtl/clock_gate.sv",
  "rtl/completion_queue.sv",
  "rtl/context_file.sv",
  "rtl/link_store.sv",
  "rtl/payload_store.sv",
  "rtl/reassembly_bank.sv",
  "rtl/segment_allocator.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/window_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "seaspray_tb",
  "files": [
   "rtl/cdc_ram_64x64.sv",
   "rtl/config_port.sv",
   "rtl/crc32_d64.sv",
   "rtl/crc8_d48.sv",
   "rtl/fragment_crossbar.sv",
   "rtl/lane_decoder.sv",
   "rtl/lane_ingress.sv",
   "rtl/reset_sync.sv",
   "rtl/seaspray_lfe.sv",
   "rtl/stream_merger.sv",
   "rtl/sync_cell.sv",
   "rtl/tunnel_map.sv",
   "model/seaspray_model_pkg.sv",
   "tb/seaspray_bench_if.sv",
   "tb/seaspray_bench_pkg.sv",
   "tb/seaspray_tb.sv"
  ],
  "instance": "dut.u_bank_0",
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
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/reassembly_bank.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}