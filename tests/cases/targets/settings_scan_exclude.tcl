# expect: scan_settings
# says: scan_exclude
# Top settings whose synchronizer patterns ask for a bit index, which a one-bit synchronizer
# lacks.
source flow/top/settings.tcl
set scan_exclude {{*.first_stage\[*} {*.stage\[*}}
