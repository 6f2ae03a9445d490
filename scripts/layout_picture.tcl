# Layout picture of one level for the README (openroad, QT_QPA_PLATFORM=offscreen)

source $::env(FLOW_DIR)/cells.tcl
set build_dir $::env(BUILD_DIR)
set def_file $build_dir/final.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set png_file $build_dir/layout.png
if {[info exists ::env(PICTURE_PNG)]} {
    set png_file $::env(PICTURE_PNG)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$::env(LEVEL) eq "seaspray_lfe"} {
    read_lef [file join [file dirname $build_dir] reassembly_bank reassembly_bank.lef]
}
read_def $def_file

# Supply straps and signal wires would cover the cells, so only cells, macros and pins are
# drawn. At coarser scales than 0.2 um a pixel the viewer leaves the cells out.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $png_file
