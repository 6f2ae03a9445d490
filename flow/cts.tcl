# Clock tree and the repairs after it, at SS for setup and FF for hold

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/place.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

# The platform's clock wire (51 ohm/um) is the lower metal's. The tree is routed on M4 to M6,
# where M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_slew $cts_max_slew -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/scan_order.tcl

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

estimate_parasitics -placement
# The scan enable is a constant in func, so its slew and load are hidden from the repair, though the
# sign-off holds its pins to the slew limit too. The repair sees it as a switching net.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -repair_tns 100

# The kit bars its delay cells with its other small cells. They are freed for this repair alone,
# where they buy the most delay for their area, and barred again for every later step.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/report.tcl
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency -include_internal_latency > $report_dir/cts_latency.txt

write_db $build_dir/cts.odb
