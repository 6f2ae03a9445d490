# laypnr's hold repair on extracted parasitics, sourced by the ECO stage in each other mode

repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -hold_margin $hold_margin \
    -skip_design -route_args [list -output_drc $report_dir/eco_droute_drc.rpt]
