# seaspray_lfe, scan shift mode (times in ps, loads in fF)

set period 10000.0
set lanes 8

# Every clock runs at 100 MHz from its own port.
create_clock -name core_clk -period $period [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name lane${lane}_clk -period $period [get_ports lane${lane}_clk]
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

# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port takes 40% of the period outside, against the clock of the registers behind it.
# Test mode bypasses the reset synchronizers, so the reset ports are timed like data here.
source /opt/signoff/sdc.tcl
set hop [expr {0.4 * $period}]
set core [at_mean_arrival core_clk]

# lanes, with lane N's scan chain
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_clock [at_mean_arrival lane${lane}_clk]
    set chain [expr {36 + $lane}]
    set lane_inputs [get_ports "lane${lane}_rst_n lane${lane}_valid lane${lane}_data* scan_in\[$chain\]"]
    set_input_delay {*}$lane_clock -max $hop $lane_inputs
    set_input_delay {*}$lane_clock -min 0 $lane_inputs
    set_output_delay {*}$lane_clock -max $hop [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# core ports, with the banks' and the top's core chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {core_rst_n ptp_time* cfg_valid cfg_data* cfg_last m_axis_tready scan_en test_mode}] [get_ports $core_scan_in]]
set_input_delay {*}$core -max $hop $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [concat [get_ports {cfg_ready m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser}] \
    [get_ports $core_scan_out]]
set_output_delay {*}$core -max $hop $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Clock domain crossings
#
# Shift keeps the functional synchronizers in place. The Gray pointers, alive flags and
# overflow toggles still cross between the lanes and the core on the first stage of a
# two-flop synchronizer, so each keeps the bound of one period and no hold check.
set first_stages [get_pins -hierarchical *.first_stage*/D]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_max_delay $period -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to $first_stages
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to $first_stages
}

# Gray read pointer from the core into each lane's write side, with the same bound
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# Resets into other domains
#
# A lane's reset also clears the core side of its CDC RAM, and the core reset clears the write
# side of every lane, each through a reset synchronizer of the other clock. Every scan flop
# takes its scan input here, so what remains of such a path ends on a synchronizer's stage,
# whose output test mode bypasses. The two clocks have no phase relation, so these paths keep
# their setup check of one period and lose their hold check, as in func.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_clocks core_clk]
    set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks lane${lane}_clk]
}
