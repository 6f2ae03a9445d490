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
set route_adjustment 0.25

# scan: one group of eight chains on the core clock
set scan_groups {
    {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
         {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
}
set scan_enable scan_en
set scan_exclude {*.first_stage *.stage */stage}

# placement
# The placer's own buffering keeps about 4% of area in buffers placed against early cell positions,
# and a fanout of 24 buffers the scan enable and the register files' write enables well past what
# slew and load need. Buffering after placement at a fanout of 48 meets both in less area.
set place_density 0.72
set place_keep_repairs 0
set max_fanout 64

# clock tree
# Clock pins must see at most 60 ps of slew at TT, about 75 at SS. Registers on port paths must
# arrive within 30 ps of the mean, and the tree holds all skew below that.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_slew 55
set cts_max_skew 25
set hold_margin 10
