# bad case: the wires of one signal net taken away
source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/route.odb
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "unrouted [$net getName]"
        break
    }
}
write_db $::env(CASE_DB)
