# Netlist of one level from its DEF, for the scan shift simulation

source $::env(FLOW_DIR)/cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$::env(LEVEL) eq "seaspray_lfe"} {
    read_lef $::env(BANK_LEF)
}

read_def $::env(SCAN_DEF)

# Taps and fillers have no function, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
