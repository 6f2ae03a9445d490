# Global route, and the repairs on its parasitics

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_extraction_rules_file $rcx_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
# The scan enable is a constant in func, so its slew and load are hidden from the repair, though the
# sign-off holds its pins to the slew limit too. The repair sees it as a switching net.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
set stage groute
source $::env(FLOW_DIR)/report.tcl

write_db $build_dir/groute.odb
