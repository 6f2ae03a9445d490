# Repairs of the routed database in the other modes, then fillers and the final files of a level
# that has no other mode to repair

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/droute.odb
source $rc_script
set_extraction_rules_file $rcx_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# Hold in each other mode. The route stage repairs func alone, and in shift the reset ports are
# timed as data into the first stage of their own domain's reset synchronizer, a path that func
# leaves unclocked. Only hold is repaired here, since shift runs at 100 MHz.
set ::clock_tree_built 1
if {![info exists eco_constraints]} {
    set eco_constraints {}
}
foreach sdc $eco_constraints {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    remove_fillers
    if {[info exists ::env(ECO_HOOK)]} {
        source $::env(ECO_HOOK)
    }
    filler_placement $fill_cells
    global_connect
}

# The hold buffers of the other modes can lengthen func paths that end on the same register, so
# func setup is repaired once more in a session of its own (eco_func.tcl).
if {[llength $eco_constraints] > 0} {
    write_db $build_dir/eco_modes.odb
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set stage eco_modes
    source $::env(FLOW_DIR)/report.tcl
    exit
}

check_placement -verbose
drt::check_drc -output_file $report_dir/route_drc.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/route.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

