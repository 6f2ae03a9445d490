# bad case: one piece of a supply strap carried 0.04 um past the south edge
source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach box [$swire getWires] {
    if {![$box isVia]} {
        break
    }
}
odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {-round(0.04 * $dbu)}] [$box xMax] \
    [expr {round(0.5 * $dbu)}] STRIPE
puts "strap piece on [[$box getTechLayer] getName] at x [$box xMin] to [$box xMax]"
write_db $::env(CASE_DB)
