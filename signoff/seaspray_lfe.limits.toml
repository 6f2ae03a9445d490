# seaspray_lfe, the top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 66000                      # twice the top's own estimate of 33,000

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail; the bank has the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeregfile_64x64 = 1.5

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# ports, functional mode
[[timing.port]]
name = ["lane*_data*", "lane*_valid"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["m_axis_t*"]
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["cfg_*", "ptp_time*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# scan ports in every mode, other ports in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput of the workload run
[[goal]]
figure = "bench_ingress_gbps"
min = 128.0

# outline frozen at RTL freeze: 406.026 x 392.850 um
[[goal]]
figure = "die_area_um2"
max = 159508.0
