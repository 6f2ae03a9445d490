# Netlist of a level's last stage, and a copy for the equivalence check

source $::env(FLOW_DIR)/load.tcl
set source $::env(NETLIST_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_verilog $source
    link_design $::env(LEVEL)
}
set block [ord::get_db_block]
set out_dir $::env(NETLIST_DIR)

# taps and other cells with supply pins only
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -exact [lmap mterm [$master getMTerms] { $mterm getSigType }] SIGNAL]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $out_dir/$::env(LEVEL).v

# The chains are stitched in layout while the RTL ties scan_out low, so the copy leaves the port
# out, as the reference does. Its drivers stay behind as unread logic.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        # The layout flow marks port nets dont_touch, which forbids taking their ports away.
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $out_dir/inputs/netlist.v
