# seaspray_lfe layout settings (um unless noted)

set design seaspray_lfe
set sdc_func constraints/seaspray_lfe.func.sdc

# floorplan
# The die follows from the bank abstract: the lane column, two banks and the channel across,
# two banks and the band up.
set lane_column_width 24.0
set band_height 44.0
set bank_channel 10.0
set macro_halo 1.0
# Each bank has its scan pins on its outer edge, so a strip of five rows lies between that edge
# and the die edge for the halo and the wires to those pins. Flush with the die edge, the bank's
# scan_en and test_mode pins could not be reached.
set bank_edge_strip 1.35
# The rows stop this many rows short of the north and south edges. Rows that reach the edge put
# half of their rails, and the via stacks from M9 onto them, past the outline.
set core_inset_rows 1
set bank_places {north-west R0 north-east MY south-west MX south-east R180}
set lane_rams fakeregfile_64x64
set map_rams fakeram7_256x32

# pins
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
set east_ports {core_clk core_rst_n ptp_time* cfg_* m_axis_*}

# power grid
# Straps on M9 everywhere and on M8 over the banks. Pitches are between straps of one net.
set strap_width 1.2
set strap_pitch 5.4
set mesh_width 1.0
set mesh_pitch 10.8
set supply_pin_layer M9
set bank_supply_layer M6

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25

# scan: chains 0 to 31 pass through the banks and are wired in the netlist
set scan_groups {
    {core_clk {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
              {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}}
    {lane0_clk {scan_in[36]} {scan_out[36]}}
    {lane1_clk {scan_in[37]} {scan_out[37]}}
    {lane2_clk {scan_in[38]} {scan_out[38]}}
    {lane3_clk {scan_in[39]} {scan_out[39]}}
    {lane4_clk {scan_in[40]} {scan_out[40]}}
    {lane5_clk {scan_in[41]} {scan_out[41]}}
    {lane6_clk {scan_in[42]} {scan_out[42]}}
    {lane7_clk {scan_in[43]} {scan_out[43]}}
}
set scan_enable scan_en
set scan_exclude {*.first_stage *.stage */stage}

# placement
set place_density 0.60
set place_keep_repairs 1
set max_fanout 24
# registers placed at the bank pins that they drive (flow/port_registers.tcl)
set port_register_pins {rd_request head_credit cmd_op* cmd_context* cmd_argument* rst_n}
# registers placed at the centre of the bank pins that they read (flow/capture_registers.tcl)
set port_capture_pins {sts_data*}
set keep_port_buffers 1

# clock tree
# As in the bank: at most 60 ps of clock slew at TT, and port registers within 30 ps of the mean.
# The banks' own insertion delay comes with their timing views.
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_slew 55
set cts_max_skew 25
set hold_margin 10

# ECO after routing
# Shift times each reset port into its own domain's reset synchronizer, which func leaves
# unclocked, so hold is repaired in shift too.
set eco_constraints [list constraints/seaspray_lfe.shift.sdc]

# Its hold buffers can lengthen func paths into the same registers (cfg_valid to cfg_ready_q went
# from +42.7 to -8.8 ps in top-route-4), so func setup is repaired after them with 20 ps in hand
# for the sign-off's own timing of the port paths, which came out 4 ps lower on that path.
set eco_setup_margin 20
