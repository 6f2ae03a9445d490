# reassembly_bank power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The top drops onto the M6 straps by via stacks from M8 and M9, so they
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The RAMs carry their supplies on M4 rails across the whole macro and block only M1 to M4,
# so the core's M5 straps run on over them and take the rails down through V4.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
