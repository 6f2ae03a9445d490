# laypnr's repair on extracted parasitics in func, sourced by the ECO stage after the other modes

repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -setup_margin $eco_setup_margin \
    -hold_margin $hold_margin -skip_design -route_args [list -output_drc $report_dir/eco_func_droute_drc.rpt]
