# Reports of a stage: timing, area, Vt mix and the worst paths with their logic depth

set report_dir $build_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
report_design_area > $report_dir/${stage}_area.txt

# worst endpoints, one path each: slack, logic depth, start and end
set depths [open $report_dir/${stage}_paths.txt w]
puts $depths "slack_ps depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
    }
    puts $depths [format "%.1f %d %s %s" [get_property $path_end slack] [expr {max([llength $cells] - 1, 0)}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $depths

# figures for the run table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set scan_flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
    }
    if {[string match SDF* $name]} {
        incr scan_flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "wns_ps %.1f" [expr {min([worst_slack -max], 0.0)}]]
puts $summary [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps %.1f" [worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "flops %d" $flops]
puts $summary [format "scan_flops %d" $scan_flops]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
