# seaspray_lfe, functional mode (times in ps, loads in fF)

set core_period 740.7
set lane_period 4000.0
set lanes 8

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The RAMs have a typical view only, so they take 10% instead of the 5% above. The payload RAMs
# are only seen when the banks are read flat, not through their abstract.
set rams {}
foreach ram {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    lappend rams {*}[get_lib_cells -quiet */$ram]
}
set_timing_derate -early -cell_delay 0.90 $rams
set_timing_derate -late -cell_delay 1.10 $rams

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# lanes
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_clock [at_mean_arrival lane${lane}_clk]
    set lane_inputs [get_ports "lane${lane}_valid lane${lane}_data*"]
    set_input_delay {*}$lane_clock -max 2000 $lane_inputs
    set_input_delay {*}$lane_clock -min 0 $lane_inputs
}

# timebase
set_input_delay {*}$core -max 400 [get_ports ptp_time*]
set_input_delay {*}$core -min 0 [get_ports ptp_time*]

# configuration port
set config_inputs [get_ports {cfg_valid cfg_data* cfg_last}]
set_input_delay {*}$core -max 400 $config_inputs
set_input_delay {*}$core -min 0 $config_inputs
set_output_delay {*}$core -max 400 [get_ports cfg_ready]
set_output_delay {*}$core -min 0 [get_ports cfg_ready]

# output stream
set_input_delay {*}$core -max 300 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 330 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Scan chains 0 to 35 (the banks' and the top's core chains) run on core_clk, and chain 36 + N
# on lane N's clock. Each takes 40% of its clock's period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [concat [get_ports $core_scan_in] [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_clock [at_mean_arrival lane${lane}_clk]
    set chain [expr {36 + $lane}]
    set_input_delay {*}$lane_clock -max [expr {0.4 * $lane_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$lane_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$lane_clock -max [expr {0.4 * $lane_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Clock domain crossings
#
# Data crosses between a lane and the core only through the lane's CDC RAM, whose Liberty
# has no arc from one clock to the other. What crosses in logic ends on the first stage of
# a two-flop synchronizer. Each such path gets a bound on its data delay instead of a false
# path, and no hold check, since the two clocks have no phase relation.
set first_stages [get_pins -hierarchical *.first_stage*/D]

# The Gray write pointer, the alive flag and the overflow toggle of each lane cross into the
# core. Their bits must land within one core cycle of each other, so a pointer value is never
# sampled with bits of two different counts.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to $first_stages
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to $first_stages
}

# The Gray read pointer crosses from the core into each lane's write side. It changes once a
# core cycle at most, so its bits get the same bound of one core cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# The resets are asserted asynchronously at the ports. Each one feeds the first stage of its
# reset synchronizers in every domain that it clears. cfg_ready and m_axis_tvalid are gated by
# the synchronized core reset, not by the port. One core cycle keeps every
# synchronizer of a domain within one edge of the others.
set reset_ports [get_ports {core_rst_n lane*_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
