# Abstract of the routed level for the level above: the LEF, or the Liberty of one corner
#
# Each view is written in a session of its own. With several corners loaded, every view would
# take the slow corner's clock-to-output, which hides hold at the top. The constraints are the
# functional ones without set_driving_cell, since the driver's delay would go into every arc.

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/route.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
} else {
    set ::clock_tree_built 1
    read_sdc $build_dir/views.sdc
    set_propagated_clock [all_clocks]

    # Without -for_timing the extracted wires reach timing only through a SPEF, and the
    # view would be written from bare cells, some 90 ps short in clock insertion delay.
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    write_timing_model -library_name ${design}_[string tolower $corner] \
        $build_dir/$design.[string tolower $corner].lib
}
