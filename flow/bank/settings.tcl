# reassembly_bank layout settings (um unless noted)

set design reassembly_bank
set sdc_func constraints/reassembly_bank.func.sdc

# floorplan
set die_width 186.0
set die_height 173.0
set core_margin 1.08
set port_strip_height 10.0
set macro_halo 1.0
set pin_pitch 0.096
set pin_layer M5
set port_corner east

# power grid
set strap_pitch 5.4

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan: one group of eight chains on the core clock
set scan_groups {
    {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
         {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
}
set scan_enable scan_en
set scan_exclude {*.first_stage *.stage}

# placement
set place_density 0.72
set max_fanout 24
