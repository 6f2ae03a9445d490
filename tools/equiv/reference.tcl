# Reference and job of one level: gatesyn tools/equiv/reference.tcl LEVEL OUT_DIR HINTS_DIR THREADS [BANK_LIB]

lassign $argv level out_dir hints_dir threads bank_lib
source flow/cells.tcl
set libs [concat [cell_libs SS] $macro_libs]
foreach lib $libs {
    read_liberty $lib
}

# sources as synthesis reads them, the package first
set sources [list rtl/seaspray_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
if {$level eq "seaspray_lfe"} {
    read_rtl -top $level -blackbox reassembly_bank {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
remove_ports scan_out
write_reference -findings $out_dir/inputs/reference.v.findings $out_dir/inputs/reference.v

# job from the level's template
set template [open tools/equiv/$level.yaml]
set job [read $template]
close $template
if {$bank_lib ne ""} {
    lappend libs $bank_lib
}
set quoted [lmap lib $libs { format "'%s'" $lib }]
set job [string map [list @LIBERTY@ [join $quoted ", "] @HINTS@ $hints_dir @THREADS@ $threads] $job]
set out [open $out_dir/job.yaml w]
puts -nonewline $out $job
close $out
