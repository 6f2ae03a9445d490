# Detailed route, the repairs on extracted parasitics, fillers

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_extraction_rules_file $rcx_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/droute_drc.rpt -or_seed 1
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/droute.odb

extract_parasitics -for_timing -ext_model_file $rcx_rules
set stage route
source $::env(FLOW_DIR)/report.tcl
