# Libraries and settings of the level that a stage works on

source $::env(FLOW_DIR)/cells.tcl
set level_dir [dict get {seaspray_lfe top reassembly_bank bank} $::env(LEVEL)]
source $::env(FLOW_DIR)/$level_dir/settings.tcl
set build_dir $::env(BUILD_DIR)

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}

# The top reads the placed bank's abstract.
if {$::env(LEVEL) eq "seaspray_lfe"} {
    set bank_dir [file join [file dirname $build_dir] reassembly_bank]
    read_lef $bank_dir/reassembly_bank.lef
    read_liberty $bank_dir/reassembly_bank.[string tolower $corner].lib
}
