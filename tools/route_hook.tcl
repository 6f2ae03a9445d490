# laypnr's repair on extracted parasitics, sourced by the detailed routing stage after the route

repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin $hold_margin \
    -route_args [list -output_drc $report_dir/droute_drc.rpt]
