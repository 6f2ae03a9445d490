# expect: layers
# says: beyond M1-M7
# Top settings that let signals onto M8.
source flow/top/settings.tcl
set signal_layers M2-M8
