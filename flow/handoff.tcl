# Views of a routed level for chip integration: its LEF, the Liberty of one corner, or the
# constraints of one mode

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/route.odb
set out_dir $::env(HANDOFF_DIR)

switch $::env(VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    }
    lib {
        # One corner a session, as for the bank's views, so that the fast view keeps its own
        # clock-to-output. The constraints leave out set_driving_cell, whose delay would go into
        # every arc.
        set ::clock_tree_built 1
        read_sdc $out_dir/views.sdc
        set_propagated_clock [all_clocks]
        extract_parasitics -for_timing -ext_model_file $rcx_rules
        write_timing_model -library_name ${design}_[string tolower $corner] \
            $out_dir/$design.[string tolower $corner].lib
    }
    sdc {
        # Each port budget counts from the mean clock arrival of this layout, so the written copy
        # names the reference register that stands for it, and needs no helper procedures.
        set mode $::env(MODE)
        set ::clock_tree_built 1
        extract_parasitics -for_timing -ext_model_file $rcx_rules
        read_sdc constraints/$design.$mode.sdc
        write_sdc -no_timestamp $out_dir/$design.$mode.sdc
    }
}
