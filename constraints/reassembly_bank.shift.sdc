# reassembly_bank, scan shift mode (times in ps, loads in fF)

set period 10000.0

# core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The RAMs have a typical view only, so they take 10% instead of the 5% above.
set rams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $rams
set_timing_derate -late -cell_delay 1.10 $rams

# Scan shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port takes 40% of the shift period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set hop [expr {0.4 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $hop $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $hop [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
