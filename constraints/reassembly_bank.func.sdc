# reassembly_bank, functional mode (times in ps, loads in fF)

set period 740.7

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

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
#
# Every bank port but rst_n is registered in the port strip, close to its pin, so nearly all of
# a path through a port lies at the top. Each budget is the top's part at the slow corner (50 ps of
# clock to output, 0.73 ps/um of repeated wire to the farthest port corner, any logic at the
# top's end, 25 ps of setup) plus about 100 ps of margin, rounded up to 50 ps. The largest,
# 400 ps, still leaves the bank 319 ps for a pin, 60 um of wire and a register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# crossbar write port, 70 um from the crossbar (wr_ready goes through its grant logic)
set write_inputs [get_ports {wr_valid wr_lane* wr_kind* wr_crc_ok wr_data*}]
set_input_delay {*}$outside -max 200 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 350 [get_ports wr_ready]
set_output_delay {*}$outside -min 0 [get_ports wr_ready]

# merger read port and completion head, 70 um from the merger
set merger_inputs [get_ports {rd_request head_credit}]
set_input_delay {*}$outside -max 200 $merger_inputs
set_input_delay {*}$outside -min 0 $merger_inputs
set merger_outputs [get_ports {rd_valid rd_data* head_valid head_completion_time* head_capture_time*
    head_length* head_tunnel* head_type* head_loss head_watermark*}]
set_output_delay {*}$outside -max 200 $merger_outputs
set_output_delay {*}$outside -min 0 $merger_outputs

# configuration port, timebase and reset, 200 um away at the east end of the band
set east_inputs [get_ports {cmd_valid cmd_op* cmd_context* cmd_argument* ptp_time* rst_n}]
set_input_delay {*}$outside -max 300 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 300 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]
set_output_delay {*}$outside -max 400 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
