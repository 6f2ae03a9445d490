# Timing of a level's final database in one mode, for the routing check: setup and hold in func,
# hold in the other modes. Each mode has a session of its own, since constraints only add up.

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/route.odb
source $rc_script
set_extraction_rules_file $rcx_rules

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules

set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/final_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/final_${mode}_hold.txt

set summary [open $report_dir/final_${mode}_summary.txt w]
if {$mode eq "func"} {
    puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
}
puts $summary [format "worst_hold_slack_ps %.1f" [worst_slack -min]]
close $summary
