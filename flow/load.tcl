# Libraries and settings of the level that a stage works on
#
# CORNER names the one corner of a session (SS by default). CORNERS, as "SS FF", loads several,
# for the repairs after the clock tree, which must see setup at SS and hold at FF at once.

source $::env(FLOW_DIR)/cells.tcl
set level_dir [dict get {seaspray_lfe top reassembly_bank bank} $::env(LEVEL)]
source $::env(FLOW_DIR)/$level_dir/settings.tcl
set build_dir $::env(BUILD_DIR)

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The top reads the bank's abstract.
set bank_dir [file join [file dirname $build_dir] reassembly_bank]
if {$::env(LEVEL) eq "seaspray_lfe"} {
    read_lef $bank_dir/reassembly_bank.lef
}

proc corner_libs {name} {
    global macro_libs bank_dir
    set files [concat [cell_libs $name] $macro_libs]
    if {$::env(LEVEL) eq "seaspray_lfe"} {
        lappend files $bank_dir/reassembly_bank.[string tolower $name].lib
    }
    return $files
}

if {[llength $corners] == 1} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [corner_libs $name] {
            read_liberty -corner $name $lib
        }
    }
}
