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
# A budget is the top's share of a flat path through the port, counted from the mean clock arrival
# of the bank's registers, and the bank keeps the rest of the cycle (718.7 ps less the budget).
# Each is set from flat timing of the routed levels, midway between the top's measured part and
# what the bank's measured part leaves, so that both sides keep the same margin. The write and
# command valids and sts_valid have groups of their own, because logic on one side makes their
# paths much longer than those of their data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# crossbar write port
set_input_delay {*}$outside -max 320 [get_ports wr_valid]
set_input_delay {*}$outside -min 0 [get_ports wr_valid]
set write_inputs [get_ports {wr_lane* wr_kind* wr_crc_ok wr_data*}]
set_input_delay {*}$outside -max 410 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 430 [get_ports wr_ready]
set_output_delay {*}$outside -min 0 [get_ports wr_ready]

# merger read port and completion head
set merger_inputs [get_ports {rd_request head_credit}]
set_input_delay {*}$outside -max 310 $merger_inputs
set_input_delay {*}$outside -min 0 $merger_inputs
set merger_outputs [get_ports {rd_valid rd_data* head_valid head_completion_time* head_capture_time*
    head_length* head_tunnel* head_type* head_loss head_watermark*}]
set_output_delay {*}$outside -max 380 $merger_outputs
set_output_delay {*}$outside -min 0 $merger_outputs

# configuration port
set_input_delay {*}$outside -max 300 [get_ports cmd_valid]
set_input_delay {*}$outside -min 0 [get_ports cmd_valid]
set command_inputs [get_ports {cmd_op* cmd_context* cmd_argument*}]
set_input_delay {*}$outside -max 400 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 540 [get_ports sts_valid]
set_output_delay {*}$outside -min 0 [get_ports sts_valid]
set_output_delay {*}$outside -max 420 [get_ports sts_data*]
set_output_delay {*}$outside -min 0 [get_ports sts_data*]
set_output_delay {*}$outside -max 400 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# timebase, from the top's copy of its ptp_time register for this bank
set_input_delay {*}$outside -max 330 [get_ports ptp_time*]
set_input_delay {*}$outside -min 0 [get_ports ptp_time*]

# reset, straight from the top's core reset synchronizer and not registered at the port
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
