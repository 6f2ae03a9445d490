# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL BUILD_DIR [BANK_LIB]

lassign $argv level build_dir bank_lib
source flow/cells.tcl
set slvt_limit_pct 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
    set slvt_limit_pct $::env(SLVT_LIMIT_PCT)
}

set_thread_count 4

# slow corner, both Vt flavours, macros last
foreach lib [cell_libs SS] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
if {$bank_lib ne ""} {
    read_liberty $bank_lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Scan flops come in after the floorplan, by a swap in layout.
set_dont_use [concat $dont_use_cells SDF*_ASAP7*]

# Registers keep their names and polarity for equivalence and the RTL check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The reset synchronizers stay modules of their own, so that their test-mode bypass
# stays a mux at the synchronizer's output and case analysis on test_mode cuts it.
if {$level eq "seaspray_lfe"} {
    set_keep_hierarchy reset_sync
}

# The register files of the bank (slot pointers, segment flags) are written with enables, and
# each entry gets a clock gate of its own here. Their test pins go to the scan enable in the
# scan swap after the floorplan.
if {$level eq "reassembly_bank"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 9 \
        {u_contexts.g_context*.g_slot*.pointer_r* u_segments.g_segment*}
}

# sources, the package first
set sources [list rtl/seaspray_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
if {$level eq "seaspray_lfe"} {
    set_reset_inputs [list core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n \
        lane4_rst_n lane5_rst_n lane6_rst_n lane7_rst_n]
    read_rtl -top $level -blackbox reassembly_bank {*}$sources
} else {
    set_reset_inputs rst_n
    read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# The bank takes the best of four draws by period and area: one draw varies by about 2% of area,
# more than the margin that its floorplan leaves.
set synth_tries {}
if {$level eq "reassembly_bank"} {
    set synth_tries {-tries 4}
}

file mkdir $build_dir/synth_stages
synthesize -effort high {*}$synth_tries -stages $build_dir/synth_stages

report_results > $build_dir/synth_results.txt
report_cell_usage > $build_dir/synth_cells.txt
report_estimate > $build_dir/synth_estimate.txt
report_checks -path_count 20 > $build_dir/synth_paths.txt
write_netlist $build_dir/synth.v

# cell counts and Vt mix, over standard cells only
set cells 0
set slvt 0
set flops 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
set summary [open $build_dir/synth_summary.txt w]
puts $summary [format "level %s" $level]
puts $summary [format "cells %d" $cells]
puts $summary [format "flops %d" $flops]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary

if {$slvt_pct > $slvt_limit_pct} {
    puts stderr [format "Error: %.1f%% of the cells are SLVT, over the limit of %.1f%%" $slvt_pct $slvt_limit_pct]
    exit 1
}
