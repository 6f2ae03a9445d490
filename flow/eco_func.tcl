# Setup and hold in func again after the other modes' hold repair, then fillers and the final files

source $::env(FLOW_DIR)/load.tcl
if {![info exists eco_constraints] || [llength $eco_constraints] == 0} {
    exit
}
read_db $build_dir/eco_modes.odb
source $rc_script
set_extraction_rules_file $rcx_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
remove_fillers
if {[info exists ::env(ECO_SETUP_HOOK)]} {
    source $::env(ECO_SETUP_HOOK)
}
filler_placement $fill_cells
global_connect

check_placement -verbose
drt::check_drc -output_file $report_dir/route_drc.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
set stage eco
source $::env(FLOW_DIR)/report.tcl
