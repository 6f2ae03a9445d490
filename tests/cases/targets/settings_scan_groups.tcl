# expect: scan_settings
# says: chain 36 is on core_clk
# Top settings that stitch lane 0's chain on the core clock.
source flow/top/settings.tcl
lset scan_groups 1 0 core_clk
