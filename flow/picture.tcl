# Picture of a stage's DEF, to check the floorplan by eye (openroad, QT_QPA_PLATFORM=offscreen)

source $::env(FLOW_DIR)/cells.tcl
set build_dir [file normalize $::env(BUILD_DIR)]
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage.png
