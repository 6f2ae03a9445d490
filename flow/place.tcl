# Placement: timing-driven global placement, scan stitch, repair, detailed placement

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/scan.odb
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

# first pass, to give the chains their order
global_placement -timing_driven -keep_resize_below_overflow $place_keep_repairs -density $place_density

if {[info exists port_capture_pins]} {
    source $::env(FLOW_DIR)/capture_registers.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -keep_resize_below_overflow $place_keep_repairs \
    -density $place_density
if {[info exists port_capture_pins]} {
    foreach inst $capture_held {
        $inst setPlacementStatus PLACED
    }
}
if {[info exists port_register_pins]} {
    source $::env(FLOW_DIR)/port_registers.tcl
}

# Repair buffers the ports, the scan enable and the other wide nets, then sizes for setup.
# Hold waits for the clock tree.
estimate_parasitics -placement
buffer_ports
if {[info exists keep_port_buffers]} {
    # Setup repair removed the buffer on cfg_last, whose path is the top's tightest, and left the port
    # driving logic, which the sign-off's electrical check fails. The nets between each port and its
    # buffer stay as they are, so every later stage repairs behind the buffer.
    set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
}
set_max_fanout $max_fanout [current_design]
# The scan enable is a constant in func, so its slew and load are hidden from the repair, though the
# sign-off holds its pins to the slew limit too. The repair sees it as a switching net.
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -repair_tns 100

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set stage place
source $::env(FLOW_DIR)/report.tcl

write_db $build_dir/place.odb
write_def $build_dir/place.def
